# ============================================================================
# eco_hold.tcl
# Hold repair on the routed layout
# ============================================================================

# Hold is repaired before routing to a small margin, set from the loss of
# hold slack between the global-route estimate and the routed extraction
# (runs/hold_1.rst). What the extraction still shows short is repaired
# here: new delay buffers are placed beside their loads, every other cell
# stays where it is, and only the nets of the new buffers are routed again.

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_OUT)
}

# The flow's constraints, with scan_en free, so that the shift paths are
# timed with the functional ones
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set target $::env(HOLD_TARGET)
set report [open $::env(REPORT) w]
puts $report [format "target %.1f ps" $target]
puts $report [format "before worst hold %.2f ps, worst setup %.2f ps" \
  [sta::worst_slack -min] [sta::worst_slack -max]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}

# The filler and decap cells of the route stage are put back afterwards
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && [lsearch -exact $fill_masters $master] < 0} {
    lappend fill_masters $master
  }
}
remove_fillers

# The flow's global-route layers and adjustments (pre_grt.tcl also holds
# scan_en low for its own stage, which is undone here)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/pre_grt.tcl
unset_case_analysis [get_ports scan_en]
global_route -start_incremental

unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $target -setup_margin 0 -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Only the new buffers move
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  if {[dict get $before $name] ne "FIRM"} {
    $inst setPlacementStatus [dict get $before $name]
  }
}

# The new buffers' nets lose their old wires and are routed again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched [$net getName]] < 0} {
      lappend touched [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_route -end_incremental
puts $report [format "added %d buffers on %d nets" [llength $added] [llength $touched]]

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_OUT)
}
set hold  [sta::worst_slack -min]
set setup [sta::worst_slack -max]
puts $report [format "after worst hold %.2f ps, worst setup %.2f ps" $hold $setup]
close $report

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
if {$hold < 0} {
  utl::error FLW 960 "Hold is still [format %.2f $hold] ps short after the routed repair."
}
