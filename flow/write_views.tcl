# Parasitics and timing model of the routed kpd block at one corner
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Via resistance from the technology LEF
# The flow's RC settings overwrite the cut layers' resistance in the database
# with a tenth of the kit's value, so we set the LEF's back before extraction.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set vias 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    if {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"} {
      $layer setResistance $ohms
      incr vias
    }
  }
}
close $lef
if {$vias == 0} {
  utl::error FLW 963 "No cut layer resistance in $::env(TECH_LEF)."
}

# Extraction
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set raw $::env(SPEF_FILE).raw
write_spef $raw

# Corner's capacitance
# The rules give nominal RC. Like the sign-off, we scale every capacitance of
# the corner by its factor in the SPEF's unit line and keep the resistance.
set in [open $raw]
set out [open $::env(SPEF_FILE) w]
set scaled 0
while {[gets $in line] >= 0} {
  if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
    puts $out "*C_UNIT $::env(VIEW_RC_SCALE) PF"
    set scaled 1
    break
  }
  puts $out $line
  if {[string match {\*NAME_MAP*} $line]} break
}
if {!$scaled} {
  utl::error FLW 964 "No capacitance unit of 1 PF in the header of $raw."
}
fcopy $in $out
close $in
close $out
file delete $raw

read_spef $::env(SPEF_FILE)

# Constraints as closed, behind the built tree, without the input drivers
set ::clock_tree_built 1
source $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name kpd_$corner -cell_name kpd $::env(LIBERTY_FILE)
