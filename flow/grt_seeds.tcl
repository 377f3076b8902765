# ============================================================================
# grt_seeds.tcl
# Global route overflow of single seeds, for study
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# The layers of flow/config.mk and the platform, then the flow's own
# capacity settings
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/pre_grt.tcl

# ----------------------------------------------------------------------------
# One route a seed
# ----------------------------------------------------------------------------

foreach seed $::env(SEEDS) {
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set_global_routing_random -seed $seed
  global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $::env(OUT)/congestion_seed$seed.rpt
  write_guides $::env(OUT)/route_seed$seed.guide
  set category [$block findMarkerCategory "Global route"]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "Seed $seed: $count gcell edges over capacity"
  if {$category ne "NULL"} {
    foreach marker [$category getMarkers] {
      set box [$marker getBBox]
      puts [format "Seed %d: marker at (%.2f, %.2f) - (%.2f, %.2f) um, %s" $seed \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$marker getComment]]
    }
  }
}
