# ============================================================================
# macro_clocks.tcl
# Macro clock aims, arrivals and bank path slack
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner \
        [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
switch $::env(STAGE) {
  grt   { estimate_parasitics -global_routing }
  route {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF)
    }
  }
  cts   { estimate_parasitics -placement }
  default { error "Unknown stage $::env(STAGE), expected cts, grt or route." }
}

# ----------------------------------------------------------------------------
# Aim and arrival of each macro clock pin
# ----------------------------------------------------------------------------

# The aim is that of post_cts.tcl: the mean clock arrival of the registers
# that capture the read data, less 40 ps. Where the read data passes logic
# first, every register within 40 um of the clock pin stands in, of
# whichever tree. The FF aim is formed the same way from FF arrivals.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc capture_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend registers [[$load getInst] getName]
      }
    }
  }
  if {[llength $registers] > 0} {
    return $registers
  }
  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach other [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set other_box [$other getBBox]
    set x [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
    set y [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
    if {abs($x - $pin_x) + abs($y - $pin_y) < 40 * $::dbu} {
      lappend registers [$other getName]
    }
  }
  return $registers
}

proc worst_slack {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

puts [format "%-46s %7s %7s %7s %7s %7s %7s %7s %7s %7s" \
  macro ss_aim ss_arr ss_miss ff_aim ff_arr ff_miss read write hold_in]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $macros] {
  lassign $entry name inst
  set registers [capture_registers $inst]
  if {[llength $registers] == 0} {
    error "No register found for the aim of $name."
  }
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [get_property [get_pins $register/CLK] $property]}]
    }
    set aim($corner)     [expr {$sum / [llength $registers] - 40.0}]
    set arrival($corner) [get_property [get_pins $name/clk] $property]
  }
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set read   [find_timing_paths -from [get_pins $name/clk] -path_delay max -corner slow]
  set write  [find_timing_paths -to $inputs -path_delay max -corner slow]
  set hold   [find_timing_paths -to $inputs -path_delay min -corner fast]
  puts [format "%-46s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7s %7s %7s" $name \
    $aim(slow) $arrival(slow) [expr {$arrival(slow) - $aim(slow)}] \
    $aim(fast) $arrival(fast) [expr {$arrival(fast) - $aim(fast)}] \
    [worst_slack $read] [worst_slack $write] [worst_slack $hold]]
}

if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}
