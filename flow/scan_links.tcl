# ============================================================================
# scan_links.tcl
# Shift link hold slack before repair
# ============================================================================

# Both the tree stage and the global-route stage repair hold, so a
# database is timed with the hold buffers of the shift links taken out.
# Each SI pin is joined back to the QN net of the flop before it and the
# buffers that then drive nothing are removed. Buffers of other names on a
# link stay and are counted. With PARASITICS=global_routing the changed
# nets are routed again incrementally before the estimate.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set parasitics $::env(PARASITICS)
if {$parasitics ni {placement global_routing}} {
  error "scan_links: PARASITICS is '$parasitics', not placement or global_routing"
}

# The shift constraints go in before any change, because the incremental
# route needs a timed design. pre_grt.tcl holds scan_en low for its own
# stage, which is undone here.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq "global_routing"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source flow/pre_grt.tcl
  set_case_analysis 1 [get_ports scan_en]
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains  {}
set lengths {}
set chain_file [open $::env(CHAINS) r]
set number 0
while {[gets $chain_file line] >= 0} {
  incr number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\w+) (\d+) } $line -> index clock length]} {
    dict set chains $index [list $clock {}]
    dict set lengths $index $length
    set current $index
    continue
  }
  if {![info exists current] || [llength $line] != 1} {
    error "scan_links: line $number of $::env(CHAINS) is not understood: $line"
  }
  set inst [$block findInst $line]
  if {$inst eq "NULL"} {
    error "scan_links: $line of chain $current is not in the layout"
  }
  dict set chains $current [list [lindex [dict get $chains $current] 0] \
    [concat [lindex [dict get $chains $current] 1] [list $inst]]]
}
close $chain_file
if {[dict size $chains] == 0} {
  error "scan_links: no chain read from $::env(CHAINS)"
}
dict for {index entry} $chains {
  if {[llength [lindex $entry 1]] != [dict get $lengths $index]} {
    error "scan_links: chain $index lists [llength [lindex $entry 1]] flops, its header [dict get $lengths $index]"
  }
}

# ----------------------------------------------------------------------------
# Hold buffers out of the links
# ----------------------------------------------------------------------------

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
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set removed  0
set kept     {}
set links    {}
set stripped {}
dict for {index entry} $chains {
  lassign $entry clock flops
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set launch  [lindex $flops [expr {$position - 1}]]
    set capture [lindex $flops $position]
    set output  [$launch findITerm QN]
    set input   [$capture findITerm SI]
    set qn_net  [$output getNet]
    set net     [$input getNet]
    set hold_count  0
    set other_count 0
    set buffers {}
    for {set depth 0} {$net ne $qn_net} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || $depth > 32} {
        error "scan_links: SI of [$capture getName] is not reached from QN of [$launch getName]"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} {
        error "scan_links: SI of [$capture getName] is driven through $master [$inst getName]"
      }
      if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_count
        lappend buffers $inst
      } else {
        incr other_count
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$other_count > 0} {
      lappend kept [$capture getName]
    } elseif {$hold_count > 0} {
      $input disconnect
      $input connect $qn_net
      foreach buffer $buffers {
        lappend stripped [$buffer getName]
      }
    }
    lappend links [list $index $clock $launch $capture $hold_count $other_count]
  }
}

# A buffer goes only once nothing is left on its output, and its input
# net then loses one load, which may free the buffer before it.
set pending $stripped
while {[llength $pending] > 0} {
  set next {}
  foreach name [lsort -unique $pending] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    set loads 0
    if {$out_net ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      set in_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$out_net ne "NULL"} {
        odb::dbNet_destroy $out_net
      }
      incr removed
      if {$in_net ne "NULL"} {
        set driver [net_driver $in_net]
        if {$driver ne "NULL" && [regexp {^hold\d+$} [[$driver getInst] getName]]} {
          lappend next [[$driver getInst] getName]
        }
      }
    }
  }
  set pending $next
}
puts "scan_links: [llength $links] links, $removed hold buffers removed,\
  [llength $kept] links keep other buffers"

# ----------------------------------------------------------------------------
# Timing at the corner of LIBS
# ----------------------------------------------------------------------------

if {$parasitics eq "global_routing"} {
  global_route -end_incremental
}
estimate_parasitics -$parasitics

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double -strict $value]} {
    error "scan_links: no $property at [get_full_name $pin]"
  }
  return $value
}

proc clock_arrival {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  expr {([pin_value $pin arrival_min_rise] + [pin_value $pin arrival_max_rise]) / 2.0}
}

# The clock edges of the hold check itself: the launching flop's early
# arrival, the capturing flop's late arrival and the pessimism credit of
# their common clock path. They are read off the path report, because
# the derates part the early and late arrivals of one pin by up to 20 ps.
proc hold_check {pin launch capture} {
  with_output_to_variable text {report_checks -path_delay min -to $pin -format full_clock -digits 3}
  set clocks {}
  set credit ""
  set hold ""
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+\^\s+(\S+)/CLK \(} $line -> time name]} {
      lappend clocks $name $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> value]} {
      set credit $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+library hold time} $line -> value]} {
      set hold $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
    }
  }
  set names [list [string map {\\ {}} [$launch getName]] [string map {\\ {}} [$capture getName]]]
  if {[llength $clocks] != 4 || [list [lindex $clocks 0] [lindex $clocks 2]] ne $names
      || $credit eq "" || $hold eq "" || $slack eq ""} {
    error "scan_links: hold report to [get_full_name $pin] is not understood:\n$text"
  }
  list [expr {[lindex $clocks 3] + $credit - [lindex $clocks 1]}] $hold $slack
}

set out [open $::env(OUT) w]
puts $out "chain,clock,launch,capture,length_um,fanout,clock_difference_ps,nominal_difference_ps,hold_time_ps,wire_delay_ps,slack_ps,hold_buffers,other_buffers,same_leaf"
foreach link $links {
  lassign $link index clock launch capture hold_count other_count
  set output [$launch findITerm QN]
  set input  [$capture findITerm SI]
  lassign [centre $output] x1 y1
  lassign [centre $input]  x2 y2
  set length [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
  set fanout [expr {[llength [[$input getNet] getITerms]] - 1}]
  set same_leaf [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]}]

  set qn [get_pins "[$launch getName]/QN"]
  set si [get_pins "[$capture getName]/SI"]
  set wire_rise [expr {[pin_value $si arrival_min_rise] - [pin_value $qn arrival_min_rise]}]
  set wire_fall [expr {[pin_value $si arrival_min_fall] - [pin_value $qn arrival_min_fall]}]
  set nominal [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
  lassign [hold_check $si $launch $capture] difference hold slack
  if {abs($slack - [pin_value $si slack_min]) > 0.01} {
    error "scan_links: the hold report to [get_full_name $si] gives $slack ps, its pin [get_property $si slack_min] ps"
  }

  puts $out [format "%d,%s,%s,%s,%.3f,%d,%.2f,%.2f,%.2f,%.2f,%.2f,%d,%d,%d" $index $clock \
    [$launch getName] [$capture getName] $length $fanout $difference $nominal $hold \
    [expr {min($wire_rise, $wire_fall)}] $slack $hold_count $other_count $same_leaf]
}
close $out
