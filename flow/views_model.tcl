# ============================================================================
# views_model.tcl
# Liberty timing model of the block at one corner
# ============================================================================

# Only this corner's libraries are read. Written from a session that also
# held the slow corner, the fast model took each clock's minimum period
# from it, and a slow clock-to-output in the fast view would hide hold
# misses at the top.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name efov_$::env(CORNER) -cell_name efov $::env(LIB)
