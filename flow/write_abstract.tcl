# Abstract LEF of the routed kpd block
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Keep-out for the chip's monitor
# The floorplan fills the keep-out with obstructions on every layer, which the
# abstract would pass on to the chip. We take them out of the loaded database
# (it is never written back), so the corner stays open on every layer.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
set keepout [lsort -unique $keepout]
if {[llength $keepout] != 1} {
  utl::error FLW 961 "Expected the keep-out as the only obstruction, found [llength $keepout] boxes."
}
lassign [lindex $keepout 0] keep_x1 keep_y1 keep_x2 keep_y2
if {$keep_x2 != [$die xMax] || $keep_y2 != [$die yMax]} {
  utl::error FLW 962 "The keep-out is not at the north-east corner of the die."
}

# Cover of the signal layers
# The block fills Metal1 to Metal5, so we block them whole and leave the chip
# TopMetal1 and TopMetal2 shape by shape. A strip along the die edge stays
# uncovered, where the pins and the wires at them are written exactly, so the
# chip's router can reach the pins.
set edge [expr {round(1.0 * $dbu)}]
set x1 [expr {[$die xMin] + $edge}]
set y1 [expr {[$die yMin] + $edge}]
set x2 [expr {[$die xMax] - $edge}]
set y2 [expr {[$die yMax] - $edge}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 $keep_y1
  odb::dbObstruction_create $block $layer $x1 $keep_y1 $keep_x1 $y2
}

write_abstract_lef -bloat_factor 0 $::env(LEF_FILE)
