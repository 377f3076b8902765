# ============================================================================
# eco.tcl
# Threshold swaps on the routed layout for slew and functional setup
# ============================================================================

# The layout steps time the block with scan_en free (efov_flow.sdc), where
# the timer doesn't see that some gate inputs carry one signal. With
# scan_en held low, as the functional mode and the hand-off views have it,
# those inputs switch together and a few full-adder paths of the warp
# unit lose up to 35 ps. This stage times the routed layout in the
# functional mode at the slow corner and swaps the slowest cell of each
# path under the target to its SLVT twin. The twins share footprint and
# pins, so no wire changes.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Report and the cells that keep their threshold
# ----------------------------------------------------------------------------

set report  [open $::env(REPORT) w]
set fixed   {^(SDF|DFF|ICG|DHL|DLL|fakeram)}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Sign-off judges every standard cell input against the Liberty limit of
# 320 ps at the slow corner, in each mode, on its own extraction, which
# read 1.6% slower than this stage's on one scan enable pin (run m22b:
# 327.3 against 322.2 ps). The layout steps repair slew to the limit with
# no margin, and routing can leave a pin a few picoseconds over it. Here
# the driver of each pin over SLEW_TARGET swaps to its SLVT twin, and a
# pin that stays over the Liberty limit stops the flow. The scan enable
# tree is timed with scan_en free, as sign-off reads its slews.

unset_case_analysis [get_ports scan_en]

proc slew_over {limit} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^fakeram} $master]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

set slew_target $::env(SLEW_TARGET)
set slew_swaps 0
puts $report [format "slew target %.1f ps" $slew_target]
for {set round 1} {$round <= 5} {incr round} {
  set over [slew_over $slew_target]
  set chosen {}
  foreach entry $over {
    lassign $entry name slew
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set cell [expr {[llength $driver] == 1 ? [get_cells -quiet -of_objects $driver] : ""}]
    set swap ""
    if {$cell ne ""} {
      set master [get_property $cell ref_name]
      set twin [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
      if {![regexp $fixed $master] && $twin ne $master && [llength [get_lib_cells */$twin]] > 0} {
        set swap [get_full_name $cell]
      }
    }
    puts $report [format "slew round %d  %-60s %7.2f ps  %s" $round $name $slew \
      [expr {$swap eq "" ? "no swap" : $swap}]]
    if {$swap ne "" && $swap ni $chosen} {
      lappend chosen $swap
    }
  }
  if {[llength $chosen] == 0} {
    break
  }
  foreach name $chosen {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set twin [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    puts $report [format "slew swap %-56s %s -> %s" $name $master $twin]
    incr slew_swaps
  }
}

set slew_left [slew_over $slew_target]
set slew_hard [sta::max_slew_violation_count]
puts $report [format "slew after %d swaps: %d pins over the target, %d over the Liberty limit" \
  $slew_swaps [llength $slew_left] $slew_hard]
if {$slew_hard > 0} {
  error "$slew_hard pins stay over their Liberty slew limit"
}
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Setup swaps
# ----------------------------------------------------------------------------

set target  $::env(SETUP_TARGET)

proc worst_setup {} {
  return [sta::worst_slack -max]
}

puts $report [format "target %.1f ps" $target]
puts $report [format "before worst setup %.2f ps" [worst_setup]]
set swaps 0

for {set round 1} {$round <= 30} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $target \
               -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }

  set chosen {}
  foreach path $paths {
    set slowest ""
    set slowest_delay 0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set twin [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
        set delay [expr {$arrival - $previous}]
        if {![regexp $fixed $master] && $twin ne $master && [llength [get_lib_cells */$twin]] > 0 \
              && $delay > $slowest_delay} {
          set slowest $cell
          set slowest_delay $delay
        }
      }
      set previous $arrival
    }
    if {$slowest ne "" && [get_full_name $slowest] ni $chosen} {
      lappend chosen [get_full_name $slowest]
      puts $report [format "round %2d  %-60s %7.2f ps  %s" $round \
        [get_full_name [get_property $path endpoint]] [get_property $path slack] \
        [get_full_name $slowest]]
    }
  }
  if {[llength $chosen] == 0} {
    break
  }

  foreach name $chosen {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set twin [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    puts $report [format "swap %-60s %s -> %s" $name $master $twin]
    incr swaps
  }
}

set after [worst_setup]
puts $report [format "after worst setup %.2f ps, %d swaps" $after $swaps]
close $report

# A target that the swaps can't reach stops the flow here.
if {$after < $target} {
  error [format "functional setup %.2f ps stays under the target of %.1f ps" $after $target]
}

write_db $::env(ODB_OUT)
