# Behind the clock tree: each spare flop onto the leaf of a register beside
# it, then the repair of 1.0

# The tree builder sometimes puts a spare flop on a leaf with far-off sinks
# or with another spare flop, and such a leaf arrived up to 43 ps outside the
# range of the registers around the flop (trial layouts of r14). On the leaf
# of the nearest register of the root clock with room, the flop arrives with
# that register.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} continue
  set sinks 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr sinks
      set inst [$iterm getInst]
      if {[$inst findITerm Q] ne "NULL" && ![string match spare_c* [$inst getName]]} {
        lappend registers $inst
      }
    }
  }
  dict set leaves $net [list $sinks $registers]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  set own [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set best ""
  dict for {net entry} $leaves {
    lassign $entry sinks registers
    if {$net ne $own && $sinks >= 8} continue
    foreach register $registers {
      lassign [$register getLocation] rx ry
      set distance [expr {hypot($rx - $x, $ry - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 967 "No leaf of the root clock with room for [$inst getName]."
  }
  set net [lindex $best 1]
  if {$net eq $own} continue
  $clock_pin disconnect
  $clock_pin connect $net
  dict set leaves $net [list [expr {[lindex [dict get $leaves $net] 0] + 1}] [lindex [dict get $leaves $net] 1]]
  if {[dict exists $leaves $own]} {
    dict set leaves $own [list [expr {[lindex [dict get $leaves $own] 0] - 1}] [lindex [dict get $leaves $own] 1]]
  }
  incr moved
}
utl::info FLW 968 "Moved $moved spare flops onto the leaf of a register beside them."

source [file join [file dirname [info script]] .. cts_repair.tcl]
