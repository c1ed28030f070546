# Planned early clock of the SRAMs

# The clock tree will clock every macro about 0.8 ns ahead of the registers,
# which covers the macros' input hold. Until the tree exists the placement
# stages see that branch as an ideal latency on the macro clock pins, so
# that read paths are judged against the budget that the tree will give.
set macro_clock_advance 0.8
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {[llength $macro_clock_pins]} {
  set_clock_latency [expr {-$macro_clock_advance}] $macro_clock_pins
}
