# ============================================================================
# spares.tcl
# Spare cell clusters and revision tie sites
# ============================================================================

# Every cluster and the revision ties are fixed at sites chosen here, after
# the taps and the grid, so that placement, repair and fill work around
# them. Spare inputs hang on their cluster's TIELO and outputs stay open.

# The flow sources this hook inside a procedure, so the tables that the
# procedures below share are declared global.
global rows taken

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Kind, number within the cluster and master, in their order along the row
set cluster_cells {
  inv    1  INVx1_ASAP7_75t_R
  inv    2  INVx2_ASAP7_75t_R
  inv    3  INVx2_ASAP7_75t_L
  buf    1  BUFx2_ASAP7_75t_R
  buf    2  BUFx2_ASAP7_75t_L
  nand2  1  NAND2x1_ASAP7_75t_R
  nand2  2  NAND2x2_ASAP7_75t_R
  nor2   1  NOR2x1_ASAP7_75t_R
  nor2   2  NOR2x2_ASAP7_75t_R
  aoi21  1  AOI21x1_ASAP7_75t_R
  oai21  1  OAI21x1_ASAP7_75t_R
  oai22  1  OAI22x1_ASAP7_75t_R
  ao32   1  AO32x1_ASAP7_75t_R
  dff    1  DFFHQNx1_ASAP7_75t_R
  tiehi  1  TIEHIx1_ASAP7_75t_R
  tielo  1  TIELOx1_ASAP7_75t_R
}

set cluster_width 0
foreach {kind number name} $cluster_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "Spare master $name not found."
  }
  incr cluster_width [$master getWidth]
}

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

# Rows are already cut around the macros and their halos, so free space is
# each row less the taps, end caps and whatever this script has placed.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                     [$site getWidth] [$row getOrient]]
}

array set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Lower left corner of the free run of $width nearest to ($x, $y), as
# {x row distance}, in database units.
proc nearest_free_run {x y width} {
  global rows taken
  set best {}
  set best_distance inf
  foreach row $rows {
    lassign $row xmin ymin xmax ymax site_width orient
    set dy [expr {abs(($ymin + $ymax) / 2.0 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set used {}
    if {[info exists taken($ymin)]} {
      set used [lsort -integer -index 0 $taken($ymin)]
    }
    set start $xmin
    foreach span [concat $used [list [list $xmax $xmax]]] {
      lassign $span used_min used_max
      set stop [expr {min($used_min, $xmax)}]
      if {$stop - $start >= $width} {
        set want [expr {$x - $width / 2.0}]
        set want [expr {max($start, min($want, $stop - $width))}]
        set sites [expr {int(ceil(($want - $xmin) / double($site_width)))}]
        set left [expr {$xmin + $sites * $site_width}]
        if {$left + $width > $stop} {
          set left [expr {$left - $site_width}]
        }
        if {$left >= $start} {
          set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $left $row $distance]
          }
        }
      }
      set start [expr {max($start, $used_max)}]
    }
  }
  if {$best eq {}} {
    utl::error FLW 931 "No free row run of [expr {$width / 1000.0}] um near ($x, $y)."
  }
  return $best
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# The outline hook has already checked their number and kept them apart
# from the tie fanout repair.
set revision_named {}
foreach inst [$block getInsts] {
  if {[string match *gen_revision* [$inst getName]]} {
    lappend revision_named [list [$inst getName] $inst]
  }
}
set revision_insts {}
foreach pair [lsort -dictionary -index 0 $revision_named] {
  lappend revision_insts [lindex $pair 1]
}

set revision_report [open $::env(RESULTS_DIR)/revision_sites.txt w]
puts $revision_report "# instance master x_um y_um orient"
lassign $::env(EFOV_REVISION_SITE) target_x target_y
set width 0
foreach inst $revision_insts {
  incr width [[$inst getMaster] getWidth]
}
lassign [nearest_free_run [expr {$target_x * $dbu}] [expr {$target_y * $dbu}] $width] left row
lassign $row xmin ymin xmax ymax site_width orient
set x $left
foreach inst $revision_insts {
  $inst setOrient $orient
  $inst setLocation $x $ymin
  $inst setPlacementStatus FIRM
  puts $revision_report [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($ymin) / $dbu}] $orient]
  incr x [[$inst getMaster] getWidth]
}
lappend taken($ymin) [list $left $x]
close $revision_report
puts "Revision ties: [llength $revision_insts] fixed near $::env(EFOV_REVISION_SITE) um"

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set pitch [expr {round($::env(EFOV_SPARE_PITCH) * $dbu)}]
set columns [expr {round(double([$core dx]) / $pitch)}]
set grid_rows [expr {round(double([$core dy]) / $pitch)}]
set half_pitch [expr {$pitch / 2.0}]

# Grid points off the macros take their run first. A point on a macro or
# its halo then takes the nearest free run left, and is dropped where a
# cluster already stands within half a pitch of that run, so that the
# channels between the banks, which the clock tree and the hubs need, do
# not collect the clusters of the banks on both sides.
set plan {}
set placed_centres {}
set dropped {}
foreach pass {free moved} {
  for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set target_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set target_y [expr {[$core yMin] + ($row_index + 0.5) * [$core dy] / $grid_rows}]
      set run [nearest_free_run $target_x $target_y $cluster_width]
      set off_grid [expr {[lindex $run 2] > $pitch / 4.0}]
      if {($pass eq "free") == $off_grid} {
        continue
      }
      set centre_x [expr {[lindex $run 0] + $cluster_width / 2.0}]
      set centre_y [lindex $run 1 1]
      if {$off_grid} {
        set near 0
        foreach centre $placed_centres {
          if {hypot([lindex $centre 0] - $centre_x, [lindex $centre 1] - $centre_y) < $half_pitch} {
            set near 1
          }
        }
        if {$near} {
          lappend dropped [format "c%02d_%02d" $column $row_index]
          continue
        }
      }
      lappend placed_centres [list $centre_x $centre_y]
      lappend plan [list [format "spare_c%02d_%02d" $column $row_index] $run]
      lassign $run left row
      lappend taken([lindex $row 1]) [list $left [expr {$left + $cluster_width}]]
    }
  }
}

set spare_count 0
foreach entry $plan {
  lassign $entry prefix run
  lassign $run left row
  lassign $row xmin ymin xmax ymax site_width orient

  set x $left
  set insts {}
  foreach {kind number name} $cluster_cells {
    set suffix [expr {$kind in {tiehi tielo} ? $kind : "${kind}_$number"}]
    set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$suffix]
    $inst setOrient $orient
    $inst setLocation $x $ymin
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    lappend insts $inst
    set cell($kind) $inst
  }

  # Tie nets
  set low  [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [$cell(tielo) findITerm L] connect $low
  [$cell(tiehi) findITerm H] connect $high
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $low
      }
    }
  }

  # A dont_touch flop stops the tree builder, so the flop stays free
  # and is kept by its dont_touch tie net alone.
  foreach inst $insts {
    if {![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr spare_count [llength $insts]
}

global_connect
puts [format "Spare cells: %d in %d clusters of %d, pitch %.1f um, grid %d x %d, dropped beside a cluster: %s" \
  $spare_count [llength $plan] [expr {[llength $cluster_cells] / 3}] $::env(EFOV_SPARE_PITCH) \
  $columns $grid_rows [expr {[llength $dropped] ? [join $dropped] : "none"}]]
