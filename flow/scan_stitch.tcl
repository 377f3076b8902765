# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

# Chain 0 holds the rclk registers and chains 1 to 23 the clk registers,
# each chain a run of neighbours in the placement. SDFH has only QN, so SI
# of every flop reads QN of the one before it and each stage inverts.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set chain_count   24
set rclk_chain    0
set longest_chain 1500
set port_buffer   BUFx4f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock domain of every scan flop
# ----------------------------------------------------------------------------

# A clock pin is traced back through clock gates and buffers to its port.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set flops [dict create clk {} rclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $source]} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$source', not clk or rclk."
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops $source [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# The flops of a clock are cut into columns of equal count, west to east.
# Each chain climbs the west half of its column and comes down the east
# half, so both of its ends lie at the south edge with the scan pins.
proc column_order {entries} {
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [lsort -real -increasing -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $entries $half end]]
  concat $west $east
}

proc split_columns {entries count} {
  set entries [lsort -real -index 1 $entries]
  set total   [llength $entries]
  set columns {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend columns [column_order [lrange $entries $first $last]]
  }
  return $columns
}

set chains [dict create]
dict set chains $rclk_chain [column_order [dict get $flops rclk]]
set index 1
foreach column [split_columns [dict get $flops clk] [expr {$chain_count - 1}]] {
  dict set chains $index $column
  incr index
}

# A chain never ends on the first stage of a synchronizer, whose output
# would then reach scan_out. Such a flop trades places with the one before.
dict for {index chain} $chains {
  set length [llength $chain]
  if {$length == 0 || $length > $longest_chain} {
    utl::error FLW 931 "Scan chain $index holds $length flops."
  }
  set last [lindex $chain end 0]
  if {[string match *sync_stage1* [$last getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    dict set chains $index $chain
  }
  if {[string match *sync_stage1* [[lindex $chain end 0] getName]]} {
    utl::error FLW 932 "Scan chain $index ends on a synchronizer's first stage."
  }
}

# ----------------------------------------------------------------------------
# Constant net on the scan outputs
# ----------------------------------------------------------------------------

# Until now every scan_out port shares one tie-low net, which also feeds
# constant register inputs. The ports leave it, and the net is renamed so
# that no inner net carries a port's name.
set tied_net [[$block findBTerm {scan_out[0]}] getNet]
if {$tied_net ne "NULL"} {
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    if {[$bterm getNet] ne "NULL"} {
      $bterm disconnect
    }
  }
  $tied_net rename scan_out_tie_low
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $port_buffer]
set core   [$block getCoreArea]

# Port buffers stand inside the core, level with their pin.
proc buffer_at_port {name master bterm core} {
  set block [ord::get_db_block]
  set pin     [lindex [$bterm getBPins] 0]
  set pin_box [lindex [$pin getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$pin_box xMin]))}]
  set y [$core yMin]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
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
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set in_buffer [buffer_at_port scan_input_$index $master $scan_in $core]
  [$in_buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block scan_chain_${index}_head]
  [$in_buffer findITerm Y] connect $shift_net

  foreach entry $chain {
    set inst [lindex $entry 0]
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $shift_net
    set shift_net [output_net $inst]
  }

  set out_buffer [buffer_at_port scan_output_$index $master $scan_out $core]
  [$out_buffer findITerm A] connect $shift_net
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $scan_out connect $out_net
  [$out_buffer findITerm Y] connect $out_net
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# Scan chains of efov, written by flow/scan_stitch.tcl after global placement."
puts $list_file "# A chain line gives its index, clock, length and ports. The registers follow"
puts $list_file "# in shift order, the first one fed by scan_in. Every scan flop drives only QN,"
puts $list_file "# so the next register shifts in the complement of its state, and scan_out"
puts $list_file "# gives the complement of the last register through a plain buffer."
set total 0
dict for {index chain} $chains {
  set clock [expr {$index == $rclk_chain ? "rclk" : "clk"}]
  puts $list_file [format "chain %d %s %d scan_in\[%d\] scan_out\[%d\]" \
    $index $clock [llength $chain] $index $index]
  foreach entry $chain {
    puts $list_file [[lindex $entry 0] getName]
  }
  incr total [llength $chain]
  puts [format "Scan chain %2d on %-4s %5d flops" $index $clock [llength $chain]]
}
close $list_file
puts "Scan stitch: $total flops in $chain_count chains."
