# Chip-level routing trial of the kpd abstract
set start [clock milliseconds]
set out $::env(TRIAL_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
read_verilog $::env(TOP_VERILOG)
link_design kpd_trial_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_kpd]
set master [$inst getMaster]

# Die with a ring around the block
# The ring is a whole number of track pitches both ways (0.48 um across, 0.42
# um up), so the block's pins stay on the tracks of the top.
set ring [expr {round($::env(TRIAL_RING) * $dbu)}]
foreach pitch {480 420} {
  if {$ring % ($pitch * $dbu / 1000)} {
    utl::error FLW 971 "Ring of $::env(TRIAL_RING) um is not on the [expr {$pitch / 1000.0}] um track pitch."
  }
}
set die_x [expr {[$master getWidth] + 2 * $ring}]
set die_y [expr {[$master getHeight] + 2 * $ring}]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
source $::env(TRACKS_TCL)

$inst setOrient R0
$inst setOrigin $ring $ring
$inst setPlacementStatus FIRM

# Top ports facing the block pins
# Each port sits on the die edge of the same side as its block pin, on the
# same layer and at the same track, so every net runs straight across the
# ring.
proc micron {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set block_box [$inst getBBox]
set pin_count 0
set sides {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
  if {[llength $shapes] == 0} {
    utl::error FLW 972 "Block pin $name has no shape."
  }
  set shape [lindex $shapes 0]
  set layer [[$shape getTechLayer] getName]
  set box [[$inst getITerm $mterm] getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set gaps [list \
    west [expr {$x1 - [$block_box xMin]}] east [expr {[$block_box xMax] - $x2}] \
    south [expr {$y1 - [$block_box yMin]}] north [expr {[$block_box yMax] - $y2}]]
  set side west
  foreach {candidate gap} $gaps {
    if {$gap < [dict get $gaps $side]} {
      set side $candidate
    }
  }
  dict incr sides "${side}_$layer"

  set width [micron [expr {$x2 - $x1}]]
  set height [micron [expr {$y2 - $y1}]]
  switch $side {
    west  { set location [list 0 [micron [expr {($y1 + $y2) / 2}]]] }
    east  { set location [list [micron $die_x] [micron [expr {($y1 + $y2) / 2}]]] }
    south { set location [list [micron [expr {($x1 + $x2) / 2}]] 0] }
    north { set location [list [micron [expr {($x1 + $x2) / 2}]] [micron $die_y]] }
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 973 "Block pin $name has no top port."
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
}

# Nets of the block pins
set pin_nets {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 974 "Block pin [$mterm getName] is not connected."
  }
  lappend pin_nets $net
}

# Signal routing only
# No power grid is built: the block's supply pins and straps on TopMetal1 and
# TopMetal2 stay as they are, and the signals keep to the block's own layers.
set_routing_layers -signal Metal2-Metal5
global_route -guide_file $out/kpd_trial_top.guide -verbose
detailed_route -output_drc $out/kpd_trial_top.drc.rpt -verbose 1
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Results
set routed 0
set unrouted {}
foreach net $pin_nets {
  if {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    lappend unrouted [$net getName]
  }
}

# Opens and dead ends
# The router's own check lives with the tools and sets wiring_faults.
source $::env(WIRING_CHECK_TCL)

set violations 0
set report [open $out/kpd_trial_top.drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
}
close $report

write_def $out/kpd_trial_top.def

set summary [open $out/kpd_trial_top.summary.txt w]
puts $summary "block_pins $pin_count"
puts $summary "pin_nets [llength [lsort -unique $pin_nets]]"
puts $summary "routed_nets $routed"
puts $summary "unrouted_nets [llength $unrouted]"
puts $summary "wiring_faults $wiring_faults"
puts $summary "violations $violations"
puts $summary "seconds $seconds"
foreach key [lsort [dict keys $sides]] {
  puts $summary "pins_$key [dict get $sides $key]"
}
close $summary
foreach name $unrouted {
  puts "unrouted: $name"
}
