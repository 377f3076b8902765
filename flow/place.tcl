# ============================================================================
# place.tcl
# Setup repair between resizing and legalization
# ============================================================================

# The stock placement stage only repairs slew, load and fanout. Setup is
# repaired here as well, at the corners of the flow with the derates and
# uncertainty of the constraints, so that the placed design is judged on
# timing before the clock tree is built.

# The stock step sets no dont_use list of its own here
set_dont_use $::env(DONT_USE_CELLS)

# Port nets
# Setup repair at global route removed the buffer of frm_tvalid and left the
# port on two gates, which the sign-off port rule refuses. Each port net
# other than the clocks' and supplies' is held, so every port keeps its buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk rclk} || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  $net setDoNotTouch 1
}

estimate_parasitics -placement
repair_timing_helper -setup
