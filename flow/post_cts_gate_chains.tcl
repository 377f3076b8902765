# ============================================================================
# post_cts_gate_chains.tcl
# Tree hook with gate-headed chains timed on routes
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
# setup to spare.
#
# The chain runs from the feeding driver along one of the two L-shaped
# paths to the pin, with a buffer every 80 um and the last stage beside
# the pin, whose 25 fF load would otherwise hang on a long wire. The wires
# may pass over a macro, as the tree's own nets do, but no cell stands on
# one: a stop that falls inside a macro moves on to where the path leaves
# it.
#
# A frame bank's own clock gate heads its chain, at the tap on the tree,
# so that every chain buffer lies behind the gate and is still in idle.
# The gate is sized up to ICGx8DC in SLVT, since it drives the first
# 80 um of wire. A chain without a gate of its own that is fed from a
# clock gate or the clock port starts with a buffer beside it, so that its
# first wire loads neither the gate nor the whole tree.
proc path_point {path distance} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set travelled 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$travelled + $length >= $distance && $length > 0} {
      set share [expr {($distance - $travelled) / $length}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set travelled [expr {$travelled + $length}]
  }
  lrange $path end-1 end
}

proc path_length {path} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 ne ""} {
      set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
  }
  return $length
}

proc inside_macro {point} {
  lassign $point px py
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$px > $x_min && $px < $x_max && $py > $y_min && $py < $y_max} {
      return 1
    }
  }
  return 0
}

# Longest stretch of an L-shaped path over macros, in um. Stretches over
# neighbouring macros less than 1 um apart count as one.
proc covered_span {path} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stretches {}
  set travelled 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    foreach box $::macro_boxes {
      lassign $box x_min y_min x_max y_max
      if {$y0 == $y1 && $y0 > $y_min && $y0 < $y_max} {
        set low  [expr {max(min($x0, $x1), $x_min)}]
        set high [expr {min(max($x0, $x1), $x_max)}]
        set from [expr {$x1 >= $x0 ? $low - $x0 : $x0 - $high}]
      } elseif {$x0 == $x1 && $x0 > $x_min && $x0 < $x_max} {
        set low  [expr {max(min($y0, $y1), $y_min)}]
        set high [expr {min(max($y0, $y1), $y_max)}]
        set from [expr {$y1 >= $y0 ? $low - $y0 : $y0 - $high}]
      } else {
        continue
      }
      if {$high > $low} {
        set start [expr {$travelled + $from / double($dbu)}]
        lappend stretches [list $start [expr {$start + ($high - $low) / double($dbu)}]]
      }
    }
    set travelled [expr {$travelled + $length}]
  }
  set longest 0.0
  set begin {}
  foreach stretch [lsort -real -index 0 $stretches] {
    lassign $stretch start end
    if {$begin eq {} || $start > $finish + 1.0} {
      set begin  $start
      set finish $end
    } else {
      set finish [expr {max($finish, $end)}]
    }
    set longest [expr {max($longest, $finish - $begin)}]
  }
  return $longest
}

proc chain_stops {path} {
  set length [path_length $path]
  set stages [expr {max(1, int(ceil($length / $::macro_spacing)))}]
  set stops {}
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    while {$distance < $length && [inside_macro [path_point $path $distance]]} {
      set distance [expr {min($length, $distance + 1.0)}]
    }
    lappend stops [path_point $path $distance]
  }
  return $stops
}

proc repeater_chain {index net path last_net first_buffer {gate NULL}} {
  set block   [ord::get_db_block]
  set stops   [chain_stops $path]
  set buffers {}
  set nets    {}
  set input   $net
  if {$gate ne "NULL"} {
    $gate setLocation {*}[lindex $stops 0]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $net
    set input [[$gate findITerm GCLK] getNet]
    set stops [lrange $stops 1 end]
  } elseif {!$first_buffer} {
    set stops [lrange $stops 1 end]
  }
  set stage 0
  foreach stop $stops {
    set buffer [odb::dbInst_create $block $::macro_buffer macro_clock_buffer_${index}_$stage]
    $buffer setLocation {*}$stop
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if {$stage == [llength $stops] - 1} {
      set output $last_net
    } else {
      set output [odb::dbNet_create $block macro_clock_${index}_$stage]
      lappend nets $output
    }
    [$buffer findITerm Y] connect $output
    lappend buffers $buffer
    set input $output
    incr stage
  }
  return [list $buffers $nets $gate]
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

# The LVT buffer is a few ps slower a stage than the SLVT one, which lets
# a chain land between the arrivals that the taps alone give.
set ::macro_buffers     [list [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] \
                              [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]]
set ::macro_buffer      [lindex $::macro_buffers 0]
set ::macro_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set ::macro_boxes       {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::macro_spacing 80.0
set macro_lead      40.0
set trials          4
set rounds          6
set passes          6
set tolerance       6.0
set dbu             [[ord::get_db_tech] getDbUnitsPerMicron]

# Registers whose mean arrival, less the lead, is the macro's aim
proc aim_registers {inst net_name pin_x pin_y} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend registers [[$load getInst] findITerm CLK]
      }
    }
  }
  if {[llength $registers] > 0} {
    return $registers
  }
  # Where read data passes logic first, the registers of the same tree
  # within 40 um of the clock pin stand in.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach net [tree_nets [[ord::get_db_block] findNet $net_name]] {
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT" || ![string match SDFH* [[[$load getInst] getMaster] getName]]} {
        continue
      }
      lassign [centre $load] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) < 40 * $dbu} {
        lappend registers $load
      }
    }
  }
  return $registers
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

# Arrival at a candidate net's driver, or at the earliest load of the port net
proc net_start {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [arrival $driver]
  }
  set start {}
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend start [arrival $load]
    }
  }
  if {[llength $start] == 0} {
    return {}
  }
  tcl::mathfunc::min {*}$start
}

# The trees are listed before any macro buffer joins them
set tree_candidates [dict create]
dict for {name net_name} $::macro_clock_nets {
  dict set tree_candidates $name [tree_nets [$block findNet $net_name]]
}

# ----------------------------------------------------------------------------
# Candidate taps of each macro
# ----------------------------------------------------------------------------

set macros [dict create]
set index 0
dict for {name net_name} $::macro_clock_nets {
  set inst      [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [centre $clock_pin] pin_x pin_y
  set registers [aim_registers $inst $net_name $pin_x $pin_y]
  if {[llength $registers] == 0} {
    utl::error FLW 941 "No register found near the clock pin of $name."
  }

  set candidates {}
  foreach net [dict get $tree_candidates $name] {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lassign [centre $driver] x y
    } elseif {[llength [$net getBTerms]] > 0} {
      # The clock port itself, whose net reaches the banks along the
      # block's edge ahead of any tree buffer
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      continue
    }
    if {[net_start $net] eq {}} {
      continue
    }
    # Of the two L-shaped paths, the one with the shorter bare wire over
    # macros is taken. A bare wire longer than the buffer spacing would
    # slow the clock edge, so such a net is not taken.
    set path {}
    foreach bend [list [list $x $pin_y] [list $pin_x $y]] {
      set trial [list $x $y {*}$bend $pin_x $pin_y]
      set span  [covered_span $trial]
      if {$span <= $::macro_spacing && ($path eq {} || $span < $path_span)} {
        set path $trial
        set path_span $span
      }
    }
    if {$path eq {}} {
      continue
    }
    set first_buffer [expr {$driver eq "NULL" || ![string match {[BI][UN][FV]*} [[[$driver getInst] getMaster] getName]]}]
    lappend candidates [list $net [path_length $path] $path $first_buffer]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 942 "No clock net reaches $name without a long wire over a macro."
  }

  # A chain without a gate of its own that taps a gate's output or the
  # port loads the registers' own net, and moves the aim with each choice,
  # so such taps are used only where no buffered net is left.
  if {![dict exists $::macro_gates $name]} {
    set buffered_taps [lsearch -all -inline -index 3 -exact $candidates 0]
    if {[llength $buffered_taps] > 0} {
      set candidates $buffered_taps
    }
  }

  set gate NULL
  if {[dict exists $::macro_gates $name]} {
    set gate [$block findInst [dict get $::macro_gates $name]]
    $gate swapMaster $::macro_gate_master
  }
  set buffered [odb::dbNet_create $block macro_clock_$index]
  $clock_pin connect $buffered

  dict set macros $name [dict create index $index clock_pin $clock_pin registers $registers \
    candidates $candidates gate $gate buffered $buffered chain {} ratio 1.0 \
    grt_aim {} grt_starts {} grt_reached {}]
  incr index
}

# ----------------------------------------------------------------------------
# Chains, timed on global-route parasitics
# ----------------------------------------------------------------------------

# The trials are timed on the placement estimate, which put the long
# chains over the banks 17 to 48 ps late against the global route. Each
# pass therefore routes the whole block once with the chains it chose and
# maps the placement figures onto the routed ones: the aim and each tap's
# start are read off the global route, and the chain's own delay is
# scaled by the ratio that the macro's last chain showed between the two.
# Passes stop when every pin lies within the tolerance at global route.
# The flow gives the tree stage none of the routing layer settings, so
# the layers of flow/config.mk and the platform are repeated here.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/pre_grt.tcl
unset_case_analysis [get_ports scan_en]

proc global_route_arrivals {macros} {
  detailed_placement
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  dict for {name data} $macros {
    set starts [dict create]
    foreach candidate [dict get $data candidates] {
      set net [lindex $candidate 0]
      dict set starts [$net getName] [net_start $net]
    }
    dict set macros $name grt_starts $starts
    dict set macros $name grt_aim [expr {[mean_arrival [dict get $data registers]] - $::macro_lead_ps}]
    dict set macros $name grt_reached [arrival [dict get $data clock_pin]]
  }
  estimate_parasitics -placement
  return $macros
}
set ::macro_lead_ps $macro_lead

for {set pass 0} {$pass < $passes} {incr pass} {
  set last_pass $pass
  estimate_parasitics -placement
  dict for {name data} $macros {
    dict with data {}
    # A chain within the tolerance stays, so that the aims of the others
    # move as little as possible from one pass to the next.
    if {$chain ne {} && abs($grt_reached - $grt_aim) <= $tolerance} {
      continue
    }
    if {$chain ne {}} {
      remove_chain $chain
    }
    if {$pass == 0} {
      set aim_now [expr {[mean_arrival $registers] - $macro_lead}]
    } else {
      set aim_now $grt_aim
    }

    # Each tap is first judged by its start, 20 ps for the first stage
    # (40 with the macro's own gate) and a wire delay per um that every
    # round of trials corrects.
    set best {}
    set per_um 0.25
    set fixed  [expr {$gate eq "NULL" ? 20.0 : 40.0}]
    set tried {}
    for {set round 0} {$round < $rounds} {incr round} {
      set ranked {}
      foreach candidate $candidates {
        lassign $candidate net distance
        if {[lsearch -exact $tried $net] >= 0} {
          continue
        }
        set start [net_start $net]
        if {$pass > 0} {
          set start_grt [dict get $grt_starts [$net getName]]
        } else {
          set start_grt $start
        }
        set guess [expr {$start_grt + $ratio * ($fixed + $per_um * $distance)}]
        lappend ranked [list $candidate [expr {abs($guess - $aim_now)}]]
      }
      set ranked [lsort -real -index 1 $ranked]
      foreach entry [lrange $ranked 0 [expr {$trials - 1}]] {
        set candidate [lindex $entry 0]
        lassign $candidate net distance path first_buffer
        lappend tried $net
        set start [net_start $net]
        set start_grt [expr {$pass > 0 ? [dict get $grt_starts [$net getName]] : $start}]
        foreach master $::macro_buffers {
          set ::macro_buffer $master
          set trial [repeater_chain $index $net $path $buffered $first_buffer $gate]
          estimate_parasitics -placement
          set reached [arrival $clock_pin]
          remove_chain $trial
          set predicted [expr {$start_grt + $ratio * ($reached - $start)}]
          if {$best eq {} || abs($predicted - $aim_now) < abs([lindex $best 1] - $aim_now)} {
            set best [list $candidate $predicted $reached $start $start_grt $master]
          }
        }
      }
      lassign $best chosen_candidate predicted reached start
      set distance [lindex $chosen_candidate 1]
      if {$distance > 1.0} {
        set per_um [expr {max(0.05, ($reached - $start - $fixed) / $distance)}]
      }
    }
    lassign $best candidate predicted reached start start_grt ::macro_buffer
    lassign $candidate net distance path first_buffer
    dict set macros $name chain [repeater_chain $index $net $path $buffered $first_buffer $gate]
    dict set macros $name chosen [list $net $start $reached $predicted [$::macro_buffer getName]]
  }

  set macros [global_route_arrivals $macros]
  set worst 0.0
  dict for {name data} $macros {
    lassign [dict get $data chosen] net start reached predicted master
    set grt_reached [dict get $data grt_reached]
    set grt_aim     [dict get $data grt_aim]
    set start_grt   [dict get [dict get $data grt_starts] [$net getName]]
    if {$reached - $start > 1.0} {
      dict set macros $name ratio [expr {max(0.3, min(1.5, ($grt_reached - $start_grt) / ($reached - $start)))}]
    }
    set worst [expr {max($worst, abs($grt_reached - $grt_aim))}]
    puts [format "Post-CTS macro clock, pass %d: %-48s %-28s %-20s aim %6.1f ps reached %6.1f ps at global route, %6.1f ps estimated" \
      $pass $name [$net getName] $master $grt_aim $grt_reached $reached]
  }
  if {$worst <= $tolerance} {
    break
  }
}

set report_lines {}
dict for {name data} $macros {
  set net [lindex [dict get $data chosen] 0]
  lappend report_lines [format "%-48s %-28s aim %6.1f ps reached %6.1f ps (global route, pass %d)" \
    $name [$net getName] [dict get $data grt_aim] [dict get $data grt_reached] $last_pass]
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
