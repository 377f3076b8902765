# ============================================================================
# efov_func.sdc
# Functional mode constraints for sign-off
# ============================================================================

set mode        func
set clk_period  727
set rclk_period 5000

# Scan held off
# scan_en is tied low in functional operation, which leaves only the D
# input of every scan flop and the functional arc of every clock gate.
set_case_analysis 0 [get_ports scan_en]

source constraints/efov_common.tcl
