# Outline and keep-out of release 2.0

source [file join [file dirname [info script]] .. macro_rows.tcl]

# The flow's floorplan step repairs timing without the list of cells that
# may not be used, which brought in 7,332 of the banned sg13g2_inv_1.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout $::env(KPD_KEEPOUT)
set margin $::env(KPD_CORE_MARGIN)

# Site and margins as in 1.0
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]

# The die of 1.1, which the chip has placed, whatever the cells' area: the
# gated netlist is smaller, and 1.0's rule would shorten the die by 42 um.
lassign $::env(KPD_DIE_SIZE) die_width die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set keepout_in_core [expr {($keepout - $margin_x) * ($keepout - $margin_y)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 903 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%." \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]]

# Keep-out for the chip's monitor: no cells, wires or grid on any layer
set x1 [expr {round(($die_width - $keepout) * $dbu)}]
set y1 [expr {round(($die_height - $keepout) * $dbu)}]
set x2 [expr {round($die_width * $dbu)}]
set y2 [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}
