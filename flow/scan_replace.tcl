# Every flip-flop becomes a muxed-D scan flop

# The kit's scan_replace crashes once the power grid exists, and the
# stitching by location needs a placement, so we swap the cells here, right
# after the floorplan, and leave each scan input on its own flop's output.
# The chains replace those loops after the first global placement.

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [$block findNet scan_en]
if {$scan_master eq "NULL" || $scan_enable eq "NULL"} {
  utl::error FLW 911 "Scan flop master or scan_en net not found."
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} [$master getName]]} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set hold_net [expr {[dict exists $connections Q] ? [dict get $connections Q] : [dict get $connections Q_N]}]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $hold_net
  incr swapped
}
utl::info FLW 912 "Swapped $swapped flip-flops for sg13g2_sdfrbp_1."
