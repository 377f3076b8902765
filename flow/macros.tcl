# ============================================================================
# macros.tcl
# Frame bank and tile buffer placement
# ============================================================================

# fakeram pins all lie on the west edge of the macro (R0). A column mirrored
# about its vertical axis (MY) has its pins facing east.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set site_width 0.054
set row_height 0.270

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# A macro's corner is rounded to the site and row grid of the core,
# towards its lower left so that a macro against the north or east edge
# stays inside. place_macro then moves it by less than a track so that its
# pins lie on the M4 tracks.
proc snap_x {x} {
  expr {$::core_llx + $::site_width * floor(($x - $::core_llx) / $::site_width + 1e-6)}
}

proc snap_y {y} {
  expr {$::core_lly + $::row_height * floor(($y - $::core_lly) / $::row_height + 1e-6)}
}

proc place_on_grid {inst x y orient} {
  set x [snap_x $x]
  set y [snap_y $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Soft blockage along the pin edge of a macro, which keeps global
# placement clear of the escape wiring of its 500-odd pins. It must be soft,
# because the end caps and taps at the ends of the cut rows stand inside
# it, and DEF allows no density limit on a soft blockage.
proc pin_edge_blockage {inst depth} {
  set box  [$inst getBBox]
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {round($depth * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {$x1 + $span}]
  } else {
    set x2 [$box xMin]
    set x1 [expr {$x2 - $span}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Frame banks
# ----------------------------------------------------------------------------

# Eight banks, physical index 4 * set + position, position 2 * line[0] +
# sample[0]. The even-line positions 0 and 1 form the west group and the
# odd-line positions 2 and 3 the east group. In each group set 0 stands in
# the west column facing east and set 1 in the east column facing west, so
# both face the read hub in the channel between them, and each row pairs
# the same position of the two sets. A bank's set and position are read
# from its instance name (s<set> ... p<position>); failing that, the
# names in dictionary order are taken as the physical index.

set banks [macros_of fakeram7_256x256]
if {[llength $banks] != 8} {
  utl::error FLW 910 "Expected 8 fakeram7_256x256 frame banks, found [llength $banks]."
}

set bank_width   33.250
set bank_height  84.000
set hub_channel  20.000

set group_width  [expr {2 * $bank_width + $hub_channel}]
set group_llx    [dict create 0 $core_llx 1 [expr {$core_urx - $group_width}]]
set top_lly      [snap_y [expr {$core_ury - $bank_height}]]
set row_lly      [dict create 0 $top_lly 1 [snap_y [expr {$top_lly - $bank_height}]]]

foreach inst $banks index {0 1 2 3 4 5 6 7} {
  if {[regexp {s(\d)\D*p(\d)} [$inst getName] -> set position]} {
    set index [expr {4 * $set + $position}]
  }
  set set      [expr {$index / 4}]
  set position [expr {$index % 4}]
  set group    [expr {$position / 2}]
  set row      [expr {$position % 2}]

  set y [dict get $row_lly $row]
  if {$set == 0} {
    set x [dict get $group_llx $group]
    place_on_grid $inst $x $y MY
  } else {
    set x [expr {[dict get $group_llx $group] + $bank_width + $hub_channel}]
    place_on_grid $inst $x $y R0
  }
  pin_edge_blockage $inst 4.0
}

# ----------------------------------------------------------------------------
# Tile buffers
# ----------------------------------------------------------------------------

# The two ping-pong buffers stand at the south centre, above a band for the
# stream registers, facing each other across the tile port channel.

set buffers [macros_of fakeram_256x64]
if {[llength $buffers] != 2} {
  utl::error FLW 911 "Expected 2 fakeram_256x64 tile buffers, found [llength $buffers]."
}

set buffer_width  16.720
set tile_channel  20.000
set stream_band   16.000

set centre [expr {($core_llx + $core_urx) / 2}]
set y      [expr {$core_lly + $stream_band}]

place_on_grid [lindex $buffers 0] [expr {$centre - $tile_channel / 2 - $buffer_width}] $y MY
place_on_grid [lindex $buffers 1] [expr {$centre + $tile_channel / 2}] $y R0
foreach inst $buffers {
  pin_edge_blockage $inst 4.0
}
