# ============================================================================
# picture.tcl
# Layout picture of a DEF
# ============================================================================

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(DEF)

# The grid hides the cells, and display controls work only with a window,
# so the supply wires and pins are dropped from this session before the
# picture.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# About 1,500 pixels across the die, unless PIXELS asks for fewer
set pixels 1500
if {[info exists ::env(PIXELS)]} {
  set pixels $::env(PIXELS)
}
set die   [$block getDieArea]
set width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / $pixels}] $::env(IMAGE)
