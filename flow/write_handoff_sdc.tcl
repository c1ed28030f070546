# Hand-off SDC of one mode: the project's constraints resolved to plain SDC on the routed layout
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Project constraints behind the built tree
# With the tree built, the helper gives each port delay the register nearest
# the mean clock arrival as its -reference_pin, and propagates the clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set raw $::env(HANDOFF_SDC).raw
write_sdc -digits 6 $raw

# Written constraints
# They must stand alone in a timing tool that has no helper, and every port
# delay must count from a register of the tree.
set in [open $raw]
set text [read $in]
close $in
set commands [split [regsub -all {\\\n\s*} $text " "] \n]
set delays 0
set referenced 0
foreach command $commands {
  set command [string trim $command]
  if {[string match "#*" $command]} continue
  set word [lindex [split $command] 0]
  if {$word eq "source" || [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|sdc\.tcl} $command]} {
    utl::error FLW 971 "$raw still needs the helper: $command"
  }
  if {$word in {set_input_delay set_output_delay}} {
    incr delays
    if {[string first "-reference_pin" $command] >= 0} {
      incr referenced
    }
  }
}
if {$delays == 0 || $referenced != $delays} {
  utl::error FLW 972 "$raw has $delays port delays, of which $referenced count from a reference pin."
}

set out [open $::env(HANDOFF_SDC) w]
puts $out "# kpd, $::env(VIEW_MODE) mode: the constraints of the routed layout in plain SDC"
puts $out "# Port delays count from the clock arrival at their -reference_pin, the register nearest the mean arrival at the $::env(VIEW_CORNER) corner."
puts -nonewline $out $text
close $out
file delete $raw
puts "hand-off SDC: $delays port delays, each against a reference pin"
