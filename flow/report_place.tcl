# ============================================================================
# report_place.tcl
# Placed DEF and slow-corner timing report
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def

set report $::env(REPORTS_DIR)/3_place_timing.rpt

proc note {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

estimate_parasitics -placement

report_tns                                                            > $report
report_worst_slack -max                                              >> $report
report_worst_slack -min                                              >> $report
foreach corner {slow fast} {
  note $report "Corner $corner"
  report_checks -corner $corner -path_delay max -format end -group_path_count 3 >> $report
  report_checks -corner $corner -path_delay min -format end -group_path_count 3 >> $report
}
report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 5 \
  -fields {fanout cap slew} -digits 1                                >> $report
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1   >> $report
