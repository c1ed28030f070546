# Slack on the global routes, both corners

set report [open $::env(REPORTS_DIR)/5_kpd_global_route.txt w]
foreach corner {slow fast} {
  puts $report [format "setup_wns_%s %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $report [format "setup_tns_%s %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $report [format "hold_wns_%s %.3f" $corner [sta::worst_slack -min -scene $corner]]
}
close $report
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/5_kpd_global_route_paths.txt
