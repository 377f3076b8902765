# ============================================================================
# views_read.tcl
# Hand-off netlist, SPEF and SDC timed as delivered
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set views    $::env(VIEWS)

# ----------------------------------------------------------------------------
# Libraries and views
# ----------------------------------------------------------------------------

foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $views/efov.v
link_design efov
read_spef $views/efov.spef
read_sdc $views/efov_$mode.sdc

# ----------------------------------------------------------------------------
# Block figures
# ----------------------------------------------------------------------------

puts "corner $corner, mode $mode"
puts [format "setup worst slack %.2f ps, total %.2f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "hold worst slack %.2f ps" [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Sample ports
# ----------------------------------------------------------------------------

# The port delays count from the clock arrival at a reference register, as
# the SDC gives it. With the derates and the uncertainty removed, since the
# block's Liberty model carries neither, the setup that an input leaves at
# the block's clock pin is the period less the port delay, the reference
# arrival and the slack. The clock to output at the pin is the period less
# the port delay and the slack, plus the reference arrival. Both use the
# budgets of the func mode and are printed in that mode only.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set sdc_text [read [open $views/efov_$mode.sdc]]
regexp {set_input_delay [0-9.]+ -clock \[get_clocks \{clk\}\] -max -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text -> reference
set reference_arrival [get_property [get_pins $reference] arrival_max_rise]
puts [format "reference %s, arrival %.2f ps" $reference $reference_arrival]

proc port_figure {direction port} {
  if {$direction eq "input"} {
    set path [find_timing_paths -from [get_ports $port] -path_delay max]
  } else {
    set path [find_timing_paths -to [get_ports $port] -path_delay max]
  }
  set slack [get_property $path slack]
  set clock [get_name [get_property $path endpoint_clock]]
  if {$clock eq "clk" && $::mode eq "func"} {
    set budget [expr {727.0 - ($port in {dsc_tready dsc_tdata[0] dsc_tvalid} ? 280.0 : 310.0) - $slack}]
    if {$direction eq "input"} {
      set figure [expr {$budget - $::reference_arrival}]
    } else {
      set figure [expr {$budget + $::reference_arrival}]
    }
    puts [format "%-6s %-14s slack %8.2f ps, setup or clock to output at the pin %7.2f ps" $direction $port $slack $figure]
  } else {
    puts [format "%-6s %-14s slack %8.2f ps (%s)" $direction $port $slack $clock]
  }
}
foreach port {frm_tdata[0] frm_tvalid tli_tdata[64] tlo_tready dsc_tready reg_wdata[0] reg_req} {
  port_figure input $port
}
foreach port {frm_tready tli_tready tlo_tdata[0] tlo_tvalid dsc_tdata[0] dsc_tvalid reg_rdata[0] reg_ack irq_frame_done} {
  port_figure output $port
}
