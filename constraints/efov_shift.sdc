# ============================================================================
# efov_shift.sdc
# Scan shift mode constraints for sign-off
# ============================================================================

set mode        shift
set clk_period  10000
set rclk_period 10000

# Scan held on
# scan_en is tied high while the chains shift, which selects the SI input
# of every scan flop and keeps every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source constraints/efov_common.tcl
