# ============================================================================
# views_clock_arcs.tcl
# Clock insertion delay of the routed block
# ============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The derates of the constraints stay in, as in the other arcs' check. A
# second session leaves them out, to tell how far they explain a
# difference.
if {$::env(DERATES) eq "off"} {
  unset_timing_derate
}

set corner $::env(CORNER)
set output [open $::env(OUT) w]

# ----------------------------------------------------------------------------
# Earliest and latest arrival at the register and macro clock pins
# ----------------------------------------------------------------------------

# Each line gives the corner, the clock, the arc, the edge at the clock
# pins, the transition at the block's clock port, the value and the pins
# with the earliest or latest arrival.
foreach clock [list clk rclk] {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  if {[llength $pins] == 0} {
    error "no register clock pin of $clock"
  }

  # The clock object gives its edges in seconds, and the property its
  # period in the reports' unit.
  set object   [get_clocks $clock]
  set waveform [$object waveform]
  if {[llength $waveform] != 2} {
    error "$clock has the waveform '$waveform'"
  }
  set scale [expr {[get_property $object period] / [$object period]}]
  set edge_time(rise) [expr {[lindex $waveform 0] * $scale}]
  set edge_time(fall) [expr {[lindex $waveform 1] * $scale}]

  foreach slew $::env(CLOCK_SLEWS) {
    set_input_transition $slew [get_ports $clock]
    foreach edge {rise fall} {
      set earliest ""
      set latest   ""
      foreach pin $pins {
        set early [expr {[get_property $pin arrival_min_$edge] - $edge_time($edge)}]
        set late  [expr {[get_property $pin arrival_max_$edge] - $edge_time($edge)}]
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
          set first    [get_full_name $pin]
        }
        if {$latest eq "" || $late > $latest} {
          set latest $late
          set last   [get_full_name $pin]
        }
      }
      puts $output [format "%s %s min_clock_tree_path %s %g %.3f %s" $corner $clock $edge \
        $slew $earliest $first]
      puts $output [format "%s %s max_clock_tree_path %s %g %.3f %s" $corner $clock $edge \
        $slew $latest $last]
    }
  }
  set_input_transition 0 [get_ports $clock]
  puts "views clock arcs: $clock [llength $pins] clock pins"
}

close $output
puts "views clock arcs complete"
