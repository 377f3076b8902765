# ============================================================================
# save_floorplan.tcl
# Spare cells and floorplan DEF after the power grid
# ============================================================================

source flow/spares.tcl

write_def $::env(RESULTS_DIR)/2_floorplan.def
