# ============================================================================
# eco_check.tcl
# Checks and views of the spliced ECO layout
# ============================================================================

set report [open $::env(REPORT) a]
source flow/eco_timing.tcl
eco_read_libraries
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# The layer resistance and capacitance that the flow gave the database,
# which the DEF does not carry
source $::env(SET_RC)

set channel [open $::env(DONT_TOUCH)]
set kept 0
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  set kind [lindex [split $line " "] 0]
  set name [string range $line [string length $kind]+1 end]
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    utl::error FLW 977 "The dont_touch $kind $name is not in the spliced layout."
  }
  $object setDoNotTouch 1
  incr kept
}
close $channel
puts $report "dont_touch set again on $kept objects"

set channel [open $::env(TOUCHED)]
set touched [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

set failures {}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

proc wire_layers {wire} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set layers {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique -dictionary $layers]
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double([$::block getDbUnitsPerMicron])}]
}

set unrouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 978 "The touched net $name is not in the spliced layout."
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins >= 2} {
      puts $report [format "net %-56s %d pins  unrouted" $name $pins]
      incr unrouted
    } else {
      puts $report [format "net %-56s %d pins  no wire needed" $name $pins]
    }
    continue
  }
  puts $report [format "net %-56s %d pins  %8.2f um  %s" $name $pins [net_length $net] \
    [join [wire_layers $wire] ,]]
}
if {$unrouted > 0} {
  lappend failures "$unrouted touched nets unrouted"
}

# ----------------------------------------------------------------------------
# Revision nets
# ----------------------------------------------------------------------------

# A bit net that the edits drew across the block makes the ID logic hang
# on a long constant wire, so each net driven by a revision tie is held
# to REVISION_NET_LIMIT microns.
set limit $::env(REVISION_NET_LIMIT)
set revision_nets 0
foreach inst [$block getInsts] {
  if {[string first gen_revision [$inst getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    incr revision_nets
    set length [net_length $net]
    set verdict ""
    if {$length > $limit} {
      set verdict [format ", over %.1f um" $limit]
      lappend failures [format "revision net %s is %.2f um long" [$net getName] $length]
    }
    puts $report [format "revision net %-46s %6.2f um%s" [$net getName] $length $verdict]
  }
}
puts $report "revision nets $revision_nets checked against $limit um"

# ----------------------------------------------------------------------------
# Router check
# ----------------------------------------------------------------------------

drt::check_drc -output_file $::env(DRC_REPORT) -marker_name eco_metal
set category [$block findMarkerCategory eco_metal]
if {$category eq "NULL"} {
  utl::error FLW 971 "The router's check left no marker category."
}
set violations [$category getMarkerCount]
puts $report "router DRC violations $violations"
if {$violations > 0} {
  lappend failures "$violations router DRC violations"
}

# Extraction refuses opens and shorts, so a layout with them stops here
# and is written for a look, untimed.
if {$unrouted > 0 || $violations > 0} {
  close $report
  write_def $::env(DEF_OUT)
  utl::error FLW 979 "The ECO layout fails before timing: [join $failures {; }]."
}

# ----------------------------------------------------------------------------
# Timing and views
# ----------------------------------------------------------------------------

lappend failures {*}[eco_timing after $report]
close $report

# The netlist leaves out taps and fillers, as the flow's final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

if {[llength $failures] > 0} {
  utl::error FLW 973 "The ECO layout fails: [join $failures {; }]."
}
