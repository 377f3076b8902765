# ============================================================================
# views_abstract.tcl
# Abstract LEF of the routed block
# ============================================================================

read_db $::env(ODB)

# Every layer in use is blocked over the whole outline, as in the
# platform's SRAM abstracts, and the OBS is cut back from the pins after
# writing. The supply pins keep the M8 and M9 straps of the grid, where
# the top connects.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
