# ============================================================================
# flow_checks.tcl
# Placement, supply, routing and slack of the final layout
# ============================================================================

set platform $::env(PLATFORM_DIR)
set work     $::env(WORK_DIR)
set output   [open $::env(OUT) w]

proc record {key value} {
  puts $::output "$key = $value"
  flush $::output
}

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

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
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

set placement_report $work/placement.rpt
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  set faults 0
  if {[file exists $placement_report]} {
    set channel [open $placement_report]
    set faults [regexp -all {"sources":} [read $channel]]
    close $channel
  }
  record placement_faults [expr {max($faults, 1)}]
  puts "check_placement: $message"
} else {
  record placement_faults 0
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# FIRM is the status that macro placement leaves, locked against the
# placer and written to DEF as FIXED, so every fixed status is accepted.
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set unplaced 0
set not_fixed 0
set outside 0
set off_grid 0
foreach inst $macros {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    incr unplaced
    puts "Macro $name is not placed."
  }
  if {![$inst isFixed]} {
    incr not_fixed
    puts "Macro $name is $status, not fixed."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
    puts "Macro $name lies outside the core."
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    incr off_grid
    puts "Macro $name is off the $grid-unit manufacturing grid."
  }
}
set overlaps 0
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
      puts "Macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap."
    }
  }
}
record macros [llength $macros]
record macro_unplaced $unplaced
record macro_not_fixed $not_fixed
record macro_outside_core $outside
record macro_off_grid $off_grid
record macro_overlaps $overlaps

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    record power_grid_$net_name missing
  } elseif {[catch {check_power_grid -net $net_name -error_file $work/power_grid_$net_name.rpt} message]} {
    record power_grid_$net_name disconnected
    puts "check_power_grid $net_name: $message"
  } else {
    record power_grid_$net_name connected
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "Net [$net getName] has no routing."
  }
}
record signal_nets $signal_nets
record unrouted_nets $unrouted

set drc_report $work/drc.rpt
drt::check_drc -output_file $drc_report -marker_name flow_checks
set category [$block findMarkerCategory flow_checks]
if {$category eq "NULL"} {
  error "The router's check left no marker category."
}
record drc_violations [$category getMarkerCount]
set channel [open $drc_report]
record drc_report_entries [regexp -all {violation type:} [read $channel]]
close $channel

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      error "No $check path at the $corner corner."
    }
    record ${check}_slack_$corner [format %.2f $worst]
    record ${check}_endpoint_$corner $endpoint
  }
}

record complete 1
close $output
