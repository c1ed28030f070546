# Before the clock tree: the planned early branch of the macros

source [file join [file dirname [info script]] macro_clock.tcl]

# The tree builds the macro branch about 0.08 ns shorter than it is asked
# to, and routing takes a little more, so the tree is asked for that much more.
set_clock_latency [expr {-($macro_clock_advance + 0.08)}] $macro_clock_pins
