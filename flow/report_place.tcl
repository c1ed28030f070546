# Timing and density of the placed kpd block: slow corner, functional mode

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(KPD_FLOW_DIR) macro_clock.tcl]
estimate_parasitics -placement

set report $::env(REPORT_DIR)/kpd.timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
set out [open $report a]
puts $out "wns [format %.3f [sta::worst_slack -max]]"
puts $out "tns [format %.3f [sta::total_negative_slack -max]]"
puts $out "worst_hold [format %.3f [sta::worst_slack -min]]"
close $out

# Density over bins of the core, macros and halos counted as full
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {50 * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
array set used {}
array set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column [expr {([$box xMin] - [$core xMin]) / $bin}]
  set row [expr {([$box yMin] - [$core yMin]) / $bin}]
  set key $column,$row
  if {![info exists used($key)]} { set used($key) 0.0 }
  set used($key) [expr {$used($key) + double([$box dx]) * [$box dy]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]} {$column < $columns && $column * $bin + [$core xMin] < [$box xMax]} {incr column} {
    for {set row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]} {$row < $rows && $row * $bin + [$core yMin] < [$box yMax]} {incr row} {
      set x1 [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
      set x2 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
      set y1 [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
      set y2 [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
      if {$x2 > $x1 && $y2 > $y1} {
        if {![info exists blocked($column,$row)]} { set blocked($column,$row) 0.0 }
        set blocked($column,$row) [expr {$blocked($column,$row) + double($x2 - $x1) * ($y2 - $y1)}]
      }
    }
  }
}
set map [open $::env(REPORT_DIR)/kpd.density.csv w]
puts $map "column,row,x_um,y_um,density"
set densities {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set free [expr {double($bin) * $bin}]
    if {[info exists blocked($column,$row)]} {
      set free [expr {$free - min($free, $blocked($column,$row))}]
    }
    set area [expr {[info exists used($column,$row)] ? $used($column,$row) : 0.0}]
    if {$free < 0.25 * $bin * $bin} continue
    set density [expr {$area / $free}]
    lappend densities $density
    puts $map [format "%d,%d,%.0f,%.0f,%.3f" $column $row \
      [expr {([$core xMin] + $column * $bin) / double($dbu)}] [expr {([$core yMin] + $row * $bin) / double($dbu)}] $density]
  }
}
close $map
set densities [lsort -real $densities]
set count [llength $densities]
set out [open $report a]
puts $out [format "density_mean %.3f" [expr {[tcl::mathop::+ {*}$densities] / $count}]]
puts $out [format "density_p95 %.3f" [lindex $densities [expr {int(0.95 * ($count - 1))}]]]
puts $out [format "density_max %.3f" [lindex $densities end]]
close $out
