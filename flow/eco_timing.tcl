# ============================================================================
# eco_timing.tcl
# Slack and electrical limits for the metal-only ECO
# ============================================================================

proc eco_read_libraries {} {
  define_corners slow typ fast
  foreach {corner variable} {slow SLOW_LIBS typ TYP_LIBS fast FAST_LIBS} {
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
}

proc eco_worst {corner delay} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 975 "No timing path at corner $corner ($delay)."
  }
  return $worst
}

# Times the loaded layout in the functional mode and then in shift mode,
# and returns the figures that fail: setup at SS, hold at every corner,
# and pins over their Liberty slew or load limit. The shift constraints
# replace the functional ones, so this is the last timing of a session.
proc eco_timing {label report} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_OUT)
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(SPEF_OUT)
  }
  set failures {}

  # Functional mode
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set setup {}
  set hold {}
  foreach corner {slow typ fast} {
    lappend setup [eco_worst $corner max]
    lappend hold [eco_worst $corner min]
  }
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  puts $report [format "%-7s func   setup SS %7.2f TT %7.2f FF %7.2f ps  hold SS %6.2f TT %6.2f FF %6.2f ps  slew %d  load %d" \
    $label {*}$setup {*}$hold $slew $load]
  if {[lindex $setup 0] < 0} {
    lappend failures "func setup at SS [lindex $setup 0] ps"
  }
  foreach corner {SS TT FF} slack $hold {
    if {$slack < 0} {
      lappend failures "func hold at $corner $slack ps"
    }
  }

  # Shift mode, hold only
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode shift
  set_propagated_clock [all_clocks]
  set hold {}
  foreach corner {slow typ fast} {
    lappend hold [eco_worst $corner min]
  }
  set slew_shift [sta::max_slew_violation_count]
  set load_shift [sta::max_capacitance_violation_count]
  foreach corner {SS TT FF} slack $hold {
    if {$slack < 0} {
      lappend failures "shift hold at $corner $slack ps"
    }
  }

  # The scan enable tree carries a constant in both modes. Freed, it is
  # timed for slew and load as sign-off reads it.
  unset_case_analysis [get_ports scan_en]
  set slew_free [sta::max_slew_violation_count]
  set load_free [sta::max_capacitance_violation_count]
  puts $report [format "%-7s shift  hold SS %6.2f TT %6.2f FF %6.2f ps  slew %d  load %d, scan_en free slew %d  load %d" \
    $label {*}$hold $slew_shift $load_shift $slew_free $load_free]

  foreach {mode count kind} [list func $slew slew func $load load shift $slew_shift slew \
                               shift $load_shift load "scan_en free" $slew_free slew \
                               "scan_en free" $load_free load] {
    if {$count > 0} {
      lappend failures "$count pins over their $kind limit ($mode)"
    }
  }
  flush $report
  return $failures
}
