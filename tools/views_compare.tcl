# ============================================================================
# views_compare.tcl
# Setup and hold of the routed block under one set of session settings
# ============================================================================

# Run by make views-compare, once for each row of its table (flow/views.mk). Each session
# changes one setting against the flow's final check, so that a difference
# in slack between that check and the views can be traced to its cause.
#
#   SOURCE   odb (the routed database) or netlist (the hand-off netlist)
#   SDC      the constraints read
#   CORNERS  SS alone, or "SS FF" loaded together as the flow's check does
#   CLOCK    driver (the specification's driver on every input) or ideal
#            (no driver on clk and rclk, drivers on the other inputs)
#   JOINT    1 (the timer's default) times the inputs of a gate that carry
#            one signal as switching together, 0 one by one
#   PAIR     start and end register of a path to report in full

set platform $::env(PLATFORM_DIR)
set corners  $::env(CORNERS)

proc read_corner_libraries {tag corner} {
  foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set file [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib*]
      if {$corner eq ""} {
        read_liberty $file
      } else {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach macro {fakeram7_256x256 fakeram_256x64} {
    if {$corner eq ""} {
      read_liberty $::platform/lib/NLDM/$macro.lib
    } else {
      read_liberty -corner $corner $::platform/lib/NLDM/$macro.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

if {[llength $corners] == 1} {
  read_corner_libraries $corners ""
} else {
  define_corners {*}[lmap tag $corners {string tolower $tag}]
  foreach tag $corners {
    read_corner_libraries $tag [string tolower $tag]
  }
}

switch $::env(SOURCE) {
  odb {
    read_db $::env(ODB)
  }
  netlist {
    read_verilog $::env(NETLIST)
    link_design efov
  }
  default {
    error "SOURCE is odb or netlist, not $::env(SOURCE)"
  }
}

if {[llength $corners] == 1} {
  read_spef $::env(SPEF)
} else {
  foreach tag $corners {
    read_spef -corner [string tolower $tag] $::env(SPEF)
  }
}

set ::clock_tree_built 1
switch $::env(CLOCK) {
  driver {
    read_sdc $::env(SDC)
  }
  ideal {
    # The constraints are read without port drivers, and the
    # specification's driver is then put on every input but the clocks.
    set port_drivers 0
    read_sdc $::env(SDC)
    set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
    set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports rclk]]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
    set_load 5 [all_outputs]
  }
  default {
    error "CLOCK is driver or ideal, not $::env(CLOCK)"
  }
}
set_propagated_clock [all_clocks]
set_joint_inputs $::env(JOINT)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set slow [expr {[llength $corners] == 1 ? "" : "-corner ss"}]
set fast [expr {[llength $corners] == 1 ? "" : "-corner [string tolower [lindex $corners end]]"}]

proc worst {options delay} {
  set worst ""
  foreach path [find_timing_paths {*}$options -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    error "no $delay path"
  }
  return [list $worst $endpoint]
}

lassign [worst $slow max] setup setup_end
lassign [worst $fast min] hold hold_end
puts [format "compare setup %.2f ps at %s" $setup $setup_end]
puts [format "compare hold %.2f ps at %s" $hold $hold_end]

lassign $::env(PAIR) from to
set path [find_timing_paths {*}$slow -from [get_pins $from] -to [get_pins $to] -path_delay max]
if {$path eq ""} {
  error "no path from $from to $to"
}
puts [format "compare path %.2f ps" [get_property $path slack]]
report_checks {*}$slow -from [get_pins $from] -to [get_pins $to] -path_delay max \
  -format full_clock_expanded -fields {slew cap input_pin} -digits 2
puts "compare complete"
