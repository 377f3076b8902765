# ============================================================================
# revision_keep.tcl
# Revision tie cells kept out of tie repair
# ============================================================================

# The stock floorplan step runs the tie fanout repair after this hook,
# which would replace each revision tie by a copy beside its load and drop
# the unloaded one. Both ties of every bit must stay in the layout, so
# that a bit can be flipped in metal alone.

set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *gen_revision* [$inst getName]]} {
    if {![regexp {^TIE(HI|LO)x1_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
      utl::error FLW 932 "Revision cell [$inst getName] is a [[$inst getMaster] getName], not a tie."
    }
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != $::env(EFOV_REVISION_TIES)} {
  utl::error FLW 933 "[llength $revision_ties] revision tie cells found, $::env(EFOV_REVISION_TIES) expected."
}

foreach inst $revision_ties {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "Revision ties: [llength $revision_ties] kept with their output nets"
