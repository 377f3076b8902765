# ============================================================================
# eco_route.tcl
# Routing of the touched nets with every other net held
# ============================================================================

# The router moves wires of neighbouring nets to make way, even when they
# are FIXED or dont_touch. In this scratch session every net that the edits
# did not touch becomes a special net whose shapes are special wires, so
# the global and detailed routers leave it alone and see it as an
# obstacle. Only the wiring of the touched nets is taken from here. The
# session reads the DEF, because the router crashes on such a change to a
# database read from .odb.

set report [open $::env(REPORT) a]

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

set channel [open $::env(TOUCHED)]
set touched [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    incr held_shapes
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts $report "held nets $held with $held_shapes shapes as special wires"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/pre_grt.tcl

# Held wires fill most gcells to the brim in the global router's eyes,
# so its overflow is accepted and the detailed router decides.
global_route -allow_congestion
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts $report "router violations after the route $violations"
close $report

write_def $::env(DEF_OUT)
if {$violations > 0} {
  utl::error FLW 976 "The router left $violations violations on the touched nets."
}
