# Extracted timing and router counts shared by the 1.1 stage and the
# metal-only change

# Extracted timing at both corners, each SPEF with its corner's capacitance
# spread in the unit line as the sign-off has it. Extraction needs the LEF's
# via resistance, which the platform's RC script overwrites.
proc extracted_timing {label platform scales} {
  set lef [open $platform/lef/sg13g2_tech.lef]
  set layer NULL
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$::tech findLayer $name]
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        $layer setResistance $ohms
      }
    }
  }
  close $lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set raw $::reports/$label.spef
  write_spef $raw
  foreach {corner scale} $scales {
    set in [open $raw]
    set out [open $::reports/$label.$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        puts $out "*C_UNIT $scale PF"
        break
      }
      puts $out $line
    }
    if {[eof $in]} {
      error "No capacitance unit of 1 PF in $raw."
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner $::reports/$label.$corner.spef
    file delete $::reports/$label.$corner.spef
  }
  file delete $raw
  source $platform/setRC.tcl

  foreach corner $::corners {
    figure ${label}_setup_wns_$corner [format %.3f [sta::worst_slack -max -scene $corner]]
    figure ${label}_hold_wns_$corner [format %.3f [sta::worst_slack -min -scene $corner]]
  }
  figure ${label}_setup_failing_ends [sta::endpoint_violation_count max]
  figure ${label}_hold_failing_ends [sta::endpoint_violation_count min]
  figure ${label}_slew [sta::max_slew_violation_count]
  figure ${label}_capacitance [sta::max_capacitance_violation_count]
  figure ${label}_fanout [sta::max_fanout_violation_count]
  report_checks -path_delay max -scene slow -group_path_count 3 -digits 3 > $::reports/$label.timing.txt
  report_checks -path_delay min -scene fast -group_path_count 3 -digits 3 >> $::reports/$label.timing.txt
}

proc count_violations {file} {
  if {![file exists $file]} {
    error "No violation report $file."
  }
  set count 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}
