# ============================================================================
# post_cts.tcl
# Port budgets against the built clock tree
# ============================================================================

# The port delays count from the mean clock arrival at the registers,
# which is known only once the tree stands. The constraints are read again
# here, then timing is repaired and the cells legalized.

set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(EFOV_FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
