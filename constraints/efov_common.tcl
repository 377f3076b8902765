# ============================================================================
# efov_common.tcl
# Clocks, ports, crossings and derates of every mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name rclk -period $rclk_period [get_ports rclk]

set_clock_uncertainty -setup 20  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold  8   [get_clocks rclk]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views leave the ports bare (port_drivers 0), because the
# timing model would otherwise count this driver into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 5 [all_outputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set stream_budget     [expr {0.4 * $clk_period}]
  set descriptor_budget [expr {0.4 * $clk_period}]
  set register_budget   [expr {0.4 * $rclk_period}]
} else {
  set stream_budget     310
  set descriptor_budget 280
  set register_budget   2500
}

# Scan ports take 40% of the period of the clock that times them. In
# functional mode that is the functional clock, because the scan_in to SI
# and last flop to scan_out paths stay timed there with scan_en low.
set scan_clk_budget  [expr {0.4 * $clk_period}]
set scan_rclk_budget [expr {0.4 * $rclk_period}]
if {![info exists scan_enable_budget]} {
  set scan_enable_budget $scan_clk_budget
}

set outside      [at_mean_arrival clk]
set outside_rclk [at_mean_arrival rclk]

# ----------------------------------------------------------------------------
# Frame and tile streams (clk)
# ----------------------------------------------------------------------------

set stream_inputs [get_ports {frm_tvalid frm_tuser frm_tlast frm_tdata[*]
                              tli_tvalid tli_tlast tli_tdata[*] tlo_tready}]
set stream_outputs [get_ports {frm_tready tli_tready
                               tlo_tvalid tlo_tlast tlo_tdata[*]}]

set_input_delay  {*}$outside -max $stream_budget $stream_inputs
set_input_delay  {*}$outside -min 0              $stream_inputs
set_output_delay {*}$outside -max $stream_budget $stream_outputs
set_output_delay {*}$outside -min 0              $stream_outputs

# ----------------------------------------------------------------------------
# Tile descriptors (clk)
# ----------------------------------------------------------------------------

set descriptor_inputs  [get_ports dsc_tready]
set descriptor_outputs [get_ports {dsc_tvalid dsc_tdata[*]}]

set_input_delay  {*}$outside -max $descriptor_budget $descriptor_inputs
set_input_delay  {*}$outside -min 0                  $descriptor_inputs
set_output_delay {*}$outside -max $descriptor_budget $descriptor_outputs
set_output_delay {*}$outside -min 0                  $descriptor_outputs

# ----------------------------------------------------------------------------
# Register port and interrupt (rclk)
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] irq_frame_done}]

set_input_delay  {*}$outside_rclk -max $register_budget $register_inputs
set_input_delay  {*}$outside_rclk -min 0                $register_inputs
set_output_delay {*}$outside_rclk -max $register_budget $register_outputs
set_output_delay {*}$outside_rclk -min 0                $register_outputs

# ----------------------------------------------------------------------------
# Scan (chain 0 on rclk, chains 1 to 23 on clk)
# ----------------------------------------------------------------------------

set scan_clk_inputs  [get_ports {scan_in[*]}]
set scan_clk_outputs [get_ports {scan_out[*]}]
set scan_clk_inputs  [lsearch -all -inline -not -exact $scan_clk_inputs  [get_ports {scan_in[0]}]]
set scan_clk_outputs [lsearch -all -inline -not -exact $scan_clk_outputs [get_ports {scan_out[0]}]]

# scan_en is timed on clk alone. Its paths to the rclk chain fall under the
# crossing bound below, which a second input delay on rclk would break.
set_input_delay  {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay  {*}$outside -min 0                   [get_ports scan_en]

set_input_delay  {*}$outside -max $scan_clk_budget $scan_clk_inputs
set_input_delay  {*}$outside -min 0                $scan_clk_inputs
set_output_delay {*}$outside -max $scan_clk_budget $scan_clk_outputs
set_output_delay {*}$outside -min 0                $scan_clk_outputs

set_input_delay  {*}$outside_rclk -max $scan_rclk_budget [get_ports {scan_in[0]}]
set_input_delay  {*}$outside_rclk -min 0                 [get_ports {scan_in[0]}]
set_output_delay {*}$outside_rclk -max $scan_rclk_budget [get_ports {scan_out[0]}]
set_output_delay {*}$outside_rclk -min 0                 [get_ports {scan_out[0]}]

# ----------------------------------------------------------------------------
# Crossings between clk and rclk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing enters a two-flop
# synchronizer or carries bridge data that the handshake holds stable, so
# each direction is bounded to one clk period to limit the skew between
# bits, and its hold check, which has no meaning here, is removed.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks rclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and rrst_n may change at any time and enter only their own
# synchronizers, so they get a delay bound in place of a port budget and no
# hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
set_false_path -hold -from [get_ports {rst_n rrst_n}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of
# the cells to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
