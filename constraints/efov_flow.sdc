# ============================================================================
# efov_flow.sdc
# Functional clocks for the layout flow
# ============================================================================

set mode        func
set clk_period  727
set rclk_period 5000

# scan_en is left free here, unlike in efov_func.sdc, so that placement and
# clock tree repair also fix hold on the shift paths through the SI inputs.
# It only switches with both clocks at the shift period, where efov_shift.sdc
# times it, so its setup here is held to a zero input delay, which its
# buffer tree meets, in place of the scan budget of the functional clock.
set scan_enable_budget 0

source constraints/efov_common.tcl
