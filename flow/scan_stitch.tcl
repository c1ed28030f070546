# Scan chains of the kpd block, stitched by location

# Chains 0 to 14 take the clk flops and chain 15 the pclk flops. Each clock's
# flops are put in the order of a Hilbert curve over the core and cut into
# chains of equal length, so that every link joins near neighbours.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_chains {clk 15 pclk 1}

# Hilbert curve index of a point on a grid of 2^order by 2^order
proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc curve_order {insts core} {
  set order 10
  set cells [expr {(1 << $order) - 1}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {int($cells * double(([$box xCenter]) - [$core xMin]) / [$core dx])}]
    set y [expr {int($cells * double(([$box yCenter]) - [$core yMin]) / [$core dy])}]
    set x [expr {max(0, min($cells, $x))}]
    set y [expr {max(0, min($cells, $y))}]
    lappend keyed [list [hilbert_index $order $x $y] [$inst getName] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }
}

# Scan flops by clock, as the timer sees them behind the clock gates
set flops {}
set seen {}
foreach clock [dict keys $clock_chains] {
  dict set flops $clock {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    if {[dict exists $seen $inst]} {
      utl::error FLW 941 "Scan flop [$inst getName] has both clocks."
    }
    dict set seen $inst $clock
    dict lappend flops $clock $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![dict exists $seen $inst]} {
    utl::error FLW 942 "Scan flop [$inst getName] has neither clock."
  }
}

# Chains in curve order, cut into equal lengths
set chains {}
dict for {clock count} $clock_chains {
  set ordered [curve_order [dict get $flops $clock] $core]
  set total [llength $ordered]
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    lappend chains [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length
  }
}
if {[llength $chains] != 16} {
  utl::error FLW 943 "[llength $chains] scan chains planned, 16 expected."
}

# The first stage of a synchronizer may feed its second stage alone, and a
# scan output port would count as a second load, so no chain ends on one.
# Such a flop changes place with the nearest one before it that is no first
# stage.
proc first_stage {inst} {
  regexp {[./]first_stage\$} [$inst getName]
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops_in_chain [lindex $chains $chain]
  set last [expr {[llength $flops_in_chain] - 1}]
  if {![first_stage [lindex $flops_in_chain $last]]} continue
  for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
    if {![first_stage [lindex $flops_in_chain $other]]} break
  }
  if {$other < 0} {
    utl::error FLW 944 "Scan chain $chain holds synchronizer first stages alone."
  }
  set moved [lindex $flops_in_chain $other]
  lset flops_in_chain $other [lindex $flops_in_chain $last]
  lset flops_in_chain $last $moved
  lset chains $chain $flops_in_chain
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $pin connect $net
  }
  return $net
}

# Links: scan_in, the flops in order, then a buffer onto scan_out. The
# buffer replaces the RTL's tie cell on the output and keeps the port's load
# off the last flop's functional net.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 945 "Scan ports of chain $chain not found."
  }
  set net [$scan_in getNet]
  foreach inst [lindex $chains $chain] {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $net
    set net [output_net $inst]
  }

  set out_net [$scan_out getNet]
  set drivers [lmap pin [$out_net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
  foreach pin $drivers {
    set tie [$pin getInst]
    $pin disconnect
    set driving 0
    foreach other [$tie getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr driving
      }
    }
    if {!$driving} {
      odb::dbInst_destroy $tie
    }
  }
  set last [lindex $chains $chain end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  utl::info FLW 946 [format "Scan chain %d: %s, %d flops, from %s to %s." $chain \
    [dict get $seen $last] [llength [lindex $chains $chain]] \
    [[lindex $chains $chain 0] getName] [$last getName]]
}
