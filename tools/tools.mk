# ============================================================================
# tools.mk
# Tool names and options for the Makefile
# ============================================================================

THREADS          ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOOL        = gatesyn
SYNTH_SCRIPT      = tools/synth.tcl
SYNTH_VERSION     = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
# The thread count that the synthesis script pins, for the run records
SYNTH_THREADS     = $(shell sed -n 's/^set_thread_count \([0-9]*\).*/\1/p' $(SYNTH_SCRIPT))

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR_TOOL          = /usr/local/bin/laypnr
PNR_VERSION       = $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)

# Skew and register pin slew limits of the tree, in the router's own
# options of clock_tree_synthesis. flow/config.mk appends them to CTS_ARGS.
PNR_CTS_LIMITS    = -max_skew 30 -max_sink_slew 60

# OpenROAD-flow-scripts runs every layout step in the router.
FLOW_RUN          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=flow/config.mk \
                    OPENROAD_EXE=$(PNR_TOOL) \
                    NUM_CORES=$(THREADS) \
                    EFOV_CTS_LIMITS="$(PNR_CTS_LIMITS)"

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM_TOOL          = poppy
EQUIV_TOOL        = eqcheck

# Four-state simulation of the testbench: file list, top module, seed
tb_four_state_command = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 3 \
                        --cache $(TB_BUILD)/four-state-cache -f $(1) --top $(2) --seed $(3)
