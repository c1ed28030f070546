# Ahead of detailed routing: decap where the supply drops most first, and
# the list of spares as placed

set reports $::env(KPD_SPARES_REPORTS)
analyze_power_grid -net $::env(SPARES_POWER_NET) -voltage_file $reports/decap_ir.csv
insert_decap -target_cap $::env(SPARES_DECAP_TARGET_PF) -cells $::env(SPARES_DECAP_CAPACITANCE)
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decap [dict create]
set list [open $reports/spares.tsv w]
puts $list "instance\tcell\tx_um\ty_um\tcluster"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(SPARES_DECAP_CELLS)} {
    dict incr decap $master
  }
  if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} continue
  lassign [$inst getLocation] x y
  puts $list [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cluster]
}
close $list
utl::info FLW 965 "Decap cells: $decap."
