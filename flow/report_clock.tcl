# Timing of the kpd block behind the clock tree: both corners, functional mode

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORT_DIR)/kpd.timing.txt
set summary $::env(REPORT_DIR)/kpd.summary.txt

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {clock pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_register {pin} {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  expr {![$master isBlock] && [$master findMTerm Q] ne "NULL"}
}

# Register and macro clock pins of each clock
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# Registers on port paths: those that inputs reach and those that feed outputs
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {[get_property $pin is_port]} continue
  if {[is_register $pin]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} continue
  if {[is_register $pin]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

set out [open $summary w]
foreach corner $corners {
  puts $out [format "setup_wns_%s %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $out [format "setup_tns_%s %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $out [format "hold_wns_%s %.3f" $corner [sta::worst_slack -min -scene $corner]]
  puts $out [format "hold_tns_%s %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
}

foreach clock {clk pclk} {
  set pins [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    expr {[is_register $pin] ? $pin : [continue]}
  }]
  foreach corner $corners {
    set times {}
    set port_times {}
    foreach pin $pins {
      set time [clock_arrival $clock $pin $corner]
      if {$time eq ""} continue
      lappend times $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend port_times $time
      }
    }
    set average [mean $times]
    set times [lsort -real $times]
    puts $out [format "%s_registers_%s %d" $clock $corner [llength $times]]
    puts $out [format "%s_latency_mean_%s %.3f" $clock $corner $average]
    puts $out [format "%s_latency_spread_%s %.3f %.3f" $clock $corner [lindex $times 0] [lindex $times end]]
    set worst 0.0
    foreach time $port_times {
      set worst [expr {max($worst, abs($time - $average))}]
    }
    puts $out [format "%s_port_registers_off_mean_%s %d %.3f" $clock $corner [llength $port_times] $worst]

    if {$clock eq "clk"} {
      set macro_times [lmap pin $macro_pins { clock_arrival clk $pin $corner }]
      puts $out [format "macro_clock_advance_%s %.3f (%.3f to %.3f)" $corner [expr {$average - [mean $macro_times]}] \
        [expr {$average - [tcl::mathfunc::max {*}$macro_times]}] [expr {$average - [tcl::mathfunc::min {*}$macro_times]}]]
    }
  }
}

# Hold at the macro inputs
set macro_inputs {}
foreach pin $macro_pins {
  lappend macro_inputs {*}[get_pins -of_objects [$pin instance] -filter "direction == input"]
}
set macro_inputs [lsort -unique $macro_inputs]
foreach corner $corners {
  with_output_to_variable text { report_checks -path_delay min -to $macro_inputs -scene $corner -format end }
  if {![regexp {\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)} $text -> slack]} {
    utl::error FLW 951 "No hold check at the macro inputs at the $corner corner."
  }
  puts $out "macro_hold_wns_$corner $slack"
}

# Cell area, and the share of hold buffers by the repair's names
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "hold_buffers %d %.0f um2 %.2f%%" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
close $out

# Paths
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -scene fast -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -scene slow -group_path_count 2 -digits 3 >> $report
report_clock_skew >> $report
