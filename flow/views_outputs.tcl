# ============================================================================
# views_outputs.tcl
# Derated clock-to-output times at the model's index points
# ============================================================================

# The model writer leaves the timing derates out of the clock-to-output
# arcs, although it keeps them in the setup and hold checks. This session
# times every output of the routed block at the index points of its table
# in the written model, with the derates of the model's constraints, and
# views_liberty.py puts these times into the model.
#
# Each line of the request file gives a port, its clock, its own
# capacitance, the clock transitions and the total loads of its table.
# Each line written gives a port, a clock transition, a total load and the
# early and late times of a rising and a falling output.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Request
# ----------------------------------------------------------------------------

set requests {}
set channel [open $::env(REQUEST)]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 5} {
    error "request line not understood: $line"
  }
  lappend requests $line
}
close $channel
if {[llength $requests] == 0} {
  error "empty request $::env(REQUEST)"
}

# The times count from the clock edge at the clock pin, so the output
# delays are zero and the uncertainty is left to the chip.
set_clock_uncertainty 0 [all_clocks]
set slew_values {}
set most_loads 0
foreach request $requests {
  lassign $request port clock capacitance slews loads
  set_output_delay 0 -clock $clock [get_ports $port]
  lappend slew_values {*}$slews
  set most_loads [expr {max($most_loads, [llength $loads])}]
}

# Ports of one clock can have tables on different transitions, and the
# clock port holds one transition at a time. Each transition is therefore
# set on its own, and only the ports whose table has it are timed.
set output [open $::env(OUT) w]
foreach slew [lsort -real -unique $slew_values] {
  set timed {}
  foreach request $requests {
    lassign $request port clock capacitance slews loads
    if {[lsearch -real -exact $slews $slew] >= 0} {
      set_input_transition $slew [get_ports $clock]
      lappend timed $request
    }
  }
  for {set load_index 0} {$load_index < $most_loads} {incr load_index} {
    foreach request $timed {
      lassign $request port clock capacitance slews loads
      if {$load_index < [llength $loads]} {
        set_load [expr {max(0.0, [lindex $loads $load_index] - $capacitance)}] [get_ports $port]
      }
    }
    foreach request $timed {
      lassign $request port clock capacitance slews loads
      if {$load_index >= [llength $loads]} {
        continue
      }
      set times {}
      foreach edge {rise fall} {
        foreach delay {min max} {
          set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
          if {$path eq ""} {
            error "no $delay path to $port ($edge)"
          }
          if {$delay eq "min"} {
            lappend times [get_property $path slack]
          } else {
            set period [get_property [get_clocks $clock] period]
            lappend times [expr {$period - [get_property $path slack]}]
          }
        }
      }
      puts $output [format "%s %g %g %.3f %.3f %.3f %.3f" $port $slew \
        [lindex $loads $load_index] {*}$times]
    }
  }
}
close $output
puts "views outputs complete"
