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

estimate_parasitics -placement
repair_timing_helper -setup
