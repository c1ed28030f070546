# Release 2.1: spares rewired by metal on the 2.0 database, from the change
# table of eco/irq_fix.tsv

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

# Libraries, 2.0 database and constraints
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FIX_START_ODB)
read_sdc $::env(FIX_START_SDC)
set_propagated_clock [all_clocks]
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Cells from a net up to a port or a register, through one input each;
# each entry is {instance master}
proc path_up {net} {
  set path {}
  while {[llength $path] < 40} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        lappend path [list [$bterm getName] port]
      }
      return $path
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path [list [$inst getName] $master]
    if {[$inst findITerm Q] ne "NULL"} {
      return $path
    }
    # the reset bypass mux passes the synchronized reset on A0
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm A0]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $path
    }
    set net [$input getNet]
  }
  return $path
}

proc signal_pin {iterm} {
  expr {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}}
}

proc stop {code message} {
  utl::error FIX $code $message
}

# Read the change table
set rows {}
set table [open $::env(FIX_CHANGES)]
gets $table header
while {[gets $table line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  if {$header eq "" || [string index $header 0] eq "#"} {
    set header $line
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    stop 20 "Change table line with [llength $fields] fields: $line"
  }
  lappend rows $fields
}
close $table
if {[lindex [split $header "\t"] 0] ne "handshake"} {
  stop 21 "Change table without its header line."
}

# Every spare that the table names must be free: output open, inputs on the
# tie nets of its own cluster
set spares {}
foreach row $rows {
  set name [lindex $row 1]
  if {[regexp {^spare_c(\d+)_g\d+$} $name -> cluster] && $name ni $spares} {
    lappend spares $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stop 22 "No spare $name in the 2.0 database."
    }
    foreach iterm [$inst getITerms] {
      if {![signal_pin $iterm]} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          stop 23 "Spare $name drives [$net getName], so it is taken."
        }
      } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
        if {$net eq "NULL" || ![string match spare_c${cluster}_low* [$net getName]]} {
          stop 24 "Spare $name has [[$iterm getMTerm] getName] off its cluster's tie nets."
        }
      }
    }
  }
}

# Every net of 2.0 that the table names must have the named driver
set new_nets {}
foreach row $rows {
  lassign $row handshake name pin net_name driver
  set net [$block findNet $net_name]
  if {$driver eq "-"} {
    if {$net ne "NULL" && $net_name ni $new_nets} {
      stop 25 "Net $net_name already exists in 2.0, but the table marks it new."
    }
    lappend new_nets $net_name
    continue
  }
  if {$net eq "NULL"} {
    stop 26 "No net $net_name in 2.0."
  }
  set actual [driver_of $net]
  if {$actual eq "NULL" || [[$actual getInst] getName] ne $driver} {
    stop 27 "Net $net_name is driven by [expr {$actual eq "NULL" ? "nothing" : [[$actual getInst] getName]}], not $driver."
  }
}
set new_nets [lsort -unique $new_nets]

# A wait flop needs a leaf of the pclk tree with buffers only above it and
# registers only below it, the pclk domain's synchronized reset, and a
# scan enable that follows scan_en in phase
foreach row $rows {
  lassign $row handshake name pin net_name driver
  if {![string match spare_* $name]} continue
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $::env(FIX_FLOP)} continue
  set net [$block findNet $net_name]
  switch $pin {
    CLK {
      set path [path_up $net]
      if {[lindex $path end] ne {pclk port}} {
        stop 30 "Leaf $net_name of $name does not come from pclk: $path"
      }
      foreach cell [lrange $path 0 end-1] {
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [lindex $cell 1]]} {
          stop 31 "Leaf $net_name of $name has [lindex $cell 0] ([lindex $cell 1]) above it."
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] findITerm Q] eq "NULL"} {
          stop 32 "Leaf $net_name also clocks [[$iterm getInst] getName], which is no register."
        }
      }
    }
    RESET_B {
      set path [path_up $net]
      set source [lindex $path end]
      if {![string match $::env(FIX_PCLK_RESET_REGISTER) [lindex $source 0]]} {
        stop 33 "Reset $net_name of $name comes from [lindex $source 0], not the pclk reset synchronizer."
      }
      set flags 0
      foreach iterm [$net getITerms] {
        if {[string match "u_cfg_cdc.*_pending*" [[$iterm getInst] getName]] || [string match "u_cfg_cdc.*_ack_seen*" [[$iterm getInst] getName]]} {
          incr flags
        }
      }
      if {$flags == 0} {
        stop 34 "Reset $net_name of $name reaches no handshake flag of u_cfg_cdc."
      }
    }
    SCE {
      set path [path_up $net]
      if {[lindex $path end] ne {scan_en port}} {
        stop 35 "Scan enable $net_name of $name does not come from scan_en: $path"
      }
      set inversions [llength [lsearch -all -regexp [lmap cell $path { lindex $cell 1 }] {^sg13g2_inv_}]]
      if {$inversions % 2} {
        stop 36 "Scan enable $net_name of $name is scan_en inverted."
      }
    }
  }
}

# Clock arrival at a pin in one corner, the mean of early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(pclk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

extracted_timing before $::env(PLATFORM_DIR) $::env(FIX_RC_SCALES)

# Changes
unset_dont_touch $spares
set touched {}
set log [open $reports/fix.changes.tsv w]
puts $log "handshake\tinstance\tcell\tpin\tfrom_net\tto_net"
global_route -start_incremental
foreach net_name $new_nets {
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
}
foreach row $rows {
  lassign $row handshake name pin net_name driver
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop 40 "No instance $name."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop 41 "Instance $name has no pin $pin."
  }
  set net [$block findNet $net_name]
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    dict set touched $old_name $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name $net
  puts $log "$handshake\t$name\t[[$inst getMaster] getName]\t$pin\t$old_name\t$net_name"
}
close $log

# Every spare input that the table leaves on a tie net would hold the new
# logic at 0
foreach name $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [string match spare_c*_low* [[$iterm getNet] getName]]} {
      stop 42 "Spare $name still has [[$iterm getMTerm] getName] tied."
    }
  }
}
dict for {net_name net} $touched {
  if {[string match spare_c*_low* $net_name]} continue
  if {[driver_of $net] eq "NULL"} {
    stop 43 "Net $net_name has no driver after the change."
  }
  if {[load_count $net] > $::env(FIX_MAX_FANOUT)} {
    stop 44 "Net $net_name has [load_count $net] loads, over $::env(FIX_MAX_FANOUT)."
  }
}
figure spares_taken [llength $spares]
figure nets_new [llength $new_nets]
figure nets_touched [dict size $touched]

# Distance of each taken spare to the cells of 2.0 on its nets
set distances [open $reports/fix.spares.tsv w]
puts $distances "spare\tcell\tx_um\ty_um\tnearest_um\tfarthest_um"
foreach name $spares {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set gaps {}
  foreach iterm [$inst getITerms] {
    if {![signal_pin $iterm] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[string match spare_* [[$other getInst] getName]]} continue
      lassign [centre [$other getInst]] ox oy
      lappend gaps [expr {hypot($ox - $x, $oy - $y)}]
    }
  }
  # a spare between spares alone joins no cell of 2.0
  set gaps [lmap gap [lsort -real $gaps] { format %.1f $gap }]
  if {[llength $gaps] == 0} {
    set gaps -
  }
  puts $distances [format "%s\t%s\t%.1f\t%.1f\t%s\t%s" $name [[$inst getMaster] getName] $x $y [lindex $gaps 0] [lindex $gaps end]]
}
close $distances

# Only wires and vias change: placement status stays as it is
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/fix_route_drc.rpt -verbose 1
figure router_violations [count_violations $reports/fix_route_drc.rpt]
set antennas [check_antennas -report_file $reports/fix_antennas.rpt]
figure antenna_violations $antennas

extracted_timing after $::env(PLATFORM_DIR) $::env(FIX_RC_SCALES)

# Slack through each changed net, and its wire
set nets [open $reports/fix.nets.tsv w]
puts $nets "net\tloads\twire_um\tsetup_slack_ns\thold_slack_ns"
dict for {net_name net} [lsort -stride 2 $touched] {
  if {[string match spare_c*_low* $net_name]} continue
  set driver [driver_of $net]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  puts $nets [format "%s\t%d\t%.1f\t%s\t%s" $net_name [load_count $net] $length \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $nets

# Clock arrival of each wait flop against the pclk registers on its leaf and
# around it. The flop is the farthest sink of its leaf, so the range is
# widened by a fraction of a picosecond, as for the spare flops of 2.0.
set radius [expr {$::env(FIX_CLOCK_RADIUS_UM)}]
set tolerance [expr {$::env(FIX_CLOCK_TOLERANCE_PS) / 1000.0}]
set clock_misses {}
set clocks [open $reports/fix.clocks.tsv w]
puts $clocks "flop\tcorner\tarrival_ns\tneighbours\tneighbour_min_ns\tneighbour_max_ns\tinside"
foreach name $spares {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $::env(FIX_FLOP)} continue
  set here [centre $inst]
  set mates {}
  foreach other [$block getInsts] {
    set clock [$other findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$other findITerm Q] eq "NULL"} continue
    if {[string match spare_* [$other getName]] || ![string match *_pclk [[$clock getNet] getName]]} continue
    lassign [centre $other] ox oy
    if {[$clock getNet] eq [[$inst findITerm CLK] getNet] || hypot($ox - [lindex $here 0], $oy - [lindex $here 1]) <= $radius} {
      lappend mates [$other getName]
    }
  }
  foreach corner $corners {
    set arrival [clock_arrival [get_pins $name/CLK] $corner]
    set times [lsort -real [lmap mate $mates { clock_arrival [get_pins $mate/CLK] $corner }]]
    set inside [expr {$arrival ne "" && [llength $times] > 0 && $arrival >= [lindex $times 0] - $tolerance \
      && $arrival <= [lindex $times end] + $tolerance}]
    puts $clocks [format "%s\t%s\t%.4f\t%d\t%.4f\t%.4f\t%d" $name $corner $arrival [llength $times] [lindex $times 0] [lindex $times end] $inside]
    if {!$inside} {
      lappend clock_misses "$name at $corner ($arrival ns)"
    }
  }
}
close $clocks

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
file copy -force $::env(FIX_START_SDC) $results/6_final.sdc
figure time_total_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
close $figures

if {$antennas > 0} {
  stop 46 "$antennas antenna violations remain after detailed routing."
}
if {[llength $clock_misses] > 0} {
  stop 45 "Clock outside the pclk registers on its leaf and within $radius um: [join $clock_misses {, }]."
}
