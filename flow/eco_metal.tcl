# ============================================================================
# eco_metal.tcl
# Metal-only netlist edits on the final database
# ============================================================================

# Only pins move between nets, and new signal nets may be made for them.
# The touched nets lose their wires here and are routed again by
# flow/eco_route.tcl, with every other net held as it is.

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

# The list is read in full before the layout, so that a malformed or
# placement-changing line stops the stage at once.
set placement_verbs {
  add_instance    "it adds an instance"
  create_instance "it adds an instance"
  insert_buffer   "it adds an instance"
  remove_instance "it removes an instance"
  delete_instance "it removes an instance"
  remove_buffer   "it removes an instance"
  move_instance   "it moves an instance"
  place_instance  "it moves an instance"
  resize_instance "it resizes an instance"
  replace_cell    "it resizes an instance"
  swap_master     "it resizes an instance"
}
set word_counts {disconnect 3 connect 4 create_net 2}

set edits {}
set channel [open $::env(ECO_EDITS)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set text [string trim [regsub {#.*$} $line {}]]
  if {$text eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  set verb [lindex $words 0]
  if {[dict exists $placement_verbs $verb]} {
    refuse $number $text [dict get $placement_verbs $verb]
  }
  if {![dict exists $word_counts $verb]} {
    refuse $number $text "it is not understood"
  }
  if {[llength $words] != [dict get $word_counts $verb]} {
    refuse $number $text "wrong number of words"
  }
  lappend edits [list $number $text {*}$words]
}
close $channel
if {[llength $edits] == 0} {
  refuse $number "" "the list holds no edit"
}

# ----------------------------------------------------------------------------
# Layout and timing before the edits
# ----------------------------------------------------------------------------

source flow/eco_timing.tcl
eco_read_libraries
read_db $::env(ODB_IN)
set block [ord::get_db_block]

eco_timing before $report

# DEF carries no dont_touch, so the router and check sessions set it again
# from this list.
set kept_list [open $::env(DONT_TOUCH_OUT) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $kept_list "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $kept_list "net [$net getName]"
  }
}
close $kept_list

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The revision ties, the spares and their nets are dont_touch, which also
# bars odb from moving their pins. It is lifted for each edit and set
# again once all edits are in.
set kept {}
proc lift_dont_touch {object} {
  global kept
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend kept $object
  }
}

set touched {}
set created {}
foreach edit $edits {
  lassign $edit number text verb name pin_name net_name

  if {$verb eq "create_net"} {
    if {[$block findNet $name] ne "NULL"} {
      refuse $number $text "a net of that name exists"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set touched $name $net
    dict set created $name $number
    puts $report "applied line $number: $text"
    continue
  }

  set inst [$block findInst $name]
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
      refuse $number $text "no such net, and create_net must come first"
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

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

proc count_pins {net} {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  return [list $drivers $loads]
}

dict for {name net} $touched {
  lassign [count_pins $net] drivers loads
  if {[dict exists $created $name]} {
    if {$drivers != 1 || $loads < 1} {
      refuse [dict get $created $name] "create_net $name" \
        "the created net ends with $drivers drivers and $loads loads, not one driver and a load"
    }
  } elseif {$drivers > 1} {
    refuse - $name "the edits leave $drivers drivers on the net"
  }
}
foreach edit $edits {
  lassign $edit number text verb name pin_name
  if {$verb eq "create_net"} {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin_name]
  if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
    refuse $number $text "the input is left open"
  }
}

# ----------------------------------------------------------------------------
# Patched layout
# ----------------------------------------------------------------------------

set names [open $::env(TOUCHED_OUT) w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $names $name
}
close $names
puts $report "touched nets [dict size $touched]: [join [dict keys $touched] { }]"
if {[dict size $created] > 0} {
  puts $report "created nets [dict size $created]: [join [dict keys $created] { }]"
}
close $report

write_def $::env(DEF_OUT)
