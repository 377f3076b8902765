# ============================================================================
# pre_cts.tcl
# Clock gates, macro clock pins and clock wires before the tree
# ============================================================================

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, where M5 has 19. The
# router prices the trunks of the tree by their own routing layers
# whatever this setting says.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Each unit's gate is moved to the centre of its registers, the root of
# the gated subtree, since placement leaves the gates near their enable
# logic, up to 120 um from the registers they clock. Gates with an enable
# from an input port move too, since that path keeps over 300 ps of slack
# (the frame writer's gate, from frm_tvalid, in the routed trial).
#
# A unit whose registers lie in two regions (the frame store beside both
# bank groups, for example) would get its gate between them and long
# branches under it, which set the insertion delay of the whole tree. Its
# registers are split in two by their positions, and when the two centres
# lie more than 80 um apart, two clock lengths of one buffer level, and
# each region holds at least 64 registers, a copy of the gate with the
# same inputs clocks the second region, and every gate then stands at the
# centre of its own registers. A second split, to four gates a unit, made
# the tree above the gates one level deeper and was not kept.
#
# A macro's clock pin never moves to a copy: the copy's latch is a second
# register of the same enable, and a macro input behind it can only be
# paired with the RTL through that copy. Only registers are split; the
# macros stay on the gate itself, which keeps the region nearer to them,
# and their clock chains are built from its tree in post_cts.tcl.
set ::region_distance 80.0
set ::region_sinks    64
set ::region_depth    1
set ::dbu             [[ord::get_db_tech] getDbUnitsPerMicron]

proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc centre_of {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  set count [llength $points]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Two-means on the register positions, seeded with the extreme corners
proc split_regions {points} {
  set first  [lindex $points 0]
  set second [lindex $points 0]
  foreach point $points {
    if {[lindex $point 1] + [lindex $point 2] < [lindex $first 1] + [lindex $first 2]} {
      set first $point
    }
    if {[lindex $point 1] + [lindex $point 2] > [lindex $second 1] + [lindex $second 2]} {
      set second $point
    }
  }
  set centre_a [lrange $first 1 2]
  set centre_b [lrange $second 1 2]
  for {set round 0} {$round < 20} {incr round} {
    set group_a {}
    set group_b {}
    foreach point $points {
      lassign $point iterm x y
      set to_a [expr {hypot($x - [lindex $centre_a 0], $y - [lindex $centre_a 1])}]
      set to_b [expr {hypot($x - [lindex $centre_b 0], $y - [lindex $centre_b 1])}]
      if {$to_a <= $to_b} {
        lappend group_a $point
      } else {
        lappend group_b $point
      }
    }
    if {[llength $group_a] == 0 || [llength $group_b] == 0} {
      break
    }
    set centre_a [centre_of $group_a]
    set centre_b [centre_of $group_b]
  }
  list $group_a $group_b
}

# One gate and its registers, split when the two halves lie far apart
proc is_macro_pin {point} {
  [[[lindex $point 0] getInst] getMaster] isBlock
}

proc place_gate {inst points depth} {
  set block [ord::get_db_block]
  set registers {}
  set macros {}
  foreach point $points {
    if {[is_macro_pin $point]} {
      lappend macros $point
    } else {
      lappend registers $point
    }
  }
  lassign [split_regions $registers] group_a group_b
  # The gate keeps the region whose centre lies nearer to its macros
  if {[llength $macros] > 0 && [llength $group_a] > 0 && [llength $group_b] > 0} {
    lassign [centre_of $macros] mx my
    lassign [centre_of $group_a] ax ay
    lassign [centre_of $group_b] bx by
    if {abs($bx - $mx) + abs($by - $my) < abs($ax - $mx) + abs($ay - $my)} {
      lassign [list $group_b $group_a] group_a group_b
    }
  }
  if {$depth < $::region_depth && [llength $group_a] >= $::region_sinks && [llength $group_b] >= $::region_sinks} {
    lassign [centre_of $group_a] ax ay
    lassign [centre_of $group_b] bx by
    set distance [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
    if {$distance > $::region_distance} {
      set base [$inst getName]
      regsub {_region[0-9]+$} $base {} base
      set number [incr ::region_count($base)]
      set copy [odb::dbInst_create $block [$inst getMaster] ${base}_region$number]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && $pin ne "GCLK" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      set region_net [odb::dbNet_create $block [[[$inst findITerm GCLK] getNet] getName]_region$number]
      [$copy findITerm GCLK] connect $region_net
      foreach point $group_b {
        if {[is_macro_pin $point]} {
          utl::error FLW 943 "Macro clock pin of [[[lindex $point 0] getInst] getName] given to gate copy [$copy getName]."
        }
        [lindex $point 0] connect $region_net
      }
      $copy setPlacementStatus PLACED
      puts [format "Pre-CTS: %s split, %d and %d registers, centres %.0f um apart." \
        [$inst getName] [llength $group_a] [llength $group_b] $distance]
      place_gate $inst [concat $group_a $macros] [expr {$depth + 1}]
      place_gate $copy $group_b [expr {$depth + 1}]
      return
    }
  }
  lassign [centre_of $points] x y
  $inst setLocation $x $y
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set points [sink_points [[$inst findITerm GCLK] getNet]]
  if {[llength $points] > 0} {
    place_gate $inst $points 0
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers around them. Their clock pins are taken off the
# clock here and hung on the register tree in post_cts.tcl.
#
# A macro with a clock gate of its own (a frame bank) would have the gate
# as a leaf of the tree and its chain behind it, a gate and a chain late.
# Such a gate is taken off the clock with the macro, and post_cts.tcl
# places it at the head of the macro's chain, at its tap on the tree.
proc own_gate {net} {
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "NULL" || $loads != 1 || ![string match ICG* [[$driver getMaster] getName]]} {
    return NULL
  }
  return $driver
}

set ::macro_clock_nets [dict create]
set ::macro_gates      [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net       [$clock_pin getNet]
  set gate      [own_gate $net]
  if {$gate ne "NULL"} {
    set gate_clock [$gate findITerm CLK]
    dict set ::macro_gates [$inst getName] [$gate getName]
    dict set ::macro_clock_nets [$inst getName] [[$gate_clock getNet] getName]
    $gate_clock disconnect
  } else {
    dict set ::macro_clock_nets [$inst getName] [$net getName]
  }
  $clock_pin disconnect
}
puts "Pre-CTS: [dict size $::macro_clock_nets] macro clock pins taken off the clock,\
  [dict size $::macro_gates] with their own clock gates."
