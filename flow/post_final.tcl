# ============================================================================
# post_final.tcl
# Final slack at each corner with extracted parasitics
# ============================================================================

# The extracted parasitics are read for each corner by name, and the
# slack of both corners is written in one short report.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_corners.rpt
report_worst_slack -max                                          > $report
report_worst_slack -min                                         >> $report
report_tns                                                      >> $report
foreach corner {slow fast} {
  set channel [open $report a]
  puts $channel "Corner $corner"
  close $channel
  report_checks -corner $corner -path_delay max -format end -group_path_count 3 >> $report
  report_checks -corner $corner -path_delay min -format end -group_path_count 3 >> $report
}
report_checks -corner slow -path_delay max -digits 1           >> $report
report_checks -corner fast -path_delay min -digits 1           >> $report
report_clock_latency                                            >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Hold slack of every endpoint at the fast corner, for the margin study
# against the global-route estimate (flow/hold_drift.py)
report_checks -corner fast -path_delay min -format end -endpoint_path_count 1 \
  -group_path_count 200000 > $::env(REPORTS_DIR)/6_final_hold_endpoints.rpt
