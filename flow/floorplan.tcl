# Outline and keep-out of the kpd block

source [file join [file dirname [info script]] macro_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization $::env(KPD_UTILIZATION)
set keepout $::env(KPD_KEEPOUT)
set margin $::env(KPD_CORE_MARGIN)

# Synthesized area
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

# Width: the longest macro row, the channel east of it, then the keep-out
set longest 0.0
dict for {row insts} [kpd_macro_rows] {
  if {$row ne "tile"} {
    set longest [expr {max($longest, [kpd_row_length $insts $::env(KPD_MACRO_SPACING)])}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_width [expr {$longest + $::env(KPD_EAST_GAP) + $keepout - $margin_x}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Height: utilization counts cells and macros against the core less the
# keep-out, which sits at the die corner and so covers less of the core.
set keepout_in_core [expr {($keepout - $margin_x) * ($keepout - $margin_y)}]
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_in_core}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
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
