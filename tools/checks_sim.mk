# ============================================================================
# checks_sim.mk
# Simulator command lines of the scan and reset checks
# ============================================================================

# Netlist from X with the cell models and no timing: file list, top module,
# work folder
checks_sim_netlist    = poppy sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) -nospecify \
                        --cache $(3) -f $(1) --top $(2) --seed 1

# RTL from X: file list, top module, work folder
checks_sim_rtl        = poppy sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) \
                        --cache $(3) -f $(1) --top $(2) --seed 1

# RTL from a random two-state start of one module and everything below it:
# file list, top module, work folder, start seed, module
checks_sim_rtl_random = $(call checks_sim_rtl,$(1),$(2),$(3)) \
                        --two-state=random:$(4) --two-state-module $(5)
