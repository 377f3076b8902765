# ============================================================================
# power_windows.tcl
# Standard-cell power of one workload window
# ============================================================================

# ---------------------------------------------------------------- design

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(POWER_ODB)] && $::env(POWER_ODB) ne ""} {
  read_db $::env(POWER_ODB)
} else {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
}

# The flow's SDC names the slow-corner library for its port driving cells.
# That library is not read, because the router would then take the delays of
# its cells from it, so the driving cells are taken from the typical one.
set sdc_in [open $::env(POWER_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_count [regsub -all {(-library \S+)_SS_nldm_} $sdc_text {\1_TT_nldm_} sdc_text]
set sdc_out [open $::env(POWER_OUT)/typical.sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
puts "POWER sdc_libraries_renamed $sdc_count"
read_sdc $::env(POWER_OUT)/typical.sdc
read_spef $::env(POWER_SPEF)

# A driver without parasitics is allowed only on a net that nothing reads
report_parasitic_annotation -report_unannotated > $::env(POWER_OUT)/parasitics.rpt
set report_in [open $::env(POWER_OUT)/parasitics.rpt]
set loaded 0
foreach line [split [read $report_in] "\n"] {
  if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    set sinks [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$sinks > 0} {
      puts "POWER no_parasitics $name"
      incr loaded
    }
  }
}
close $report_in
puts "POWER loaded_nets_without_parasitics $loaded"

# Cells without a Liberty view are left out of report_power, so each such
# master is listed for the judge.
array set unbound {}
foreach cell [get_cells *] {
  if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
    set unbound([get_property $cell ref_name]) 1
  }
}
foreach master [lsort [array names unbound]] {
  puts "POWER no_liberty $master"
}

# ---------------------------------------------------------------- clock network

# Every cell on a clock network is given a class for the judge's breakdown,
# by a walk from each clock source. Buffers and inverters carry a branch on,
# a clock gate starts a gated branch, and registers and macros end it.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set classes [dict create]
set work {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend work [list [get_nets -of_objects $source] ungated]
  }
}
while {[llength $work] > 0} {
  set work [lassign $work item]
  lassign $item net branch
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $classes $name] || [get_property $cell is_memory]} {
      continue
    }
    if {[get_property $cell is_clock_gate]} {
      dict set classes $name gate
      set next gated
    } elseif {[dict exists $registers $name]} {
      dict set classes $name ${branch}_register
      continue
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set classes $name ${branch}_buffer
      set next $branch
    } else {
      dict set classes $name ${branch}_logic
      set next $branch
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ne ""} {
        lappend work [list $output_net $next]
      }
    }
  }
}
set classes_out [open $::env(POWER_OUT)/classes.txt w]
dict for {name class} $classes {
  puts $classes_out "$class $name"
}
close $classes_out
puts "POWER clock_network_cells [dict size $classes]"

# ---------------------------------------------------------------- activity

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_OUT)/annotation.rpt

# ---------------------------------------------------------------- power

report_power -digits 6 > $::env(POWER_OUT)/power.rpt
report_power -digits 6 -instances [get_cells -filter "is_memory == false"] -format json \
  > $::env(POWER_OUT)/instances.json

# The macros are reported one by one, so that the judge can take them off
# the total and check the result against the total less the macro group.
report_power -digits 6 -instances [get_cells -filter "is_memory == true"] \
  > $::env(POWER_OUT)/macros.rpt

# Toggle density of each macro's clock pin, from the run's activity
foreach cell [get_cells -filter "is_memory == true"] {
  set pin {}
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate lib_pin_name] eq "clk"} {
      lappend pin $candidate
    }
  }
  if {[llength $pin] != 1} {
    puts "POWER macro_clock [get_full_name $cell] missing"
    continue
  }
  lassign [get_property $pin activity] density duty origin
  puts "POWER macro_clock [get_full_name $cell] $density $origin"
}
