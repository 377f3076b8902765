# ============================================================================
# pins.tcl
# Top-level pin placement by interface
# ============================================================================

# Streams, clk and scan leave on the south edge on M5, the register port
# and its clock and reset on the west edge on M4. Every pin sits on a
# routing track of its layer.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# Ports of one interface, control bits first and buses in index order
proc interface_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc snap_to_track {value offset pitch} {
  expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# clk sits at the middle of the edge. The frame stream lies west of it,
# under the west bank group and the frame writer, and the tile streams and
# descriptors run from the tile buffers in the centre towards the east.

set south_pitch 0.384
set group_gap   4.0

set south_groups [list \
  [interface_ports {frm_tvalid frm_tready frm_tuser frm_tlast frm_tdata*}] \
  [interface_ports {tli_tvalid tli_tready tli_tlast tli_tdata*}] \
  [interface_ports {rst_n}] \
  [interface_ports {clk}] \
  [interface_ports {tlo_tvalid tlo_tready tlo_tlast tlo_tdata*}] \
  [interface_ports {dsc_tvalid dsc_tready dsc_tdata*}] \
  [interface_ports {scan_en scan_in* scan_out*}]]

set west_of_clk 0.0
foreach group [lrange $south_groups 0 2] {
  set west_of_clk [expr {$west_of_clk + [llength $group] * $south_pitch + $group_gap}]
}
set x [expr {$die_width / 2 - $west_of_clk}]

foreach group $south_groups {
  foreach name $group {
    set x_track [snap_to_track $x 0.012 0.048]
    place_pin -pin_name $name -layer M5 -location [list $x_track 0] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
  }
  set x [expr {$x + $group_gap}]
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# The register port sits low on the west edge, under the bank column and
# beside the register bridge in the south-west corner.

set west_pitch 0.192
set west_names [interface_ports {rclk rrst_n reg_req reg_wr reg_ack irq_* reg_addr* reg_wdata* reg_rdata*}]

set y 4.0
foreach name $west_names {
  set y_track [snap_to_track $y 0.012 0.048]
  place_pin -pin_name $name -layer M4 -location [list 0 $y_track] -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "Pin [$bterm getName] has no place in pins.tcl."
  }
}
