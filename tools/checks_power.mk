# ============================================================================
# checks_power.mk
# Simulator and router command lines of the power checks
# ============================================================================

# The two windows run side by side under make -j 2, so each run takes two
# threads.
POWER_SIM_THREADS ?= 2
POWER_PNR_THREADS ?= 2

# Netlist from a random register start, with the cell models and no timing:
# file list, work folder, top modules. Registers that no reset reaches would
# otherwise stay unknown, and an unknown net records no toggles.
power_sim_command      = poppy sim --timescale 1ns/1ps --threads $(POWER_SIM_THREADS) -nospecify \
                         -initreg random:1 --seed 1 --cache $(2) -f $(1) $(addprefix --top ,$(3))

# Activity from a start time in picoseconds to the end of the run: SAIF file,
# instance path with dots, start time
power_activity_options = --activity $(1) --activity-scope $(2) --activity-from $(3)

# One router session: script
power_pnr_command      = $(PNR_TOOL) -no_splash -threads $(POWER_PNR_THREADS) -exit $(1)
