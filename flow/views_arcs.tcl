# ============================================================================
# views_arcs.tcl
# Port timing of the routed block at table index points
# ============================================================================

# Times sample ports of the routed netlist and SPEF under the constraints
# of the timing models, at transitions and loads that are index points of
# the models' tables, so that the tables can be compared without
# interpolation. Each line gives a port, the kind of arc, the edge of the
# port, the clock transition, the data transition or load, and the value.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design efov
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set corner       $::env(CORNER)
set clock_slews  $::env(CLOCK_SLEWS)
set data_slews   $::env(DATA_SLEWS)
set loads        $::env(LOADS)
set output       [open $::env(OUT) w]

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------

# The models count from the clock edge at the block's clock pin to the data
# at the port, so every port delay is zero, and each clock's uncertainty is
# left to the chip.
set_clock_uncertainty 0 [all_clocks]
foreach {clock ports} [list clk $::env(CLK_INPUTS) rclk $::env(RCLK_INPUTS)] {
  foreach port $ports {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
}
foreach {clock ports} [list clk $::env(CLK_OUTPUTS) rclk $::env(RCLK_OUTPUTS)] {
  foreach port $ports {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

proc clock_of {port} {
  return [expr {$port in $::env(RCLK_INPUTS) || $port in $::env(RCLK_OUTPUTS) ? "rclk" : "clk"}]
}

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

set period(clk)  [get_property [get_clocks clk] period]
set period(rclk) [get_property [get_clocks rclk] period]

foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports {clk rclk}]
  foreach port [concat $::env(CLK_OUTPUTS) $::env(RCLK_OUTPUTS)] {
    foreach load $loads {
      set_load $load [get_ports $port]
      foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
        if {$path eq ""} {
          error "no path to $port ($edge)"
        }
        set value [expr {$period([clock_of $port]) - [get_property $path slack]}]
        puts $output [format "%s %s clock_to_output_late %s %g %g %.3f" $corner $port $edge \
          $clock_slew $load $value]
        set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay min]
        if {$path eq ""} {
          error "no early path to $port ($edge)"
        }
        puts $output [format "%s %s clock_to_output_early %s %g %g %.3f" $corner $port $edge \
          $clock_slew $load [get_property $path slack]]
      }
    }
    set_load 0 [get_ports $port]
  }

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

  foreach port [concat $::env(CLK_INPUTS) $::env(RCLK_INPUTS)] {
    foreach data_slew $data_slews {
      set_input_transition $data_slew [get_ports $port]
      foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay max]
        if {$path eq ""} {
          error "no setup path from $port ($edge)"
        }
        set value [expr {$period([clock_of $port]) - [get_property $path slack]}]
        puts $output [format "%s %s setup %s %g %g %.3f" $corner $port $edge \
          $clock_slew $data_slew $value]
        set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay min]
        if {$path eq ""} {
          error "no hold path from $port ($edge)"
        }
        set value [expr {-[get_property $path slack]}]
        puts $output [format "%s %s hold %s %g %g %.3f" $corner $port $edge \
          $clock_slew $data_slew $value]
      }
    }
    set_input_transition 0 [get_ports $port]
  }
}

close $output
puts "views arcs complete"
