# ============================================================================
# eco_metal.tcl
# Metal-only netlist edits on the final routed layout
# ============================================================================

# Only pins move between nets. Every instance is fixed where it stands
# (FIRM, written as FIXED in the DEF) and the router rewires the nets that
# the edits touch, so the base layers of the GDS must come out unchanged
# (flow/gds_base_layers.py checks that).

set report [open $::env(REPORT) w]

proc refuse {number text reason} {
  global report
  puts $report "refused line $number: $text ($reason)"
  close $report
  utl::error FLW 970 "ECO_EDITS line $number is refused, $reason: $text"
}

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

# Each line is split into words before the layout is read, so that a
# malformed list stops the stage at once.
set edits {}
set channel [open $::env(ECO_EDITS)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set text [string trim [regsub {#.*$} $line {}]]
  if {$text eq ""} {
    continue
  }
  if {![string is list $text]} {
    refuse $number $text "it is not understood"
  }
  set words [regexp -all -inline {\S+} $text]
  set verb [lindex $words 0]
  if {$verb eq "disconnect" && [llength $words] == 3} {
    lappend edits [list $number $text {*}$words]
  } elseif {$verb eq "connect" && [llength $words] == 4} {
    lappend edits [list $number $text {*}$words]
  } elseif {$verb in {disconnect connect}} {
    refuse $number $text "wrong number of words"
  } else {
    refuse $number $text "only disconnect and connect are metal-only edits"
  }
}
close $channel
if {[llength $edits] == 0} {
  refuse $number "" "the list holds no edit"
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X

proc corner_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc timing_line {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_OUT)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_OUT)
  }
  return [format "%-7s setup SS %7.2f ps  hold SS %7.2f ps  setup FF %7.2f ps  hold FF %7.2f ps" \
    $label [corner_slack slow max] [corner_slack slow min] \
    [corner_slack fast max] [corner_slack fast min]]
}

puts $report [timing_line before]

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] \
    {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/pre_grt.tcl
unset_case_analysis [get_ports scan_en]

foreach inst [$block getInsts] {
  $inst setPlacementStatus FIRM
}

global_route -start_incremental

# The revision ties and their bit nets are dont_touch, which also bars
# odb from moving their pins. It is lifted for each edit and set again
# once all edits are in.
set kept {}
proc lift_dont_touch {object} {
  global kept
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend kept $object
  }
}

set touched {}
foreach edit $edits {
  lassign $edit number text verb inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    refuse $number $text "no such instance"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    refuse $number $text "[[$inst getMaster] getName] has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    refuse $number $text "supply pins stay on their grid"
  }
  set old [$iterm getNet]
  lift_dont_touch $inst
  lift_dont_touch $old
  if {$verb eq "disconnect"} {
    if {$old eq "NULL"} {
      refuse $number $text "the pin is on no net"
    }
    $iterm disconnect
    dict set touched [$old getName] $old
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      refuse $number $text "no such net, and no net is added"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      refuse $number $text "supply nets are not edited"
    }
    if {$old ne "NULL"} {
      refuse $number $text "the pin is on [$old getName], disconnect it first"
    }
    lift_dont_touch $net
    $iterm connect $net
    dict set touched $net_name $net
  }
  puts $report "applied line $number: $text"
}
foreach object $kept {
  $object setDoNotTouch 1
}
if {[llength $kept] > 0} {
  puts $report "dont_touch lifted for the edits and set again on [llength [lsort -unique $kept]] objects"
}

# A touched net keeps one driver, and no input is left open
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    refuse - $name "the edits leave $drivers drivers on the net"
  }
}
foreach edit $edits {
  lassign $edit number text verb inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
    refuse $number $text "the input is left open"
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts $report "touched nets [dict size $touched]: [join [dict keys $touched] { }]"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect

set unrouted 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    puts $report "unrouted net $name"
    incr unrouted
  }
}

drt::check_drc -output_file $::env(DRC_REPORT) -marker_name eco_metal
set category [$block findMarkerCategory eco_metal]
if {$category eq "NULL"} {
  utl::error FLW 971 "The router's check left no marker category."
}
set violations [$category getMarkerCount]
puts $report "router DRC violations $violations"

# ----------------------------------------------------------------------------
# Instances and timing
# ----------------------------------------------------------------------------

set moved 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    incr moved
  }
}
puts $report "instances $count against [dict size $placed], changed $moved"

set after [timing_line after]
puts $report $after
close $report

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

if {$moved > 0 || $count != [dict size $placed]} {
  utl::error FLW 972 "The instances differ from the input database."
}
if {$unrouted > 0 || $violations > 0} {
  utl::error FLW 973 "$unrouted touched nets unrouted and $violations router violations."
}
regexp {setup SS +(\S+) ps +hold SS +(\S+) ps +setup FF +(\S+) ps +hold FF +(\S+) ps} $after \
  - setup_slow hold_slow setup_fast hold_fast
foreach slack [list $setup_slow $hold_slow $setup_fast $hold_fast] {
  if {$slack < 0} {
    utl::error FLW 974 "Negative slack after the edits: $after"
  }
}
