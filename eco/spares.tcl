# Base-layer stage of release 1.1: spare clusters and decap on the ECO database

set reports $::env(SPARES_REPORTS)
set results $::env(SPARES_RESULTS)
file mkdir $reports $results
set figures [open $reports/spares.figures.txt w]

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

proc checkpoint {name} {
  write_db $::results/spares_$name.odb
  figure checkpoint_$name $::results/spares_$name.odb
}

# Libraries, ECO database and constraints
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
timed read {
  read_db $::env(SPARES_START_ODB)
  read_sdc $::env(SPARES_START_SDC)
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(KPD_FLOW_DIR)/global_route.tcl

if {[llength [$block getGlobalConnects]] == 0} {
  utl::error SPR 1 "The database holds no global connection rules."
}

source [file join [file dirname [info script]] extracted_timing.tcl]

proc count_masters {names} {
  set count 0
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $names} {
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
  }
  return [list $count $area]
}

timed timing_before {
  extracted_timing before $::env(PLATFORM_DIR) $::env(SPARES_RC_SCALES)
}

# Fill out
timed remove_fillers {
  remove_fillers
}
checkpoint 1_nofill
global_route -start_incremental

# Spare clusters in the free sites that the plan gives each cell. Every
# other cell is locked while the legalizer checks them.
set tie_cell $::env(SPARES_TIE_CELL)
set tie_fanout $::env(SPARES_TIE_FANOUT)
set planned {}
set table [open $::env(SPARES_PLAN)]
while {[gets $table line] >= 0} {
  if {[regexp {^(spare_c\d+_\S+)\t(\S+)\t(\d+)\t(\d+)\t(\S+)\t(\d+)\t} $line -> name cell x y orient cluster]} {
    lappend planned $name $cell $x $y $orient $cluster
  }
}
close $table
if {[llength $planned] == 0} {
  utl::error SPR 5 "No spare in $::env(SPARES_PLAN)."
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

timed place_spares {
  set spares {}
  set clusters {}
  foreach {name cell x y orient cluster} $planned {
    make_instance $name $cell
    set inst [$block findInst $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    dict lappend clusters $cluster $inst
  }
  set places [lmap inst $spares { $inst getLocation }]
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $spares place $places {
  if {[$inst getLocation] ne $place} {
    incr moved
  }
}
figure spare_clusters [dict size $clusters]
figure spare_cells [llength $spares]
figure spares_moved_by_legalizer $moved

# Each cluster's inputs, in cell order, go to its ties eight at a time
timed tie_spares {
  set tie_output [lindex [lmap mterm [[[ord::get_db] findMaster $tie_cell] getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT"} continue
    $mterm getName
  }] 0]
  dict for {cluster members} $clusters {
    set pins {}
    set ties {}
    foreach inst $members {
      if {[[$inst getMaster] getName] eq $tie_cell} {
        lappend ties [$inst getName]
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          lappend pins [$inst getName]/[$mterm getName]
        }
      }
    }
    if {[llength $ties] * $tie_fanout < [llength $pins]} {
      utl::error SPR 7 "Cluster $cluster has [llength $pins] inputs for [llength $ties] ties."
    }
    foreach tie [lsort -dictionary $ties] {
      set net [string map {_tie _low} $tie]
      make_net $net
      connect_pin $net $tie/$tie_output
      foreach pin [lrange $pins 0 [expr {$tie_fanout - 1}]] {
        connect_pin $net $pin
      }
      set pins [lrange $pins $tie_fanout end]
    }
  }
  global_connect
}
# Spare flops are clocked from the start: an unclocked register fails the
# sign-off's constraint checks. Each joins the nearest leaf of a root clock
# that drives registers only and fewer of them than the fanout limit, at the
# nearest pin of that leaf. Leaves of the macros' early branch are left out,
# since a flop there would arrive 0.8 ns early and load the macro clock.
# The flop's reset stays tied low, so it holds 0.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set loads 0
  set points {}
  set macro 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver $inst
    } else {
      incr loads
      if {[[$inst getMaster] isBlock]} {
        set macro 1
      }
    }
    set box [$inst getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {$driver eq "" || $macro || ![regexp $::env(SPARES_CLOCK_LEAF) [$driver getName]]} continue
  dict set leaves [$net getName] [list $net $loads $points]
}
figure clock_leaves [dict size $leaves]

# A flop and its wire delay the leaf's other sinks. Only leaves whose sinks
# keep hold margin as capture registers and setup margin as launch
# registers take one.
proc pin_slack {pin side} {
  set slack [get_property [get_pins $pin] $side]
  expr {[string is double -strict $slack] ? $slack : 1e30}
}
set margined 0
dict for {name leaf} $leaves {
  lassign $leaf net loads points
  set hold 1e30
  set setup 1e30
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
    foreach other [$inst getITerms] {
      set mterm [$other getMTerm]
      if {[$other getNet] eq "NULL" || [$mterm getSigType] ne "SIGNAL"} continue
      set pin [$inst getName]/[$mterm getName]
      if {[$mterm getIoType] eq "INPUT"} {
        set hold [expr {min($hold, [pin_slack $pin slack_min])}]
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        set setup [expr {min($setup, [pin_slack $pin slack_max])}]
      }
    }
  }
  if {$hold < $::env(SPARES_CLOCK_HOLD_NS) || $setup < $::env(SPARES_CLOCK_SETUP_NS)} {
    dict unset leaves $name
    incr margined
  }
}
figure clock_leaves_without_margin $margined

# Centre of a cluster's gates and ties, without its flop
proc cluster_centre {members} {
  set x 0.0
  set y 0.0
  set members [lmap inst $members { if {[[$inst getMaster] isSequential]} continue; set inst }]
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

# Each flop moves to the nearest sink of the nearest such leaf to its
# cluster's centre, and is legalized there with every other cell locked. In
# the channels at the macros that leaf can be a few hundred microns away.
timed clock_spares {
  set moves {}
  set leaf_gaps {}
  dict for {cluster members} $clusters {
    lassign [cluster_centre $members] x y
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "CLOCK"} continue
        set best ""
        dict for {name leaf} $leaves {
          lassign $leaf net loads points
          if {$loads >= $tie_fanout} continue
          foreach {px py} $points {
            set gap [expr {hypot($px - $x, $py - $y)}]
            if {$best eq "" || $gap < [lindex $best 0]} {
              set best [list $gap $name $px $py]
            }
          }
        }
        if {$best eq "" || [lindex $best 0] > $::env(SPARES_CLOCK_REACH_UM) * $dbu} {
          utl::error SPR 9 "No clock leaf with room within reach of cluster $cluster."
        }
        lassign $best gap name px py
        lappend leaf_gaps [format %.1f [expr {$gap / $dbu}]]
        lassign [dict get $leaves $name] net loads points
        dict set leaves $name [list $net [expr {$loads + 1}] $points]
        lappend moves $inst $iterm $net $px $py
      }
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach {inst iterm net px py} $moves {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($px - [$master getWidth] / 2.0)}] [expr {round($py - [$master getHeight] / 2.0)}]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Where the legalizer had to go far, a nearer leaf with room may now serve
  set longest 0.0
  foreach {inst iterm net px py} $moves {
    dict set leaves [$net getName] [lreplace [dict get $leaves [$net getName]] 1 1 \
      [expr {[lindex [dict get $leaves [$net getName]] 1] - 1}]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best ""
    dict for {name leaf} $leaves {
      lassign $leaf net loads points
      if {$loads >= $tie_fanout} continue
      foreach {px py} $points {
        set gap [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $name]
        }
      }
    }
    lassign [dict get $leaves [lindex $best 1]] net loads points
    dict set leaves [lindex $best 1] [list $net [expr {$loads + 1}] $points]
    set longest [expr {max($longest, [lindex $best 0] / $dbu)}]
    $iterm connect $net
  }
}
set_dont_touch [lmap inst $spares { $inst getName }]
figure spare_clocked_flops [expr {[llength $moves] / 5}]
figure spare_flop_farthest_from_its_leaf_um [format %.1f $longest]
figure spare_leaf_distance_from_centre_um [lsort -real $leaf_gaps]

set open_inputs 0
set tied_inputs 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_inputs
    } else {
      incr tied_inputs
    }
  }
}
figure spare_tied_inputs $tied_inputs
if {$open_inputs > 0} {
  utl::error SPR 8 "$open_inputs spare inputs are left open."
}

# Radius of each cluster's gates and ties around their centre
set spread 0.0
dict for {cluster members} $clusters {
  set points [lmap inst $members {
    if {[[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }]
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  foreach point $points {
    set spread [expr {max($spread, hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy))}]
  }
}
figure spare_largest_cluster_radius_um [format %.1f $spread]
checkpoint 2_spares

# Decap ahead of detailed routing, where the supply drops most first
timed decap {
  analyze_power_grid -net $::env(SPARES_POWER_NET) -voltage_file $reports/spares_decap_ir.csv
  insert_decap -target_cap $::env(SPARES_DECAP_TARGET_PF) -cells $::env(SPARES_DECAP_CAPACITANCE)
  global_connect
}
lassign [count_masters $::env(SPARES_DECAP_CELLS)] decap_count decap_area
figure decap_cells $decap_count
figure decap_area_um2 [format %.1f $decap_area]
foreach cell $::env(SPARES_DECAP_CELLS) {
  figure decap_count_$cell [lindex [count_masters [list $cell]] 0]
}
checkpoint 3_decap

# The tie nets are new. Wires that now cross decap are routed anew by the
# router where they break a rule.
timed global_route {
  global_route -end_incremental
}
timed detailed_route {
  detailed_route -output_drc $reports/spares_route_drc.rpt -verbose 1
}
figure router_violations [count_violations $reports/spares_route_drc.rpt]
timed antennas {
  set antennas [check_antennas -report_file $reports/spares_antennas.rpt]
}
figure antenna_violations $antennas
checkpoint 4_route

# Fill of what remains
timed fill {
  filler_placement $::env(SPARES_FILL_CELLS)
  global_connect
  check_placement -verbose -report_file_name $reports/spares_placement.rpt
}
foreach cell $::env(SPARES_FILL_CELLS) {
  figure fill_count_$cell [lindex [count_masters [list $cell]] 0]
}

timed timing_after {
  extracted_timing after $::env(PLATFORM_DIR) $::env(SPARES_RC_SCALES)
}
checkpoint 5_fill

# Spare list: instance, cell, place and cluster
set list [open $reports/spares.tsv w]
puts $list "instance\tcell\tx_um\ty_um\tcluster"
foreach inst $spares {
  lassign [$inst getLocation] x y
  regexp {^spare_c(\d+)_} [$inst getName] -> cluster
  puts $list [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cluster]
}
close $list

timed write {
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v
  file copy -force $::env(SPARES_START_SDC) $results/6_final.sdc
}
close $figures

if {$antennas > 0} {
  utl::error SPR 6 "$antennas antenna violations remain after detailed routing."
}
