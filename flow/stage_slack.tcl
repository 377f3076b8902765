# ============================================================================
# stage_slack.tcl
# Worst slack at each normalizer and warp pipeline stage
# ============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Stages in pipeline order
# ----------------------------------------------------------------------------

set stages [list in_stage u_normalizer.in_stage_*]
for {set n 1} {$n <= 4} {incr n} {
  lappend stages mul_stage$n u_normalizer.mul_stage${n}_*
}
for {set n 1} {$n <= 15} {incr n} {
  lappend stages sqrt_stage$n u_normalizer.sqrt_stage$n.*
}
lappend stages div_stage0 u_normalizer.div_stage0_*
for {set n 1} {$n <= 8} {incr n} {
  lappend stages div_stage$n u_normalizer.div_stage$n.*
}
lappend stages norm u_normalizer.norm_*
for {set n 1} {$n <= 14} {incr n} {
  lappend stages wb_s$n u_mosaic.u_warp.wb_s${n}_*
}

# Every normalizer register and every warp register named wb_s* must fall
# in exactly one stage, so that a deeper pipeline cannot drop out of the
# table unseen.
set owned {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match u_normalizer.* $name] || [string match u_mosaic.u_warp.wb_s* $name]} {
    dict set owned $name {}
  }
}

# ----------------------------------------------------------------------------
# Worst data pin slack by stage
# ----------------------------------------------------------------------------

# Only the D pins are taken. With scan_en held low the SI pins capture
# nothing, and their paths are timed in shift mode.
set report [open $::env(REPORT) w]
set failures 0
foreach {stage pattern} $stages {
  set registers 0
  set timed 0
  set setup_worst ""
  set hold_worst ""
  set setup_endpoint -
  set hold_endpoint -
  foreach name [dict keys $owned] {
    if {![string match $pattern $name]} {
      continue
    }
    dict lappend owned $name $stage
    incr registers
    set cell [get_cells $name]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "D"} {
        continue
      }
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$setup eq "INF" || $hold eq "INF"} {
        continue
      }
      incr timed
      if {$setup_worst eq "" || $setup < $setup_worst} {
        set setup_worst $setup
        set setup_endpoint [get_full_name $pin]
      }
      if {$hold_worst eq "" || $hold < $hold_worst} {
        set hold_worst $hold
        set hold_endpoint [get_full_name $pin]
      }
    }
  }
  if {$timed == 0} {
    set setup_worst -
    set hold_worst -
    incr failures
    puts "stage $stage: no timed register matches $pattern"
  } else {
    set setup_worst [format %.1f $setup_worst]
    set hold_worst [format %.1f $hold_worst]
  }
  puts $report [join [list stage $stage $pattern $registers $timed \
                        $setup_worst $setup_endpoint $hold_worst $hold_endpoint] "\t"]
}

set loose 0
dict for {name found} $owned {
  if {[llength $found] != 1} {
    incr loose
    if {$loose <= 20} {
      puts "register $name falls in [llength $found] stages: $found"
    }
  }
}
puts $report [join [list end [expr {[llength $stages] / 2}] $loose] "\t"]
close $report

if {$failures > 0 || $loose > 0} {
  error "$failures stages without a timed register, $loose registers outside exactly one stage"
}
