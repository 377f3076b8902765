# ============================================================================
# post_cts.tcl
# Macro clocks, port budgets and repair after the tree
# ============================================================================

set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port budgets against the tree
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers,
# which is known only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(EFOV_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Nets of a tree with the clock's own polarity and no clock gate between
proc tree_nets {root} {
  set found [list $root]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next $inverted
      } elseif {[string match INV* $master]} {
        set next [expr {!$inverted}]
      } else {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {!$next} {
        lappend found $output
      }
      lappend queue [list $output $next]
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Each macro gets a chain of clock buffers of its own, fed from the tree
# net whose arrival brings the macro pin closest to its aim. The aim is
# the mean arrival of the registers that capture its read data, less
# 40 ps, since the fakeram inputs need 50 ps of hold and its outputs have
# setup to spare. A buffer stands every 40 um from the feeding driver to
# the pin, which keeps the pin's slew within the clock limit. A macro's
# own clock gate stands first, beside the feeding driver, since beside the
# pin it drove the macro's clock pin too slowly.
proc repeater_chain {index net x y pin_x pin_y last_net {gate NULL}} {
  set block    [ord::get_db_block]
  set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
  set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / $dbu}]
  set stages   [expr {max(1, int(ceil($distance / $::macro_spacing)))}]
  set buffers  {}
  set nets     {}
  set input    $net
  if {$gate ne "NULL"} {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $net
    set input [[$gate findITerm GCLK] getNet]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $::macro_buffer macro_clock_buffer_${index}_$stage]
    $buffer setLocation \
      [expr {round($x + ($pin_x - $x) * double($stage) / $stages)}] \
      [expr {round($y + ($pin_y - $y) * double($stage) / $stages)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if {$stage == $stages - 1} {
      set output $last_net
    } else {
      set output [odb::dbNet_create $block macro_clock_${index}_$stage]
      lappend nets $output
    }
    [$buffer findITerm Y] connect $output
    lappend buffers $buffer
    set input $output
  }
  return [list $buffers $nets $gate]
}

# A chain is laid on the straight line from its driver to the pin, so a
# line across another macro, or across the far side of its own, would have
# its buffers pushed to the macro edge by legalization and leave one long
# unbuffered wire to the pin. Such drivers are not taken.
proc crosses_macro {x y pin_x pin_y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set steps [expr {max(1, int((abs($pin_x - $x) + abs($pin_y - $y)) / $dbu))}]
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {max($x, $pin_x) <= $x_min || min($x, $pin_x) >= $x_max
        || max($y, $pin_y) <= $y_min || min($y, $pin_y) >= $y_max} {
      continue
    }
    for {set step 0} {$step < $steps} {incr step} {
      set px [expr {$x + ($pin_x - $x) * double($step) / $steps}]
      set py [expr {$y + ($pin_y - $y) * double($step) / $steps}]
      if {$px > $x_min && $px < $x_max && $py > $y_min && $py < $y_max} {
        return 1
      }
    }
  }
  return 0
}

proc remove_chain {chain} {
  lassign $chain buffers nets gate
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  if {$gate ne "NULL"} {
    [$gate findITerm CLK] disconnect
  }
}

set ::macro_buffer  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::macro_boxes   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::macro_spacing 40.0
set macro_lead    40.0
set trials        4
set rounds        6
set dbu           [[ord::get_db_tech] getDbUnitsPerMicron]
set report_lines  {}

# The trees are listed before any macro buffer joins them
set tree_candidates [dict create]
dict for {name net_name} $::macro_clock_nets {
  dict set tree_candidates $name [tree_nets [$block findNet $net_name]]
}

set index 0
dict for {name net_name} $::macro_clock_nets {
  set inst      [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [centre $clock_pin] pin_x pin_y

  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set sum [expr {$sum + [arrival [[$load getInst] findITerm CLK]]}]
        incr count
      }
    }
  }
  # Where read data passes logic first, the registers of the same tree
  # within 40 um of the clock pin stand in.
  if {$count == 0} {
    foreach net [tree_nets [$block findNet $net_name]] {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || ![string match SDFH* [[[$load getInst] getMaster] getName]]} {
          continue
        }
        lassign [centre $load] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) < 40 * $dbu} {
          set sum [expr {$sum + [arrival $load]}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 941 "No register found near the clock pin of $name."
  }
  set aim [expr {$sum / $count - $macro_lead}]

  # Each net is first judged by its driver's arrival, 20 ps for the
  # buffer (40 with the macro's own gate) and a wire delay per um that
  # every round of trials corrects.
  set candidates {}
  foreach net [dict get $tree_candidates $name] {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lassign [centre $driver] x y
      set start [arrival $driver]
    } elseif {[llength [$net getBTerms]] > 0} {
      # The clock port itself, whose net reaches the banks along the
      # block's edge ahead of any tree buffer
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set start {}
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          lappend start [arrival $load]
        }
      }
      if {[llength $start] == 0} {
        continue
      }
      set start [tcl::mathfunc::min {*}$start]
    } else {
      continue
    }
    if {[crosses_macro $x $y $pin_x $pin_y]} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    lappend candidates [list $net $x $y $start $distance]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 942 "No clock net reaches $name without crossing a macro."
  }

  set buffered [odb::dbNet_create $block macro_clock_$index]
  $clock_pin connect $buffered
  set gate NULL
  if {[dict exists $::macro_gates $name]} {
    set gate [$block findInst [dict get $::macro_gates $name]]
  }

  set best {}
  set per_um 0.25
  set fixed  [expr {$gate eq "NULL" ? 20.0 : 40.0}]
  set tried {}
  for {set round 0} {$round < $rounds} {incr round} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net x y start distance
      if {[lsearch -exact $tried $net] < 0} {
        lappend ranked [list $candidate [expr {abs($start + $fixed + $per_um * $distance - $aim)}]]
      }
    }
    set ranked [lsort -real -index 1 $ranked]
    foreach entry [lrange $ranked 0 [expr {$trials - 1}]] {
      set candidate [lindex $entry 0]
      lassign $candidate net x y start distance
      lappend tried $net
      set chain [repeater_chain $index $net $x $y $pin_x $pin_y $buffered $gate]
      estimate_parasitics -placement
      set reached [arrival $clock_pin]
      remove_chain $chain
      if {$best eq {} || abs($reached - $aim) < abs([lindex $best 1] - $aim)} {
        set best [list $candidate $reached]
      }
    }
    lassign [lindex $best 0] net x y start distance
    if {$distance > 1.0} {
      set per_um [expr {max(0.05, ([lindex $best 1] - $start - $fixed) / $distance)}]
    }
  }
  lassign [lindex $best 0] net x y
  repeater_chain $index $net $x $y $pin_x $pin_y $buffered $gate
  lappend report_lines [format "%-48s %-28s aim %6.1f ps reached %6.1f ps" \
    $name [$net getName] $aim [lindex $best 1]]
  incr index
}
estimate_parasitics -placement
foreach line $report_lines {
  puts "Post-CTS macro clock: $line"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The chains are regrouped by leaf net before any hold repair sees them
source flow/scan_restitch.tcl

# Setup is repaired first with scan_en held low, as the functional
# constraints hold it. Only then does the timer see the gate inputs that
# carry one signal through the scan muxes and time them as switching
# together, which costs up to 6 ps an arc on the warp accumulators. Setup
# and hold are then repaired with scan_en free, which adds the scan enable
# tree and the shift paths.
#
# Hold alone may use the kit's delay cells (HB*xp67), which the dont_use
# list bars from every other repair because they are slow buffers. They
# give more delay for their area than BUFx2 where a path lacks much.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_skew                              > $report
report_clock_skew -hold                        >> $report
report_clock_latency                           >> $report
foreach corner {slow fast} {
  report_clock_skew -corner $corner            >> $report
  report_clock_latency -corner $corner         >> $report
}
report_tns                                     >> $report
report_worst_slack -max                        >> $report
report_worst_slack -min                        >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set channel [open $report a]
puts $channel "Macro clock pins, before repair"
foreach line $report_lines {
  puts $channel $line
}
close $channel

write_def $::env(RESULTS_DIR)/4_cts.def
