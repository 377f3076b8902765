# ============================================================================
# save_floorplan.tcl
# Floorplan DEF after the power grid
# ============================================================================

write_def $::env(RESULTS_DIR)/2_floorplan.def
