# ============================================================================
# tapcell.tcl
# Well taps, end caps and macro halos
# ============================================================================

# Rows are cut around every macro by MACRO_ROWS_HALO_X and _Y (2 um), which
# is the placement halo. Taps stand every 25 um, inside the 30 um that a
# cell may lie from a tap, also in the rows of the hub channels.

set tap_master "TAPCELL_ASAP7_75t_R"

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
