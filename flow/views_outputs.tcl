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

# ----------------------------------------------------------------------------
# Derates of the constraints
# ----------------------------------------------------------------------------

# The writer leaves the derates out of the clock tree arcs too. Each
# set_timing_derate of the constraints is recorded as the timer takes it,
# so that the arcs are scaled by the same factors as the times below.
rename ::set_timing_derate {}
proc ::set_timing_derate {args} {
  set objects {}
  set words {}
  foreach word $args {
    if {[string match -* $word] || [string is double -strict $word]} {
      lappend words $word
    } else {
      set objects $word
    }
  }
  foreach side {early late} {
    foreach kind {cell_delay net_delay cell_check} {
      foreach path {clock data} {
        foreach edge {rise fall} {
          if {"-$side" ni $words} { continue }
          if {("-cell_delay" in $words || "-net_delay" in $words || "-cell_check" in $words)
              && "-$kind" ni $words} { continue }
          if {("-clock" in $words || "-data" in $words) && "-$path" ni $words} { continue }
          if {("-rise" in $words || "-fall" in $words) && "-$edge" ni $words} { continue }
          set value [lindex [lsearch -all -inline -not -glob $words -*] 0]
          if {[llength $objects] == 0} {
            set ::efov_derate($side,$kind,$path,$edge) $value
          } else {
            foreach object $objects {
              lappend ::efov_object_derates [list [sta::object_type $object] \
                [get_name $object] $side $kind $path $edge $value]
            }
          }
        }
      }
    }
  }
  ::sta::set_timing_derate {*}$args
}
set ::efov_object_derates {}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# One factor a side scales a clock tree arc, which holds cell and net
# delays of both edges. A derate of a cell, instance or net on the clock
# tree would make the arc differ from a scaled one, so it stops the model.
set tree_drivers [get_pins -quiet -of_objects [sta::find_all_clk_nets] -filter "direction == output"]
set tree_cells [get_cells -quiet -of_objects $tree_drivers]
if {[llength $tree_cells] == 0} {
  error "no cell drives a clock net"
}
set tree_masters {}
foreach cell $tree_cells {
  dict set tree_masters [get_property $cell ref_name] 1
}
foreach record $::efov_object_derates {
  lassign $record type name side kind path
  if {$kind eq "cell_check" || $path eq "data"} {
    continue
  }
  if {$type ne "LibertyCell" || [dict exists $tree_masters $name]} {
    error "derate on $type $name reaches the clock tree"
  }
}
set derates [open $::env(DERATES) w]
foreach side {early late} {
  set values {}
  foreach kind {cell_delay net_delay} {
    foreach edge {rise fall} {
      if {![info exists ::efov_derate($side,$kind,clock,$edge)]} {
        error "the constraints set no $side $kind derate of clock paths ($edge)"
      }
      lappend values $::efov_derate($side,$kind,clock,$edge)
    }
  }
  if {[llength [lsort -real -unique $values]] != 1} {
    error "the $side derates of clock cells and nets differ: $values"
  }
  puts $derates "$side [lindex $values 0]"
}
close $derates
set named {}
foreach record $::efov_object_derates {
  dict set named [lindex $record 1] 1
}
puts "views outputs: [llength $tree_cells] clock tree cells, derates off the tree on [dict keys $named]"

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
