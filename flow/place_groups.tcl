# Channel region for the cells that repair added

source [file join [file dirname [info script]] macro_clock.tcl]

# Repair places new buffers along their nets, some inside the channels. The
# legalizer would push a cell without a group out of the channel region, so
# such buffers join the channel group where they stand.
set block [ord::get_db_block]
set region [$block findRegion channels]
set group [lindex [$region getGroups] 0]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  lassign [$inst getLocation] x y
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
utl::info FLW 931 "$joined new cells joined the channel region."
