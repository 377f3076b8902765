# ============================================================================
# eco_metal_tight_func.sdc
# Functional constraints that no layout can meet
# ============================================================================

source constraints/efov_func.sdc

# Hold and electrical limits far beyond the layout
set_clock_uncertainty -hold 500 [get_clocks {clk rclk}]
set_max_transition 1 [current_design]
set_max_capacitance 0.01 [current_design]
