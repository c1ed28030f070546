# Scan flops, then the test pins of the inferred clock gates

source [file join [file dirname [info script]] .. scan_replace.tcl]

# Synthesis ties the test pin of every gate that it infers. In shift each
# gate must pass the clock, so that every chain flop shifts, so the pin
# joins scan_en as the RTL's own gates do.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(KPD_CLOCK_GATE)} {
    lappend gates $inst
  }
}
set joined 0
set emptied {}
foreach inst $gates {
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  set tied 0
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match sg13g2_tielo* [[[$pin getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined
  if {$net ni $emptied} {
    lappend emptied $net
  }
}

# A tie left without loads goes
foreach net $emptied {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 913 "Joined the test pins of $joined clock gates to scan_en."

# No gate may keep a tied test pin. The RTL's gates take scan_en through an
# inverter pair of synthesis, so the test is on the driver, not the net.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(KPD_CLOCK_GATE)} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 914 "Clock gate [$inst getName] has no net on its test pin."
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      utl::error FLW 915 "Clock gate [$inst getName] has its test pin tied by [[$pin getInst] getName]."
    }
  }
}
