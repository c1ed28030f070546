# Synthesis of the kpd block with clock gates inferred from register enables (gatesyn)

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries: slow-corner cells first, since the first one sets the units
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Wire estimate from the technology
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}

# Sources
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# Registers stay as written, with their own polarity, so that the
# register-level checks and the scan swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Clock gates on the enables of the listed registers, the gate with a test
# pin. The RTL's own gates are left as written, and so are their registers.
set gating [list -cells $::env(SYNTH_CLOCK_GATE) -not_behind_gates]
if {$::env(SYNTH_CLOCK_GATE_MIN_BITS) ne ""} {
  lappend gating -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)
}
if {$::env(SYNTH_CLOCK_GATE_MAX_BITS) ne ""} {
  lappend gating -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)
}
if {$::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
  lappend gating -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
}
set_clock_gating {*}$gating {*}$::env(SYNTH_CLOCK_GATE_REGISTERS)

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/$top.results.txt
report_cell_usage -flat > $out_dir/$top.cells.txt
report_design_area >> $out_dir/$top.cells.txt
report_memories > $out_dir/$top.memories.txt
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
write_hints $out_dir/hints

# Logic cells leave out buffers and tie cells, which layout rebuilds
set logic_cells 0
set all_cells 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr all_cells
  set cell_area [expr {$cell_area + $area}]
  if {![get_property $cell is_buffer] && ![string match sg13g2_tie* [get_property $cell ref_name]]} {
    incr logic_cells
  }
}
set count [open $out_dir/$top.count.txt w]
puts $count "logic_cells $logic_cells"
puts $count "all_cells $all_cells"
puts $count [format "cell_area_um2 %.0f" $cell_area]
puts $count [format "macro_area_um2 %.0f" $macro_area]
close $count
