# ============================================================================
# synth.tcl
# gatesyn script for the flat efov netlist
# ============================================================================
#
# Run from the repository root:
#   gatesyn tools/synth.tcl OUT_DIR SDC LIBS MACRO_LIBS DONT_USE RTL_FILES [PARAMETERS]
#
# PARAMETERS, such as "REVISION=8'h02", overrides parameters of the top.

lassign $argv out_dir sdc_file libs macro_libs dont_use rtl_files parameters

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The macros' views come last because the first library sets the units.
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Design rules and registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity and are never merged, so that the
# netlist pairs register by register with the RTL in equivalence checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach parameter $parameters {
  read_rtl -parameter $parameter
}
read_rtl -top efov {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# Both ties of every revision bit stay, the unused one unloaded, and the bit
# nets are kept so that the ID read logic reads them instead of a folded
# constant. A metal-only change then moves a bit net to the other tie.
set revision_ties [get_cells -quiet *gen_revision*.u_bit.u_tie_*]
set revision_nets [get_nets -quiet *gen_revision*.u_bit.value]
if {[llength $revision_nets] == 0 || [llength $revision_ties] != 2 * [llength $revision_nets]} {
  error "revision ties: [llength $revision_ties] tie cells and [llength $revision_nets] bit nets found"
}
set_dont_touch $revision_ties
set_dont_touch $revision_nets

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort medium

report_results                  > $out_dir/results.txt
report_cell_usage               > $out_dir/cells.txt
report_estimate                 > $out_dir/estimate.txt
report_checks -path_count 20    > $out_dir/paths.txt
write_netlist $out_dir/efov.v

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

set vt_count [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  switch -regexp -- $ref {
    {_ASAP7_75t_SL$} { dict incr vt_count SLVT }
    {_ASAP7_75t_L$}  { dict incr vt_count LVT }
    {_ASAP7_75t_R$}  { dict incr vt_count RVT }
    default          { dict incr vt_count other }
  }
}
set total 0
foreach count [dict values $vt_count] {
  incr total $count
}
set report [open $out_dir/vt_mix.txt w]
dict for {flavour count} $vt_count {
  puts $report [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
