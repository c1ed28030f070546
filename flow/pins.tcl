# Pins of the kpd block, by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 4.0

proc micron {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Ports by name
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match pix_* $name]} {
    lappend west $name
  } elseif {[string match kp_* $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

# Spreads pins evenly along one edge around a centre, clamped to a window
proc place_edge {names layer edge centre low high pitch} {
  set names [lsort -dictionary $names]
  set span [expr {min($pitch * ([llength $names] - 1), $high - $low)}]
  set step [expr {[llength $names] > 1 ? $span / ([llength $names] - 1) : 0}]
  set first [expr {max($low, min($centre - $span / 2.0, $high - $span))}]
  set die [[ord::get_db_block] getDieArea]
  foreach name $names {
    switch $edge {
      west  { set location [list [micron [$die xMin]] $first] }
      east  { set location [list [micron [$die xMax]] $first] }
      south { set location [list $first [micron [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set first [expr {$first + $step}]
  }
}

# Macros that bound the pin windows
source [file join [file dirname [info script]] macro_rows.tcl]
set rows [kpd_macro_rows]
lassign [dict get $rows tile] tile0 tile1
set north_bottom [micron [[[lindex [dict get $rows N2] 0] getBBox] yMin]]
set south_top 0.0
set south_east 0.0
foreach inst [concat [dict get $rows S1] [dict get $rows S2]] {
  set south_top [expr {max($south_top, [micron [[$inst getBBox] yMax]])}]
  set south_east [expr {max($south_east, [micron [[$inst getBBox] xMax]])}]
}
set halo_x $::env(KPD_SIDE_HALO)
set halo_y $::env(KPD_PIN_HALO)

# Pixel stream: west edge, between the two tile buffers
set low [expr {[micron [[$tile1 getBBox] yMax]] + $halo_y}]
set high [expr {[micron [[$tile0 getBBox] yMin]] - $halo_y}]
place_edge $west Metal3 west [expr {($low + $high) / 2}] $low $high $pitch

# Keypoint stream: east edge, middle of the centre band
set low [expr {$south_top + $halo_y}]
set high [expr {$north_bottom - $halo_y}]
place_edge $east Metal3 east [expr {($low + $high) / 2}] $low $high $pitch

# Clocks, resets, APB and scan: south edge, in the gap east of the south rows
set low [expr {$south_east + $halo_x}]
set high [expr {[micron [$die xMax]] - $halo_x}]
place_edge $south Metal2 south [expr {($low + $high) / 2}] $low $high $pitch
