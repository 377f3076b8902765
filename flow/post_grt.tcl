# ============================================================================
# post_grt.tcl
# Final global route, overflow check and reports
# ============================================================================

# The repairs after the first global route reroute only the nets they
# touch, in a few passes, which left single tracks of overflow at the
# bank corners. All nets are routed again here, with another net order
# for each seed until one route has no overflow, and any overflow left
# stops the flow before detailed routing.
#
# The overflow is counted from the route's markers in the database, which
# are cleared before each route. The congestion report file is no measure:
# after a route without overflow it still holds the markers of an earlier
# route.
proc clear_overflow_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc overflow_count {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# The stage's own repair ran with scan_en held low (pre_grt.tcl). Setup of
# the scan enable tree and hold of the shift paths are repaired here.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement

set congestion $::env(REPORTS_DIR)/5_grt_congestion.rpt
set seeds {1 2 3 4 5 6}
if {[info exists ::env(EFOV_GRT_SEEDS)]} {
  set seeds $::env(EFOV_GRT_SEEDS)
}

foreach seed $seeds {
  clear_overflow_markers
  set_global_routing_random -seed $seed
  global_route -congestion_iterations 100 -congestion_report_file $congestion
  set overflow [overflow_count]
  puts "Global route overflow with seed $seed: $overflow gcell edges"
  if {$overflow == 0} {
    break
  }
}
if {$overflow > 0} {
  utl::error FLW 950 "Global route left $overflow gcell edges over capacity, see $congestion."
}

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# Hold slack of every endpoint at the fast corner, for the margin study
# against the routed extraction (flow/hold_drift.py)
report_checks -corner fast -path_delay min -format end -endpoint_path_count 1 \
  -group_path_count 200000 > $::env(REPORTS_DIR)/5_grt_hold_endpoints.rpt
write_def $::env(RESULTS_DIR)/5_1_grt.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/5_grt_timing.rpt
report_tns                                                   > $report
report_worst_slack -max                                     >> $report
report_worst_slack -min                                     >> $report
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -format end -group_path_count 5 >> $report
  report_checks -corner $corner -path_delay min -format end -group_path_count 5 >> $report
}
report_checks -corner slow -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $report
report_clock_skew                                           >> $report
report_clock_latency                                        >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
