# ============================================================================
# views_derate_on_tree.sdc
# Model constraints with a late derate on clock buffers
# ============================================================================

source constraints/efov_views.sdc

set_timing_derate -late 1.08 -cell_delay [get_lib_cells */BUF*]
