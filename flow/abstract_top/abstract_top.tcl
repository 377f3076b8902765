# ============================================================================
# abstract_top.tcl
# Test top that routes to the block abstract
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)

set db     [ord::get_db]
set master [$db findMaster efov]
if {$master eq "NULL"} {
  error "abstract: no macro efov in $::env(ABSTRACT_LEF)"
}

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

# One top port and one net for every signal pin of the block. The supply
# pins are left out, since the chip's grid reaches the straps from above.
set chip  [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip abstract_top]
set inst  [odb::dbInst_create $block $master u_efov]

set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set net  [odb::dbNet_create $block $name]
  set port [odb::dbBTerm_create $net $name]
  $port setIoType [$mterm getIoType]
  [$inst findITerm $name] connect $net
  incr signal_pins
}

# ----------------------------------------------------------------------------
# Die and block placement
# ----------------------------------------------------------------------------

set dbu    [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ABSTRACT_MARGIN) * $dbu)}]
set size   [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::Rect "" 0 0 [expr {$size + 2 * $margin}] [expr {$height + 2 * $margin}]]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The platform's tracks, moved with the block's origin, so that the block
# pins sit on the same tracks as in the block's own layout.
proc shifted_tracks {layer x_offset x_pitch y_offset y_pitch} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($::env(ABSTRACT_MARGIN) * $dbu)}]
  set x [expr {(round($x_offset * $dbu) + $margin) % round($x_pitch * $dbu)}]
  set y [expr {(round($y_offset * $dbu) + $margin) % round($y_pitch * $dbu)}]
  make_tracks $layer -x_offset [expr {double($x) / $dbu}] -x_pitch $x_pitch \
    -y_offset [expr {double($y) / $dbu}] -y_pitch $y_pitch
}

shifted_tracks M9 0.116 0.080 0.116 0.080
shifted_tracks M8 0.116 0.080 0.116 0.080
shifted_tracks M7 0.016 0.064 0.016 0.064
shifted_tracks M6 0.012 0.048 0.016 0.064
shifted_tracks M5 0.012 0.048 0.012 0.048
shifted_tracks M4 0.009 0.036 0.012 0.048
shifted_tracks M3 0.009 0.036 0.009 0.036
shifted_tracks M2 0.009 0.036 0.009 0.036
shifted_tracks M1 0.009 0.036 0.009 0.036

# ----------------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------------

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.48

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1

# ----------------------------------------------------------------------------
# Routed nets and design rules
# ----------------------------------------------------------------------------

set routed   0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    lappend unrouted [$net getName]
  }
}

# The routed top is checked again apart from the router's own last report.
drt::check_drc -output_file $::env(CHECK_REPORT) -marker_name abstract_route
set category [$block findMarkerCategory abstract_route]
if {$category eq "NULL"} {
  error "abstract: the design rule check left no marker category"
}
set channel [open $::env(CHECK_REPORT)]
set entries [regexp -all {violation type:} [read $channel]]
close $channel

set summary [open $::env(SUMMARY) w]
puts $summary "signal_pins $signal_pins"
puts $summary "nets [llength [$block getNets]]"
puts $summary "routed_nets $routed"
puts $summary "unrouted_nets [llength $unrouted]"
puts $summary "drc_markers [$category getMarkerCount]"
puts $summary "drc_check_entries $entries"
foreach name $unrouted {
  puts $summary "unrouted $name"
}
close $summary
write_def $::env(DEF)
puts "abstract route complete"
