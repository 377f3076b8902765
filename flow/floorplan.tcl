# ============================================================================
# floorplan.tcl
# Core and die outline from the starting netlist
# ============================================================================

# The core holds the cells and the macros at 63% starting utilization in a
# 3:2 rectangle, wider than tall. Its height is a whole number of rows and
# its width a whole number of sites. The die adds an 8-row margin for the
# pins and the grid's edge.

# The stock step repairs timing after this hook without a dont_use list
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# The stock step gives every load of a tie cell a new tie right after the
# pin hook, which would replace both ties of each revision bit. Under
# dont_touch each tie and its bit net stay as synthesized, the unused tie
# unloaded, so that a metal-only change can still flip the bit.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[string match *gen_revision* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $net setDoNotTouch 1
      }
    }
    incr revision_ties
  }
}
if {$revision_ties != 16} {
  error "revision ties: $revision_ties cells found, 16 expected"
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Starting area
# ----------------------------------------------------------------------------

# Every flop is counted at the size of its scan twin, which replaces it
# right after this step, so the outline holds the netlist that placement
# starts from.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set utilization  0.63
set aspect       1.5
set margin       [expr {8 * $row_height}]

set core_area    [expr {($cell_area + $macro_area) / $utilization}]
set rows         [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set core_height  [expr {$rows * $row_height}]
set sites        [expr {int(ceil($aspect * $core_height / $site_width))}]
set core_width   [expr {$sites * $site_width}]

set core_llx     $margin
set core_lly     $margin
set core_urx     [expr {$margin + $core_width}]
set core_ury     [expr {$margin + $core_height}]
set die_urx      [expr {$core_urx + $margin}]
set die_ury      [expr {$core_ury + $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 $die_urx $die_ury]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
