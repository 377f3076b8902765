# ============================================================================
# efov_views.sdc
# Functional constraints for the hand-off timing views
# ============================================================================

set mode         func
set clk_period   727
set rclk_period  5000
set port_drivers 0

# Scan held off
set_case_analysis 0 [get_ports scan_en]

source constraints/efov_common.tcl
