# ============================================================================
# clock_tree_report.tcl
# Clock latency and skew of the routed tree at one corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set output   [open $::env(OUT) w]

proc record {key value} {
  puts $::output "$key = $value"
  flush $::output
}

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
record corner $corner

# ----------------------------------------------------------------------------
# Skew as the timer reports it
# ----------------------------------------------------------------------------

# report_clock_skew takes the pairs of clock pins joined by a path, clock
# gate enables included, with the SDC's derates, uncertainty and CRPR. It
# is recorded beside the arrival spread below, which is what is judged.
foreach clock_name {clk rclk} {
  with_output_to_variable text {report_clock_skew -clock $clock_name}
  if {![regexp {(-?[0-9.]+) setup skew} $text -> skew]} {
    error "No setup skew in report_clock_skew for $clock_name."
  }
  regexp {source latency (\S+)} $text -> source
  regexp {target latency (\S+)} $text -> target
  record ${clock_name}_report_skew $skew
  record ${clock_name}_report_skew_source $source
  record ${clock_name}_report_skew_target $target
}

# ----------------------------------------------------------------------------
# Register clock pin arrivals
# ----------------------------------------------------------------------------

# The latest arrival under the SDC's late derate is kept for information.
# The derates are then removed, so the judged figures are the tree's own
# delays at this corner.
set ::block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend ::block_masters [$master getName]
    }
  }
}

proc register_sinks {clock_name} {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::block_masters} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

proc latest {pins} {
  set worst ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ($worst eq "" || $arrival > $worst)} {
      set worst $arrival
    }
  }
  return $worst
}

foreach clock_name {clk rclk} {
  lassign [register_sinks $clock_name] registers macros
  set origin [get_property [get_ports $clock_name] arrival_max_rise]
  record ${clock_name}_latency_max_derated [format %.2f [expr {[latest $registers] - $origin}]]
}

unset_timing_derate

foreach clock_name {clk rclk} {
  lassign [register_sinks $clock_name] registers macros
  set origin [get_property [get_ports $clock_name] arrival_max_rise]
  set fall_registers [llength [all_registers -fall_clock [get_clocks $clock_name] -clock_pins]]

  foreach group {registers macros} {
    set low ""
    set high ""
    set untimed 0
    foreach pin [set $group] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        incr untimed
        continue
      }
      set latency [expr {$arrival - $origin}]
      if {$low eq "" || $latency < $low} {
        set low $latency
        set low_pin [get_full_name $pin]
      }
      if {$high eq "" || $latency > $high} {
        set high $latency
        set high_pin [get_full_name $pin]
      }
    }
    set prefix ${clock_name}_[string trimright $group s]
    record ${prefix}_sinks [llength [set $group]]
    record ${prefix}_untimed $untimed
    if {$low ne ""} {
      record ${prefix}_latency_min [format %.2f $low]
      record ${prefix}_latency_min_pin $low_pin
      record ${prefix}_latency_max [format %.2f $high]
      record ${prefix}_latency_max_pin $high_pin
      record ${prefix}_skew [format %.2f [expr {$high - $low}]]
    }
  }
  record ${clock_name}_fall_edge_registers $fall_registers
}

record complete 1
close $output
