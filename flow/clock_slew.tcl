# ============================================================================
# clock_slew.tcl
# Clock pin slew of the final layout at the typical corner
# ============================================================================

# Every register, clock gate and macro clock pin (CLK, clk) is held to
# CLOCK_SLEW_LIMIT (ps) at the typical corner, with the extracted
# parasitics of the final report. The session ends in an error if a pin
# is over the limit.

set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/*_TT_nldm_*.lib*]] {
  if {[regexp {_(RVT|LVT|SLVT)_TT_} $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set limit $::env(CLOCK_SLEW_LIMIT)
set worst 0.0
set worst_pin ""
set over 0
set pins 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  incr pins
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
  }
}
if {$pins == 0} {
  error "No clock pin found."
}
puts [format "Clock pins at TT: %d, worst slew %.1f ps at %s, %d over %.0f ps" \
  $pins $worst $worst_pin $over $limit]
if {$over > 0} {
  error "$over clock pins over the $limit ps slew limit at TT."
}
