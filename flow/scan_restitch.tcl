# ============================================================================
# scan_restitch.tcl
# Scan chains regrouped by clock leaf net after the tree
# ============================================================================

# A shift link between two flops on one leaf net shares nearly the whole
# clock path, so the derates leave it no hold miss. Each chain keeps its
# flops and ports, and its flops are reordered so that the flops of one
# leaf net follow each other. The chain list of the placement is read and
# a new one written beside it, since a rerun of this stage starts again
# from the placement's database.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains of the placement
# ----------------------------------------------------------------------------

set chains  [dict create]
set clocks  [dict create]
set lengths [dict create]
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $list_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^chain (\d+) (clk|rclk) (\d+) \S+ \S+$} $line -> index clock length]} {
    dict set chains  $index {}
    dict set clocks  $index $clock
    dict set lengths $index $length
    continue
  }
  set inst [$block findInst $line]
  if {![info exists index] || $inst eq "NULL"} {
    utl::error FLW 933 "Scan chain list line not understood: $line"
  }
  dict lappend chains $index $inst
}
close $list_file

dict for {index chain} $chains {
  if {[llength $chain] != [dict get $lengths $index]} {
    utl::error FLW 934 "Scan chain $index lists [llength $chain] flops, its header [dict get $lengths $index]."
  }
}

# ----------------------------------------------------------------------------
# Pins and leaf nets
# ----------------------------------------------------------------------------

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

dict for {index chain} $chains {
  foreach inst $chain {
    set ::qn_at($inst) [pin_centre [$inst findITerm QN]]
    set ::si_at($inst) [pin_centre [$inst findITerm SI]]
    set ::leaf($inst)  [[[$inst findITerm CLK] getNet] getName]
  }
}

# Links across leaf nets and QN to SI wire of one order
proc chain_figures {order} {
  set cross 0
  set wire  0
  for {set position 1} {$position < [llength $order]} {incr position} {
    set from [lindex $order [expr {$position - 1}]]
    set to   [lindex $order $position]
    if {$::leaf($from) ne $::leaf($to)} {
      incr cross
    }
    incr wire [distance $::qn_at($from) $::si_at($to)]
  }
  list $cross $wire
}

# ----------------------------------------------------------------------------
# Order by leaf net
# ----------------------------------------------------------------------------

# The walk goes to the nearest flop left in the chain, takes the whole of
# its leaf group by nearest neighbour, and goes on from the group's last
# flop.
proc leaf_order {chain start} {
  set groups [dict create]
  foreach inst $chain {
    dict lappend groups $::leaf($inst) $inst
  }
  set order {}
  set point $start
  while {[dict size $groups] > 0} {
    set nearest {}
    dict for {leaf members} $groups {
      foreach inst $members {
        set length [distance $point $::si_at($inst)]
        if {$nearest eq {} || $length < [lindex $nearest 2]} {
          set nearest [list $leaf $inst $length]
        }
      }
    }
    lassign $nearest leaf current
    set members [dict get $groups $leaf]
    dict unset groups $leaf
    set members [lsearch -all -inline -not -exact $members $current]
    lappend order $current
    while {[llength $members] > 0} {
      set best 0
      set best_length [distance $::qn_at($current) $::si_at([lindex $members 0])]
      for {set position 1} {$position < [llength $members]} {incr position} {
        set length [distance $::qn_at($current) $::si_at([lindex $members $position])]
        if {$length < $best_length} {
          set best $position
          set best_length $length
        }
      }
      set current [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $current
    }
    set point $::qn_at($current)
  }
  return $order
}

# ----------------------------------------------------------------------------
# Restitching
# ----------------------------------------------------------------------------

# Buffers that the placement repair put on a QN net to reach an SI pin are
# left without load once the pin moves. They are removed, back to the
# first net that still has a load.
proc remove_unloaded {name} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver NULL
    set loads  0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input eq "NULL"} {
      break
    }
    set name [$input getName]
  }
  return $removed
}

set totals  [dict create links 0 cross_before 0 cross_after 0 wire_before 0 wire_after 0 \
                         ends_before 0 ends_after 0 removed 0]
set orders  [dict create]
set summary {}
dict for {index chain} $chains {
  set head_net [[[lindex $chain 0] findITerm SI] getNet]
  set head     NULL
  foreach iterm [$head_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set head $iterm
    }
  }
  set out_buffer [$block findInst scan_output_$index]
  if {$head eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 935 "Scan chain $index has lost its scan-in driver or scan_output_$index."
  }
  set out_pin  [$out_buffer findITerm A]
  set start    [pin_centre $head]
  set out_at   [pin_centre $out_pin]

  # A chain never ends on the first stage of a synchronizer, whose output
  # would then reach scan_out. The last flop of the walk that is none moves
  # to the end, which stays in the last leaf group where that has one.
  set order [leaf_order $chain $start]
  set last  [llength $order]
  while {[incr last -1] >= 0 && [string match *sync_stage1* [[lindex $order $last] getName]]} {}
  if {$last < 0} {
    utl::error FLW 936 "Scan chain $index holds only synchronizer first stages."
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  lassign [chain_figures $chain] cross_before wire_before
  lassign [chain_figures $order] cross_after wire_after
  set ends_before [expr {[distance $start $::si_at([lindex $chain 0])] + [distance $::qn_at([lindex $chain end]) $out_at]}]
  set ends_after  [expr {[distance $start $::si_at([lindex $order 0])] + [distance $::qn_at([lindex $order end]) $out_at]}]

  set old_nets {}
  foreach inst $chain {
    set shift_in [$inst findITerm SI]
    lappend old_nets [[$shift_in getNet] getName]
    $shift_in disconnect
  }
  lappend old_nets [[$out_pin getNet] getName]
  $out_pin disconnect

  set shift_net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $shift_net
    set shift_net [output_net $inst]
  }
  $out_pin connect $shift_net

  set removed 0
  foreach name [lsort -unique $old_nets] {
    incr removed [remove_unloaded $name]
  }

  set groups [llength [lsort -unique [lmap inst $chain {set ::leaf($inst)}]]]
  dict set orders $index $order
  dict incr totals links        [expr {[llength $chain] - 1}]
  dict incr totals cross_before $cross_before
  dict incr totals cross_after  $cross_after
  dict incr totals wire_before  $wire_before
  dict incr totals wire_after   $wire_after
  dict incr totals ends_before  $ends_before
  dict incr totals ends_after   $ends_after
  dict incr totals removed      $removed
  lappend summary [format "Scan restitch chain %2d %5d flops %4d leaf nets, across %4d -> %4d, wire %7.1f -> %7.1f um" \
    $index [llength $chain] $groups $cross_before $cross_after \
    [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Chain list and log
# ----------------------------------------------------------------------------

set list_file [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $list_file "# Scan chains of efov, written by flow/scan_restitch.tcl after the clock tree."
puts $list_file "# A chain line gives its index, clock, length and ports. The registers follow"
puts $list_file "# in shift order, the first one fed by scan_in. Every scan flop drives only QN,"
puts $list_file "# so the next register shifts in the complement of its state, and scan_out"
puts $list_file "# gives the complement of the last register through a plain buffer."
dict for {index order} $orders {
  puts $list_file [format "chain %d %s %d scan_in\[%d\] scan_out\[%d\]" \
    $index [dict get $clocks $index] [llength $order] $index $index]
  foreach inst $order {
    puts $list_file [$inst getName]
  }
}
close $list_file

foreach line $summary {
  puts $line
}
dict with totals {
  puts [format "Scan restitch: %d links, %d across leaf nets before, %d after." \
    $links $cross_before $cross_after]
  puts [format "Scan restitch: QN to SI wire %.1f um before, %.1f um after, %+.1f um added." \
    [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] \
    [expr {double($wire_after - $wire_before) / $dbu}]]
  puts [format "Scan restitch: port wire %.1f um before, %.1f um after, %d unloaded buffers removed." \
    [expr {double($ends_before) / $dbu}] [expr {double($ends_after) / $dbu}] $removed]
}
