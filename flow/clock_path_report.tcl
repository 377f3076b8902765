# ============================================================================
# clock_path_report.tcl
# Stage-by-stage clock paths of the extreme registers
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set output   [open $::env(OUT) w]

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
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

set block  [ord::get_db_block]
set origin [get_property [get_ports clk] arrival_max_rise]

# ----------------------------------------------------------------------------
# Extreme register clock pins
# ----------------------------------------------------------------------------

set low ""
set high ""
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$low eq "" || $arrival < $low} {
    set low $arrival
    set low_pin [get_full_name $pin]
  }
  if {$high eq "" || $arrival > $high} {
    set high $arrival
    set high_pin [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Path walk
# ----------------------------------------------------------------------------

# Each stage is one driver: the wire from the driver's output to the next
# input on the path, then the next cell from its input to its output. The
# walk goes back from the register pin to the clk port.
proc pin_point {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    return "port"
  }
  lassign [$iterm getAvgXY] found x y
  set unit [[$block getDb] getDbuPerMicron]
  return [format "%.1f,%.1f" [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

proc clock_path {sink_name} {
  set block  [ord::get_db_block]
  set stages {}
  set input  $sink_name
  while {1} {
    set pin    [get_pins $input]
    set net    [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction==output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      set driver [get_ports -of_objects $net]
      set driver_name [get_full_name $driver]
    } else {
      set driver_name [get_full_name $driver]
    }
    set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
    set wire  [expr {[get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]
    set dbnet [$block findNet [get_full_name $net]]
    set length 0.0
    if {$dbnet ne "NULL" && [$dbnet getWire] ne "NULL"} {
      set length [expr {[[$dbnet getWire] getLength] / double([[$block getDb] getDbuPerMicron])}]
    }
    lappend stages [list wire $driver_name $input $loads $wire $length]
    if {[string first / $driver_name] < 0} {
      break
    }
    set cell     [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set master   [get_property $cell ref_name]
    set cell_input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction==input"] {
      set port [get_property $candidate lib_pin_name]
      if {$port in {A CLK}} {
        set cell_input [get_full_name $candidate]
      }
    }
    set delay [expr {[get_property $driver arrival_max_rise] - [get_property [get_pins $cell_input] arrival_max_rise]}]
    lappend stages [list cell $cell_name $master [pin_point $driver_name] $delay]
    set input $cell_input
  }
  return [lreverse $stages]
}

proc write_path {title sink_name} {
  set origin [get_property [get_ports clk] arrival_max_rise]
  puts $::output "$title $sink_name, [format %.2f [expr {[get_property [get_pins $sink_name] arrival_max_rise] - $origin}]] ps"
  puts $::output [format "  %-6s %9s %9s  %-28s %8s %s" stage delay arrival master_or_loads wire_um object]
  set time 0.0
  foreach stage [clock_path $sink_name] {
    if {[lindex $stage 0] eq "cell"} {
      lassign $stage kind name master point delay
      set time [expr {$time + $delay}]
      puts $::output [format "  %-6s %9.2f %9.2f  %-28s %8s %s at %s" cell $delay $time $master "" $name $point]
    } else {
      lassign $stage kind driver sink loads delay length
      set time [expr {$time + $delay}]
      puts $::output [format "  %-6s %9.2f %9.2f  %-28s %8.1f %s to %s" wire $delay $time "$loads loads" $length $driver $sink]
    }
  }
  puts $::output ""
}

puts $::output "corner $corner, clk, rising edge, no derates"
write_path latest   $high_pin
write_path earliest $low_pin
close $output
