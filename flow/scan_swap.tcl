# ============================================================================
# scan_swap.tcl
# Swap every flip-flop for its scan twin
# ============================================================================

# Each DFFHQNxN becomes SDFHxN of the same drive and threshold flavour, with
# SE on scan_en. The twin has two more pins, so the database cannot swap the
# master in place: the flop is rebuilt under its own name. Until the chains
# are stitched after global placement, SI reads the flop's own output, so
# no input floats and every shift path stays inside one cell.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set master [[$inst getMaster] getName]
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$twin eq "NULL"} {
    utl::error FLW 920 "No scan twin for [$inst getName] ($master)."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  set shift_in [dict get $nets QN]
  if {$shift_in eq "NULL"} {
    set shift_in [dict get $nets D]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $shift_in
}

puts "Scan swap: [llength $flops] flip-flops replaced by scan flip-flops."
