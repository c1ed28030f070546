# Macro rows of the kpd block

source [file join [file dirname [info script]] macro_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spacing [expr {round($::env(KPD_MACRO_SPACING) * $dbu)}]
set channel [expr {round($::env(KPD_ROW_CHANNEL) * $dbu)}]
set pin_halo [expr {round($::env(KPD_PIN_HALO) * $dbu)}]
set side_halo [expr {round($::env(KPD_SIDE_HALO) * $dbu)}]

# Macros sit on the site and row grid of the core, which keeps the rows
# that are cut around them whole.
set site [[lindex [$block getRows] 0] getSite]
set ::macro_grid [list [$core xMin] [$core yMin] [$site getWidth] [$site getHeight]]

# Width of a row on the site grid
proc row_span {insts spacing} {
  lassign $::macro_grid x0 y0 pitch_x pitch_y
  set span [expr {-$spacing}]
  foreach inst $insts {
    set span [expr {$span + int(ceil(double([[$inst getMaster] getWidth] + $spacing) / $pitch_x)) * $pitch_x}]
  }
  return $span
}

proc place_row {insts x y orient spacing} {
  lassign $::macro_grid x0 y0 pitch_x pitch_y
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + int(ceil(double([[$inst getMaster] getWidth] + $spacing) / $pitch_x)) * $pitch_x}]
  }
}

proc on_grid {y direction} {
  lassign $::macro_grid x0 y0 pitch_x pitch_y
  set rows [expr {double($y - $y0) / $pitch_y}]
  set rows [expr {$direction eq "down" ? floor($rows) : ceil($rows)}]
  expr {$y0 + int($rows) * $pitch_y}
}

proc tallest {insts} {
  set height 0
  foreach inst $insts {
    set height [expr {max($height, [[$inst getMaster] getHeight])}]
  }
  return $height
}

set rows [kpd_macro_rows]

# Rows end together at the east, so the gaps at their east ends line up. A
# shorter row (S2 with the band store, or the band store alone with one
# lane) keeps its macros at the east end, near the merger.
set longest 0
foreach row {N1 N2 S2 S1} {
  set longest [expr {max($longest, [row_span [dict get $rows $row] $spacing])}]
}
set row_east [expr {[$core xMin] + $longest}]

# North rows face south (R0): the lane 0 DoG histories on the edge, then
# its row histories and the candidate queue facing the centre band.
set north1 [dict get $rows N1]
set north1_y [on_grid [expr {[$core yMax] - [tallest $north1]}] down]
place_row $north1 [expr {$row_east - [row_span $north1 $spacing]}] $north1_y R0 $spacing
set north2 [dict get $rows N2]
set north2_y [on_grid [expr {$north1_y - $channel - [tallest $north2]}] down]
place_row $north2 [expr {$row_east - [row_span $north2 $spacing]}] $north2_y R0 $spacing

# South rows face north (MX), mirroring lane 1 onto the south edge. With one
# lane S1 is empty and S2 holds the band store alone.
set south1 [dict get $rows S1]
set south2 [dict get $rows S2]
set south2_y [$core yMin]
if {[llength $south1]} {
  place_row $south1 [expr {$row_east - [row_span $south1 $spacing]}] [$core yMin] MX $spacing
  set south2_y [on_grid [expr {[$core yMin] + [tallest $south1] + $channel}] up]
}
place_row $south2 [expr {$row_east - [row_span $south2 $spacing]}] $south2_y MX $spacing

# Tile buffers at the west end of the centre band with their pins facing
# each other across a narrow gap for the ingress and the pixel pins: buffer
# 0 above the centre line (R0), buffer 1 below it (MX). The room above and
# below them is for the filters that read the row histories.
lassign [dict get $rows tile] tile0 tile1
set tile_east [expr {[$core xMin] + [[$tile0 getMaster] getWidth]}]
set ceiling [$core yMax]
foreach inst $north2 {
  if {[[$inst getBBox] xMin] < $tile_east} {
    set ceiling [expr {min($ceiling, [[$inst getBBox] yMin])}]
  }
}
set floor [$core yMin]
foreach inst [concat $south2 $south1] {
  if {[[$inst getBBox] xMin] < $tile_east} {
    set floor [expr {max($floor, [[$inst getBBox] yMax])}]
  }
}
set centre_line [expr {($ceiling + $floor) / 2}]
set tile_gap [expr {round($::env(KPD_TILE_GAP) * $dbu)}]
place_row [list $tile0] [$core xMin] [on_grid [expr {$centre_line + $tile_gap / 2}] up] R0 $spacing
place_row [list $tile1] [$core xMin] \
  [on_grid [expr {$centre_line - $tile_gap / 2 - [[$tile1 getMaster] getHeight]}] down] MX $spacing
set room [expr {min($ceiling - [[$tile0 getBBox] yMax], [[$tile1 getBBox] yMin] - $floor) / double($dbu)}]
if {$room < $::env(KPD_ROW_CHANNEL)} {
  utl::error FLW 921 "The tile buffers leave [format %.0f $room] um to the rows; the core is too short."
}

# Halos, clipped to the core. The pin edge gets a wide one, which leaves the
# pins room to escape, and the sides close the gaps within a row. The back
# edge needs none, so its rows stay free for logic.
foreach inst [concat {*}[dict values $rows]] {
  set box [$inst getBBox]
  set below [expr {[$inst getOrient] eq "R0" ? $pin_halo : 0}]
  set above [expr {[$inst getOrient] eq "R0" ? 0 : $pin_halo}]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $side_halo)}] [expr {max([$core yMin], [$box yMin] - $below)}] \
    [expr {min([$core xMax], [$box xMax] + $side_halo)}] [expr {min([$core yMax], [$box yMax] + $above)}]
  utl::info FLW 922 [format "%s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Channels between the outer and inner rows. Vertical wires can't cross a
# macro, so logic there reaches the centre band only through the east gaps.
# Only the cells on the pins that face a channel may use it: they form the
# group of a region over the channels, which the placers keep every other
# cell out of.
set row_end [expr {$row_east + $side_halo}]
set channels {}
lappend channels [list [$core xMin] [[[lindex $north2 0] getBBox] yMax] $row_end $north1_y]
if {[llength $south1]} {
  lappend channels [list [$core xMin] [[[lindex $south1 0] getBBox] yMax] $row_end $south2_y]
}

set channel_cells {}
foreach inst [concat {*}[dict values $rows]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 - $dbu && $y <= $y2 + $dbu} {
        foreach pin [$net getITerms] {
          set cell [$pin getInst]
          if {![[$cell getMaster] isBlock] && ![string match sg13g2_tie* [[$cell getMaster] getName]]} {
            dict set channel_cells $cell 1
          }
        }
      }
    }
  }
}

set channel_region [odb::dbRegion_create $block channels]
$channel_region setRegionType INCLUSIVE
foreach channel $channels {
  odb::dbBox_create $channel_region {*}$channel
}
set channel_group [odb::dbGroup_create $channel_region channel_cells]
foreach cell [dict keys $channel_cells] {
  $channel_group addInst $cell
}
utl::info FLW 923 "[dict size $channel_cells] cells go into the [llength $channels] channels between macro rows."
