# Clock of each spare flop at the slow corner: the leaf that drives it, any
# clock gate between it and the root, its arrival, and the arrivals of the
# registers around it

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(SPARE_CLOCK_RADIUS_UM) * $dbu}]

proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  expr {($early + $late) / 2}
}

# Cells between a clock pin and the root, leaf first
proc clock_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend cells [[$inst getMaster] getName]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [llength $cells] > 64} break
    set net [$input getNet]
  }
  return $cells
}

set registers {}
set spares {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[string match spare_c* [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend registers $inst
  }
}

set out [open $::env(REPORT_FILE) w]
puts $out "# spare flops [llength $spares], registers [llength $registers], radius $::env(SPARE_CLOCK_RADIUS_UM) um, slow corner"
puts $out "flop\tleaf_driver\tgates_above\tleaf_other_loads\tarrival_ns\tneighbours\tneighbour_min_ns\tneighbour_max_ns\tleaf_registers\trange_min_ns\trange_max_ns"
foreach flop $spares {
  lassign [$flop getLocation] x y
  set path [clock_path [$flop findITerm CLK]]
  set gates [llength [lsearch -all -regexp $path {gcp}]]
  set driver [[lindex [lmap pin [[[$flop findITerm CLK] getNet] getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getInst]
  set others 0
  set mates {}
  foreach pin [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
      set load [$pin getInst]
      if {[$load findITerm Q] eq "NULL" || [[$load getMaster] isBlock]} {
        incr others
      } elseif {![string match spare_c* [$load getName]]} {
        set value [clock_arrival [get_pins [$load getName]/CLK]]
        if {$value ne ""} {
          lappend mates $value
        }
      }
    }
  }
  set arrival [clock_arrival [get_pins [$flop getName]/CLK]]
  set around {}
  foreach register $registers {
    lassign [$register getLocation] rx ry
    if {abs($rx - $x) > $radius || abs($ry - $y) > $radius} continue
    if {hypot($rx - $x, $ry - $y) > $radius} continue
    set value [clock_arrival [get_pins [$register getName]/CLK]]
    if {$value ne ""} {
      lappend around $value
    }
  }
  set ranges {}
  foreach values [list $around [concat $around $mates]] {
    if {[llength $values]} {
      lappend ranges [format %.4f [tcl::mathfunc::min {*}$values]] [format %.4f [tcl::mathfunc::max {*}$values]]
    } else {
      lappend ranges - -
    }
  }
  puts $out [join [list [$flop getName] [$driver getName] $gates $others [expr {$arrival eq "" ? "-" : [format %.4f $arrival]}] \
    [llength $around] {*}[lrange $ranges 0 1] [llength $mates] {*}[lrange $ranges 2 3]] \t]
}
close $out
