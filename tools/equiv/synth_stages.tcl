# ============================================================================
# synth_stages.tcl
# Synthesis run that also writes gatesyn's stages
# ============================================================================
#
# Run from the repository root:
#   gatesyn tools/equiv/synth_stages.tcl STAGES_DIR THREADS OUT_DIR SDC LIBS MACRO_LIBS DONT_USE RTL_FILES

# The flow's own script runs unchanged, so the netlist is the flow's, byte for
# byte. Only the thread count is capped and the stages folder is added to its
# synthesize call.
set argv [lassign $argv stages_dir thread_limit]

rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::thread_limit)}]
}

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::stages_dir
}

source tools/synth.tcl
