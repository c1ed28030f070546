# ECO of the late kit update on the frozen kpd database

set reports $::env(ECO_REPORTS)
set results $::env(ECO_RESULTS)
file mkdir $reports $results
set figures [open $reports/eco.figures.txt w]

proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
  puts "figure $name $value"
}

proc timed {name script} {
  set start [clock milliseconds]
  uplevel 1 $script
  figure time_${name}_s [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Libraries, frozen database and constraints
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
timed read {
  read_db $::env(ECO_START_ODB)
  read_sdc $::env(ECO_START_SDC)
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Updated wire estimate and cell bar
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(KPD_FLOW_DIR)/global_route.tcl

# New cells take their supplies from the grid's connection rules in the database
if {[llength [$block getGlobalConnects]] == 0} {
  utl::error ECO 6 "The database holds no global connection rules."
}

# Extracted timing at both corners
# The rules are nominal. As in the sign-off, each corner's SPEF carries its
# capacitance spread in the unit line. The platform's RC script writes its
# own via resistance into the database, so extraction gets the LEF's back
# first, and the estimate gets the script's again after it.
proc extracted_timing {label platform} {
  set lef [open $platform/lef/sg13g2_tech.lef]
  set layer NULL
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$::tech findLayer $name]
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        $layer setResistance $ohms
      }
    }
  }
  close $lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set raw $::reports/$label.spef
  write_spef $raw
  foreach {corner scale} $::env(ECO_RC_SCALES) {
    set in [open $raw]
    set out [open $::reports/$label.$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        puts $out "*C_UNIT $scale PF"
        break
      }
      puts $out $line
    }
    if {[eof $in]} {
      utl::error ECO 1 "No capacitance unit of 1 PF in $raw."
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner $::reports/$label.$corner.spef
    file delete $::reports/$label.$corner.spef
  }
  file delete $raw
  source $platform/setRC.tcl
}

proc count_masters {names} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $names} {
      incr count
    }
  }
  return $count
}

# Cells, masters and places, to tell which cells an edit touched
proc snapshot {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Legalizes the cells that changed since the snapshot, with every other
# cell locked, then clears the wires of their nets for the router.
proc legalize_changed {places label} {
  set changed {}
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set cleared 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  figure ${label}_cells_changed [llength $changed]
  figure ${label}_nets_cleared $cleared
}

set banned $::env(ECO_BANNED)
set larger $::env(ECO_LARGER)
proc count_violations {file} {
  if {![file exists $file]} {
    utl::error ECO 5 "No violation report $file."
  }
  set count 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}

# Violations by class, each stage. Timing and electrical counts come from
# extracted wires on a routed database and from global routes in between;
# router and antenna counts exist only once every net is routed.
set class_table [open $reports/eco.classes.tsv w]
puts $class_table "stage\tparasitics\tclass\tvalue"
proc class_row {stage parasitics name value} {
  puts $::class_table "$stage\t$parasitics\t$name\t$value"
  flush $::class_table
  figure ${stage}_$name $value
}

proc hold_buffers {} {
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [list $count [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]]
}

proc classes {stage parasitics {routed 0}} {
  foreach master $::banned {
    class_row $stage $parasitics banned_$master [count_masters [list $master]]
  }
  foreach corner $::corners {
    class_row $stage $parasitics setup_wns_$corner [format %.3f [sta::worst_slack -max -scene $corner]]
    class_row $stage $parasitics setup_tns_$corner [format %.3f [sta::total_negative_slack -max -scene $corner]]
    class_row $stage $parasitics hold_wns_$corner [format %.3f [sta::worst_slack -min -scene $corner]]
    class_row $stage $parasitics hold_tns_$corner [format %.3f [sta::total_negative_slack -min -scene $corner]]
  }
  class_row $stage $parasitics setup_failing_ends [sta::endpoint_violation_count max]
  class_row $stage $parasitics hold_failing_ends [sta::endpoint_violation_count min]
  class_row $stage $parasitics slew [sta::max_slew_violation_count]
  class_row $stage $parasitics capacitance [sta::max_capacitance_violation_count]
  class_row $stage $parasitics fanout [sta::max_fanout_violation_count]
  lassign [hold_buffers] count share
  class_row $stage $parasitics hold_buffers $count
  class_row $stage $parasitics hold_buffer_area_pct [format %.3f $share]
  if {$routed} {
    drt::check_drc -output_file $::reports/$stage.drc.rpt
    class_row $stage $parasitics router_markers [count_violations $::reports/$stage.drc.rpt]
    class_row $stage $parasitics antennas [check_antennas -report_file $::reports/$stage.antennas.rpt]
  } else {
    class_row $stage $parasitics router_markers not_routed
    class_row $stage $parasitics antennas not_routed
  }
  foreach check {max_slew max_capacitance max_fanout} {
    report_check_types -$check -violators -digits 3 > $::reports/$stage.$check.rpt
  }
  macro_slacks $stage $parasitics
  set paths $::reports/$stage.timing.txt
  report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $paths
  report_checks -path_delay min -scene fast -group_path_count 5 -digits 3 >> $paths
}

# Setup at slow on the macro paths, where the added wire capacitance was
# expected to bite first: reads into registers, the tile buffers' reads with
# their fan-out to both lanes, and writes into the macros
proc worst_path_slack {args} {
  set ends [find_timing_paths -path_delay max -scene slow -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    utl::error ECO 9 "No timed path $args."
  }
  format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc macro_slacks {stage parasitics} {
  set macros [get_cells [lmap inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
  }]]
  set tile_buffers [get_cells {u_tile_sched.u_tile_buf0.u_macro u_tile_sched.u_tile_buf1.u_macro}]
  class_row $stage $parasitics macro_read_wns_slow [worst_path_slack -from $macros]
  class_row $stage $parasitics tile_buffer_read_wns_slow [worst_path_slack -from $tile_buffers]
  class_row $stage $parasitics macro_write_wns_slow [worst_path_slack -to $macros]
}

# Writes the database of a finished stage, from which a later look can start
proc checkpoint {name} {
  write_db $::results/eco_$name.odb
  figure checkpoint_$name $::results/eco_$name.odb
}

# The frozen database on the kit as it was, then on the updated kit
timed timing_frozen {
  extracted_timing frozen $::env(KIT_PLATFORM_DIR)
  classes frozen kit_extracted 1
}
timed timing_before {
  extracted_timing before $::env(PLATFORM_DIR)
  classes start extracted 1
}

# Banned cells in the frozen database, each with its replacement
set split {
  sg13g2_nand4_1 {sg13g2_and3_1 sg13g2_nand2_1}
  sg13g2_nor4_1 {sg13g2_or3_1 sg13g2_nor2_1}
  sg13g2_nor4_2 {sg13g2_or3_1 sg13g2_nor2_2}
}
foreach master $banned {
  set count [count_masters [list $master]]
  figure start_count_$master $count
  if {$count > 0 && ![dict exists $larger $master] && ![dict exists $split $master]} {
    utl::error ECO 7 "$count cells of $master have no replacement."
  }
}

timed remove_fillers {
  remove_fillers
}
set frozen_places [snapshot]
global_route -start_incremental

# Inverters and buffers: the next drive of the same cell
timed swap {
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $larger $master]} {
      if {![replace_cell [$inst getName] [dict get $larger $master]]} {
        utl::error ECO 2 "[$inst getName] could not become [dict get $larger $master]."
      }
      incr swapped
    }
  }
}
figure cells_swapped $swapped

# Four-input NAND and NOR: a three-input AND or OR into a two-input NAND or
# NOR. The input with the least setup slack takes the short way, and the
# output cell keeps the instance name.
timed split {
  set targets {}
  foreach inst [$block getInsts] {
    if {[dict exists $split [[$inst getMaster] getName]]} {
      lappend targets $inst
    }
  }
  foreach inst $targets {
    set name [$inst getName]
    lassign [dict get $split [[$inst getMaster] getName]] first_cell last_cell
    lassign [$inst getLocation] x y
    set inputs {}
    foreach pin {A B C D} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error ECO 3 "$name/$pin is not connected."
      }
      set slack [get_property [get_pins $name/$pin] slack_max]
      if {![string is double -strict $slack]} {
        set slack 1e30
      }
      lappend inputs [list $pin [$net getName] $slack]
    }
    set output [[[$inst findITerm Y] getNet] getName]
    set inputs [lsort -real -decreasing -index 2 $inputs]
    set late [lindex $inputs end 1]

    delete_instance $name
    set first eco_split_$name
    make_net ${first}_out
    make_instance $first $first_cell
    make_instance $name $last_cell
    foreach input [lrange $inputs 0 2] pin {A B C} {
      connect_pin [lindex $input 1] $first/$pin
    }
    connect_pin ${first}_out $first/X
    connect_pin ${first}_out $name/A
    connect_pin $late $name/B
    connect_pin $output $name/Y
    foreach cell [list $first $name] {
      set new [$block findInst $cell]
      $new setLocation $x $y
      $new setPlacementStatus PLACED
    }
  }
}
figure cells_split [llength $targets]
figure split_cells_added [llength $targets]
global_connect

timed legalize_swaps {
  legalize_changed $frozen_places swap
}
timed global_route_swaps {
  global_route -end_incremental
}
timed classes_cells {
  estimate_parasitics -global_routing
  classes cells global_route
  checkpoint 1_cells
}

# Slew, load, setup and hold under the updated RC, on global routes. Timing
# repair runs only where an end misses its margin, because it also resizes
# cells on paths that meet. The tools' settings add what keeps other cells
# in place.
proc least_slack {side} {
  tcl::mathfunc::min {*}[lmap corner $::corners { sta::worst_slack $side -scene $corner }]
}

timed repair {
  set repair_places [snapshot]
  global_route -start_incremental
  repair_design
  if {[least_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_REPAIR_ARGS)
  }
  if {[least_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_REPAIR_ARGS)
  }
  legalize_changed $repair_places repair
  global_route -end_incremental
}
timed classes_repair {
  estimate_parasitics -global_routing
  classes repair global_route
  checkpoint 2_repair
}

timed detailed_route {
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}
figure router_violations [count_violations $reports/eco_route_drc.rpt]

timed antennas {
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
}
figure antenna_violations $antennas

timed fill {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose -report_file_name $reports/eco_placement.rpt
}

timed timing_after {
  extracted_timing after $::env(PLATFORM_DIR)
  classes route extracted 1
  class_row route extracted router_violations [count_violations $reports/eco_route_drc.rpt]
  checkpoint 3_route
}

set left 0
foreach master $banned {
  set count [count_masters [list $master]]
  figure final_count_$master $count
  incr left $count
}

timed write {
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v
  file copy -force $::env(ECO_START_SDC) $results/6_final.sdc
}
close $figures

# The results stay written for a look, but the step fails
if {$left > 0} {
  utl::error ECO 4 "$left banned cells remain."
}
if {$antennas > 0} {
  utl::error ECO 8 "$antennas antenna violations remain after detailed routing."
}
