# After the first detailed placement, ahead of the clock tree: the spare
# clusters in the free sites, each flop beside a register of the root clock

# Plan on the legal placement. The flops go to the free site nearest to a
# register that the root clock drives directly, so that the tree puts each on
# a leaf of registers: left in its cluster, a flop often got a leaf of its own
# and arrived up to 60 ps outside the range of the registers around it.
set block [ord::get_db_block]
set reports $::env(KPD_SPARES_REPORTS)
file mkdir $reports
set layout $reports/spares_detail_place.def
write_def $layout
set clock_net [$block findNet clk]
set registers [open $reports/root_registers.txt w]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm Q] ne "NULL"} {
    puts $registers [join [$inst getLocation]]
  }
}
close $registers
exec {*}$::env(KPD_SPARES_PLANNER) --def $layout --out $reports/plan.tsv > $reports/plan.log 2>@1
exec {*}$::env(KPD_SPARES_PLANNER) --move-flops --def $layout --plan $reports/plan.tsv \
  --registers $reports/root_registers.txt >> $reports/plan.log 2>@1
file delete $layout

set plan [open $reports/plan.tsv]
set spares {}
set clusters {}
while {[gets $plan line] >= 0} {
  if {![regexp {^(spare_c\d+_\S+)\t(\S+)\t(-?\d+)\t(-?\d+)\t(\S+)\t(\d+)\t} $line -> name cell x y orient cluster]} {
    continue
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 961 "Spare cell $cell of $name not in the library."
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spares $inst
  dict lappend clusters $cluster $inst
}
close $plan
if {[llength $spares] == 0} {
  utl::error FLW 962 "No spare planned in $reports/plan.tsv."
}

# Inputs on the cluster's own ties, eight at a time. The flop's clock pin
# joins the root clock instead, so that the tree takes it as a sink.
set tie_cell $::env(SPARES_TIE_CELL)
set tie_fanout $::env(SPARES_TIE_FANOUT)
set flops 0
dict for {cluster members} $clusters {
  set pins {}
  set ties {}
  foreach inst $members {
    set master [$inst getMaster]
    if {[$master getName] eq $tie_cell} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
        incr flops
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $ties] * $tie_fanout < [llength $pins]} {
    utl::error FLW 963 "Cluster $cluster has [llength $pins] inputs for [llength $ties] ties."
  }
  foreach name [lsort -dictionary [lmap tie $ties { $tie getName }]] {
    set tie [$block findInst $name]
    set net [odb::dbNet_create $block [string map {_tie _low} $name]]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $pins 0 [expr {$tie_fanout - 1}]] {
      $iterm connect $net
    }
    set pins [lrange $pins $tie_fanout end]
  }
}
global_connect

# Gates and ties stay as placed by the repairs. The flops stay free, since
# the tree builder stops on a register that it may not touch.
set kept {}
foreach inst $spares {
  if {[$inst findITerm CLK] eq "NULL"} {
    lappend kept [$inst getName]
  }
}
set_dont_touch $kept
utl::info FLW 964 "Placed [llength $spares] spare cells in [dict size $clusters] clusters, $flops flops on clk."
check_placement -verbose
