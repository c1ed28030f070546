# Metal-only change on a copy of the 1.1 database: spares take over logic,
# and only wires and vias change

set reports $::env(FIX_REPORTS)
set results $::env(FIX_RESULTS)
file mkdir $reports $results
set figures [open $reports/fix.figures.txt w]
set started [clock milliseconds]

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

# Libraries, 1.1 database and constraints
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
timed read {
  read_db $::env(FIX_START_ODB)
  read_sdc $::env(FIX_START_SDC)
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(KPD_FLOW_DIR)/global_route.tcl

source [file join [file dirname [info script]] extracted_timing.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    set iterm
  }
}

# A spare is free while its output is open and every input is on a tie net
# of its own cluster
proc free_spare {cluster cell} {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::block getInsts]] {
    if {![string match spare_c${cluster}_g* [$inst getName]] || [[$inst getMaster] getName] ne $cell} continue
    if {[[output_iterm $inst] getNet] ne "NULL" || [$inst getName] in $::used} continue
    set tied 1
    foreach iterm [signal_inputs $inst] {
      if {![string match spare_c${cluster}_low* [[$iterm getNet] getName]]} {
        set tied 0
      }
    }
    if {$tied} {
      lappend ::used [$inst getName]
      return $inst
    }
  }
  utl::error FIX 3 "Cluster $cluster has no free $cell."
}

# Every net whose pins change loses its wires, for the router
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# Cluster nearest to the mean place of the registers whose names match
proc cluster_near {pattern} {
  set points {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend points [centre $inst]
    }
  }
  if {[llength $points] == 0} {
    utl::error FIX 4 "No register matches $pattern."
  }
  set mean [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  set best {}
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_c(\d+)_g} [$inst getName] -> cluster]} continue
    set gap [distance [centre $inst] $mean]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $cluster]
    }
  }
  return [lindex $best 1]
}

# Register data input near the cluster with setup and hold to spare
proc quiet_load {cluster pattern} {
  set anchor [centre [$::block findInst spare_c${cluster}_g00]]
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/D]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    if {$setup < $::env(FIX_MIN_SETUP_NS) || $hold < $::env(FIX_MIN_HOLD_NS)} continue
    set gap [distance [centre $inst] $anchor]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $iterm]
    }
  }
  if {$best eq ""} {
    utl::error FIX 5 "No register $pattern with slack to spare near cluster $cluster."
  }
  return [lindex $best 1]
}

# Loads of a net, and its driver
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Functional register nearest to the instance whose name matches
proc nearest_register {inst pattern} {
  set anchor [centre $inst]
  set best {}
  foreach other [$::block getInsts] {
    if {![string match $pattern [$other getName]] || [string match spare_* [$other getName]]} continue
    set clock [$other findITerm $::env(FIX_CLOCK_PIN)]
    set reset [$other findITerm $::env(FIX_RESET_PIN)]
    if {$clock eq "NULL" || $reset eq "NULL" || [$clock getNet] eq "NULL" || [$reset getNet] eq "NULL"} continue
    set gap [distance [centre $other] $anchor]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $other]
    }
  }
  if {$best eq ""} {
    utl::error FIX 6 "No register $pattern with a clock and a reset."
  }
  return [lindex $best 1]
}

# A leaf that clocks registers alone; one that also clocks a clock gate runs
# well ahead of the registers
proc register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
    if {[[[$iterm getInst] getMaster] findMTerm Q] eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Leaf of the given root clock with room, nearest to the instance
proc nearest_leaf {inst root} {
  set anchor [centre $inst]
  set best {}
  foreach net [$::block getNets] {
    set driver [net_driver $net]
    if {![regexp "^clkbuf_leaf_\\d+_${root}\$" $driver] || [net_loads $net] >= $::env(FIX_MAX_FANOUT)} continue
    if {![register_leaf $net]} continue
    set gap [distance [centre [$::block findInst $driver]] $anchor]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    utl::error FIX 9 "No leaf of $root with room near [$inst getName]."
  }
  return [lindex $best 1]
}

timed timing_before {
  extracted_timing before $::env(PLATFORM_DIR) $::env(FIX_RC_SCALES)
}

set used {}
set touched {}
set log [open $reports/fix.changes.tsv w]
puts $log "change\tcluster\tspare\tpin\tfrom_net\tto_net"

# Changes, one a line of the change list:
#   pair UNIT_PATTERN       inverter pair ahead of a register's D near the unit
#   clock UNIT_PATTERN      spare flop on the clock and reset of a register of the unit
global_route -start_incremental
set list [open $::env(FIX_CHANGES)]
while {[gets $list line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line change pattern
  set cluster [cluster_near $pattern]
  switch $change {
    pair {
      set load [quiet_load $cluster $pattern]
      set net [$load getNet]
      set first [free_spare $cluster $::env(FIX_INVERTER)]
      set second [free_spare $cluster $::env(FIX_INVERTER)]
      unset_dont_touch [list [$first getName] [$second getName]]
      set middle [new_net [$first getName]_y]
      set out [new_net [$second getName]_y]
      set tie [[lindex [signal_inputs $first] 0] getNet]
      move_pin [lindex [signal_inputs $first] 0] $net
      move_pin [output_iterm $first] $middle
      move_pin [lindex [signal_inputs $second] 0] $middle
      move_pin [output_iterm $second] $out
      move_pin $load $out
      puts $log "pair\t$cluster\t[$first getName] [$second getName]\t[[$load getInst] getName]/D\t[$net getName]\t[$out getName]"
    }
    clock {
      # The flop takes the root clock and the reset of the register it
      # works beside: the leaf it sits on if that carries the same clock to
      # registers alone, else the nearest such leaf with room
      set flop [free_spare $cluster $::env(FIX_FLOP)]
      set register [nearest_register $flop $pattern]
      regexp {_(p?clk)$} [net_driver [[$register findITerm $::env(FIX_CLOCK_PIN)] getNet]] -> root
      set clock_pin [$flop findITerm $::env(FIX_CLOCK_PIN)]
      set leaf [$clock_pin getNet]
      if {![regexp "_${root}\$" [net_driver $leaf]] || ![register_leaf $leaf]} {
        set leaf [nearest_leaf $flop $root]
      }
      set reset [[$register findITerm $::env(FIX_RESET_PIN)] getNet]
      if {[net_loads $reset] >= $::env(FIX_MAX_FANOUT)} {
        utl::error FIX 10 "The reset net [$reset getName] of [$register getName] has no room."
      }
      unset_dont_touch [list [$flop getName]]
      set old_leaf [[$clock_pin getNet] getName]
      set tie [[$flop findITerm $::env(FIX_RESET_PIN)] getNet]
      if {[$leaf getName] ne $old_leaf} {
        move_pin $clock_pin $leaf
      }
      move_pin [$flop findITerm $::env(FIX_RESET_PIN)] $reset
      puts $log "clock\t$cluster\t[$flop getName]\t$::env(FIX_CLOCK_PIN)\t$old_leaf\t[$leaf getName]"
      puts $log "reset\t$cluster\t[$flop getName]\t$::env(FIX_RESET_PIN)\t[$tie getName]\t[$reset getName]"
      figure clock_root $root
      figure clock_register [$register getName]
    }
    default {
      utl::error FIX 7 "Unknown change $change."
    }
  }
}
close $list
close $log
figure spares_used [llength $used]

# Placement status stays as it is: nothing in the base layers moves
timed route {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/fix_route_drc.rpt -verbose 1
}
figure nets_touched [dict size $touched]
figure router_violations [count_violations $reports/fix_route_drc.rpt]
set antennas [check_antennas -report_file $reports/fix_antennas.rpt]
figure antenna_violations $antennas

timed timing_after {
  extracted_timing after $::env(PLATFORM_DIR) $::env(FIX_RC_SCALES)
}

timed write {
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v
  file copy -force $::env(FIX_START_SDC) $results/6_final.sdc
}
figure time_total_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
close $figures

if {$antennas > 0} {
  utl::error FIX 8 "$antennas antenna violations remain after detailed routing."
}
