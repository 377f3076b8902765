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

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR_TOOL          = /usr/local/bin/laypnr
PNR_VERSION       = $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)

# OpenROAD-flow-scripts runs every layout step in the router.
FLOW_RUN          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=flow/config.mk \
                    OPENROAD_EXE=$(PNR_TOOL) \
                    NUM_CORES=$(THREADS)

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM_TOOL          = poppy
EQUIV_TOOL        = eqcheck
