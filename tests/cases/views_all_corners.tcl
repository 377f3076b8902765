# ============================================================================
# views_all_corners.tcl
# Fast timing model written with both corners loaded
# ============================================================================

# The view check must refuse this model. Written from a session that holds
# the slow corner too, the fast view takes each clock's minimum period
# from the slow corner.
define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner ff -library_name efov_ff -cell_name efov $::env(LIB)
