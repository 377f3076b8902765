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
# logic, up to 120 um from the registers they clock. A gate whose enable
# comes from an input port stays, because that path has only the port's
# share of the period, less the gate's early clock.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set from_port 0
  foreach source [get_fanin -to [get_pins "[$inst getName]/ENA"] -startpoints_only] {
    if {[string first / [get_full_name $source]] < 0} {
      set from_port 1
    }
  }
  if {$from_port} {
    puts "Pre-CTS: [$inst getName] stays beside its enable from a port."
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks > 0} {
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers around them. Their clock pins are taken off the
# clock here and hung on the register tree in post_cts.tcl.
set ::macro_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  dict set ::macro_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "Pre-CTS: [dict size $::macro_clock_nets] macro clock pins taken off the clock."
