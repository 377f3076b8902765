# ============================================================================
# Makefile
# Build of the efov block from RTL to placed layout
# ============================================================================

SHELL           := /bin/bash
.SHELLFLAGS     := -eu -o pipefail -c

# A stage whose final check fails must not leave its result behind, or
# the next make would take it as built.
.DELETE_ON_ERROR:

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include flow/config.mk

BUILD           := build/flow
STAMPS          := $(BUILD)/stamps
ORFS_RESULTS    := $(WORK_HOME)/results/asap7/efov/base
ORFS_REPORTS    := $(WORK_HOME)/reports/asap7/efov/base
ORFS_LOGS       := $(WORK_HOME)/logs/asap7/efov/base
LIBRARY_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all synth floorplan place check-floorplan cts grt route eco-hold eco finish views signoff clean FORCE
all: synth floorplan place cts grt route eco-hold eco finish

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the content of an input changes, not its
# date. $(1) is the stage, $(2) its input files and $(3) its settings. The
# stamp is rewritten only when the sums differ. Each make writes its own
# scratch copy, so that two makes side by side, as in CI, never compare
# a copy that the other is still writing.
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@scratch=$$@.$$$$$$$$.new; { sha256sum $(2); printf '%s\n' '$(3)' | sha256sum; } > $$$$scratch; \
	if cmp -s $$$$scratch $$@; then rm $$$$scratch; else mv $$$$scratch $$@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# RTL_DIR=build/eco/src/rtl takes the patched sources, rtl/ with the
# patches of eco/, which synthesize into their own folder. The layout
# stages read the netlist of the patched sources alone.
RTL_DIR         ?= rtl
ECO_DIR         := build/eco
ECO_RTL         := $(ECO_DIR)/src/rtl
LAYOUT_NETLIST  := $(ECO_DIR)/synth/efov.v
RTL_FILES       ?= $(RTL_DIR)/efov_pkg.sv $(filter-out $(RTL_DIR)/efov_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SYNTH_SDC       := constraints/efov_flow.sdc
CONSTRAINTS     := $(wildcard constraints/*.sdc constraints/*.tcl)

# Slow-corner Liberty of each threshold flavour in use, macros last
SYNTH_LIBS      := $(foreach vt,$(ASAP7_USE_VT), \
                     $(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                     $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                     $(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS      := $(LIBRARY_DIR)/fakeram7_256x256.lib $(LIBRARY_DIR)/fakeram_256x64.lib

ifeq ($(RTL_DIR),rtl)
SYNTH_DIR       := $(BUILD)/synth
SYNTH_STAMP     := synth
else ifeq ($(RTL_DIR),$(ECO_RTL))
SYNTH_DIR       := $(ECO_DIR)/synth
SYNTH_STAMP     := eco_synth
endif

ifneq ($(SYNTH_DIR),)
$(eval $(call content_stamp,$(SYNTH_STAMP),$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(ASAP7_USE_VT) $(EFOV_DONT_USE)))

synth: $(SYNTH_DIR)/efov.v

$(SYNTH_DIR)/efov.v: $(STAMPS)/$(SYNTH_STAMP).sha256
	@mkdir -p $(@D)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(@D) $(SYNTH_SDC) \
	  "$(strip $(SYNTH_LIBS))" "$(MACRO_LIBS)" "$(strip $(EFOV_DONT_USE))" "$(RTL_FILES)" \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/results.txt $(@D)/vt_mix.txt
else
synth:
	@echo "synth: RTL_DIR is rtl or $(ECO_RTL), not $(RTL_DIR)"; exit 1
endif

# Both ties of every revision bit, each bit net on the tie that REVISION
# selects and read by the ID logic, the other tie unloaded
REVISION_NETLIST ?= $(LAYOUT_NETLIST)
REVISION         ?= $(shell sed -n "s/^ *parameter bit \[7:0\] REVISION *= *[0-9]*'h\([0-9A-Fa-f]*\).*/0x\1/p" $(RTL_DIR)/efov.sv)

.PHONY: revision-ties revision-ties-selftest
revision-ties: $(REVISION_NETLIST)
	@test -n "$(REVISION)" || { echo "revision-ties: no REVISION default in $(RTL_DIR)/efov.sv"; exit 1; }
	python3 scripts/check_revision_ties.py $(REVISION_NETLIST) --revision $(REVISION)

revision-ties-selftest:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_revision_ties.py tests/cases/revision_ties_loaded_spare.v --revision 0x01 \
	  > $(BUILD)/revision_ties_selftest.txt 2>&1; then \
	  echo "REVISION TIES SELFTEST FAIL: a bit read from its unused tie was accepted"; exit 1; fi
	@grep -q 'unused tie .*gen_revision\[3\].* drives read_3/A' $(BUILD)/revision_ties_selftest.txt \
	  || { cat $(BUILD)/revision_ties_selftest.txt; echo "REVISION TIES SELFTEST FAIL: refused for another reason"; exit 1; }
	@echo "REVISION TIES SELFTEST PASS"

# ----------------------------------------------------------------------------
# Patched sources of the metal-only ECO
# ----------------------------------------------------------------------------

# rtl/, tb/ and model/ stay as released. Each patch of eco/ is applied with
# -p1 to a copy of its folder in build/eco/src. A patch that is missing,
# or whose hunks need fuzz or an offset, stops the target.
ECO_SRC         := $(ECO_DIR)/src
ECO_PATCHES     := eco/rtl.patch eco/rtl_1_2_2.patch eco/model.patch eco/tb.patch eco/tb_1_2_2.patch
ECO_SOURCES     := $(shell find rtl tb model -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort)

$(eval $(call content_stamp,eco_sources,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES)))

.PHONY: eco-sources eco-synth revision-ties-rev2
eco-sources: $(ECO_SRC)/applied.txt

$(ECO_PATCHES):
	@echo "eco-sources: $@ is missing"; exit 1

$(ECO_SRC)/applied.txt: $(STAMPS)/eco_sources.sha256
	@rm -rf $(ECO_SRC) $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC).new
	@for patch_file in $(ECO_PATCHES); do \
	  patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SRC).new < $$patch_file \
	    > $(ECO_SRC).new/patch.log 2>&1 \
	    && ! grep -q '^Hunk #' $(ECO_SRC).new/patch.log \
	    || { cat $(ECO_SRC).new/patch.log >&2; echo "eco-sources: $$patch_file does not apply cleanly" >&2; exit 1; }; \
	  changed=$$(sed -n 's/^patching file //p' $(ECO_SRC).new/patch.log | paste -sd ' '); \
	  printf '%s  %s\n' "$$(sha256sum < $$patch_file | cut -c1-16)" "$$patch_file: $${changed:-no file changed}"; \
	done > $(ECO_SRC).new/applied.txt
	@rm $(ECO_SRC).new/patch.log
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@cat $@

# Patched RTL through the synthesis script and libraries. Outside the
# patched sources' own make, the layout's netlist is always handed to it,
# which rewrites the netlist only when its inputs' content has changed.
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_RTL)

ifneq ($(RTL_DIR),$(ECO_RTL))
$(LAYOUT_NETLIST): FORCE
	$(MAKE) --no-print-directory eco-synth
endif

# Revision ties of the edited layout's netlist at the patched REVISION
revision-ties-rev2: eco-sources
	$(MAKE) --no-print-directory revision-ties RTL_DIR=$(ECO_RTL) REVISION_NETLIST=$(BUILD)/rev2/efov.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(CONSTRAINTS) flow/config.mk tools/tools.mk \
                    flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
                    flow/tapcell.tcl flow/pdn.tcl flow/save_floorplan.tcl flow/spares.tcl

$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(EFOV_DONT_USE)))

floorplan: $(BUILD)/efov_floorplan.def

$(BUILD)/efov_floorplan.def: $(STAMPS)/floorplan.sha256 $(LAYOUT_NETLIST)
	$(FLOW_RUN) DONT_USE_CELLS="$(EFOV_DONT_USE)" \
	  do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/revision_sites.txt $(BUILD)/efov_revision_sites.txt
	cp $(ORFS_RESULTS)/2_floorplan.def $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_INPUTS    := $(STAMPS)/floorplan.sha256 flow/config.mk flow/scan_stitch.tcl flow/place.tcl \
                   flow/report_place.tcl flow/picture.tcl scripts/check_floorplan.py

$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(PNR_VERSION) $(EFOV_DONT_USE)))

place: $(BUILD)/efov_place.def

$(BUILD)/efov_place.def: $(STAMPS)/place.sha256 $(BUILD)/efov_floorplan.def
	$(FLOW_RUN) DONT_USE_CELLS="$(EFOV_DONT_USE)" do-place
	cp $(ORFS_REPORTS)/3_place_timing.rpt $(BUILD)/efov_place_timing.rpt
	cp $(ORFS_RESULTS)/scan_chains.txt $(BUILD)/scan_chains.txt
	cp $(ORFS_RESULTS)/3_place.def $@
	DEF=$@ IMAGE=$(BUILD)/efov_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/efov_place_picture.log 2>&1
	python3 scripts/check_floorplan.py --stage place --def $@ --config flow/config.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/efov_place.def
	python3 scripts/check_floorplan.py --stage place --def $< --config flow/config.mk

# ----------------------------------------------------------------------------
# Spare reach
# ----------------------------------------------------------------------------

SPARE_REACH_DEF ?= $(BUILD)/efov_place.def
# Route guides, such as $(ORFS_RESULTS)/route.guide with efov_grt.def, add
# the routing demand around each cluster to the table.
SPARE_REACH_GUIDE ?=
SPARE_LEFS      := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# Revision ties and spare reach of the final layout, for make signoff.
# The reach is judged on the placement of the spares, which a metal-only
# change cannot alter. An ECO's layout, given as SPARES_LAYOUT, then gets
# the table of the spares it leaves, without a verdict on the reach.
.PHONY: spares-final
SPARES_LAYOUT   ?= $(FINAL)

spares-final:
	$(MAKE) --no-print-directory revision-ties REVISION_NETLIST=$(SPARES_LAYOUT)/efov.v
	$(MAKE) --no-print-directory spare-reach SPARE_REACH_DEF=$(FINAL)/efov.def
	$(if $(filter-out $(FINAL),$(SPARES_LAYOUT)),python3 flow/spare_reach.py --report \
	  --def $(SPARES_LAYOUT)/efov.def --lef $(SPARE_LEFS) | tee $(SPARES_LAYOUT)/spare_reach_left.txt)

.PHONY: spare-reach spare-reach-selftest
spare-reach:
	python3 flow/spare_reach.py --def $(SPARE_REACH_DEF) --lef $(SPARE_LEFS) \
	  $(if $(SPARE_REACH_GUIDE),--guide $(SPARE_REACH_GUIDE)) > $(BUILD)/efov_spare_reach.txt \
	  || { cat $(BUILD)/efov_spare_reach.txt; exit 1; }
	@cat $(BUILD)/efov_spare_reach.txt

# A DEF without spares, one with a kind missing and the rest too far, one
# without nets, and one whose only flop spare drives a cell
spare-reach-selftest:
	@mkdir -p $(BUILD)/selftest
	@for case in "none:no spare cell" "far:no spare of kind dff" "no_nets:no complete NETS section" \
	  "used:no spare of kind dff"; do \
	  name=$${case%%:*}; file=tests/cases/spare_reach_$$name.def; reason=$${case#*:}; \
	  if python3 flow/spare_reach.py --def $$file --lef $(SPARE_LEFS) > $(BUILD)/selftest/spare_reach_$$name.txt 2>&1; then \
	    echo "spare reach selftest: $$file was accepted"; exit 1; fi; \
	  grep -q "$$reason" $(BUILD)/selftest/spare_reach_$$name.txt \
	    || { echo "spare reach selftest: $$file lacks '$$reason'"; exit 1; }; \
	  echo "spare reach selftest: refused as expected, $$file"; \
	done
	@grep -q "^FAIL reach:" $(BUILD)/selftest/spare_reach_far.txt \
	  || { echo "spare reach selftest: tests/cases/spare_reach_far.def passed the reach limit"; exit 1; }
	@grep -q "^INFO cells: 5 functional" $(BUILD)/selftest/spare_reach_used.txt \
	  && grep -q "^INFO spares: 10 in 1 clusters (3 used by an ECO, counted as functional)" $(BUILD)/selftest/spare_reach_used.txt \
	  && grep -q "^nand2  *1 " $(BUILD)/selftest/spare_reach_used.txt \
	  && ! grep -q "^FAIL reach:" $(BUILD)/selftest/spare_reach_used.txt \
	  || { echo "spare reach selftest: the used spares of tests/cases/spare_reach_used.def stay in the table"; exit 1; }
	@echo "spare reach selftest: used spares counted as functional, tests/cases/spare_reach_used.def"

# ----------------------------------------------------------------------------
# Shift link hold
# ----------------------------------------------------------------------------

# The tree and global-route databases of a build are timed at the fast
# corner in shift mode with the hold buffers of the shift links taken out.
# SCAN_LINKS_FROM names another build's flow folder to time that one.
SCAN_LINKS_FROM  ?= $(BUILD)
SCAN_LINKS       := $(BUILD)/scan_links
SCAN_LINKS_STATE  = $(SCAN_LINKS_FROM)/orfs/results/asap7/efov/base
SCAN_LINKS_CASES := tests/cases/scan_links

# $(1) is the stage, $(2) its database and $(3) the parasitics estimate
define scan_links_stage
	LIBS="$(strip $(call views_libs,FF))" PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(3) \
	  ODB_IN=$(SCAN_LINKS_STATE)/$(2).odb CHAINS=$(SCAN_LINKS_FROM)/scan_chains.txt \
	  SDC=constraints/efov_shift.sdc MIN_CLK_ROUTING_LAYER=$(ECO_CLOCK_LAYER) \
	  OUT=$(SCAN_LINKS)/$(1).csv \
	  $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/scan_links.tcl > $(SCAN_LINKS)/$(1).log 2>&1 \
	  || { tail -5 $(SCAN_LINKS)/$(1).log; exit 1; }
	python3 flow/scan_links.py $(SCAN_LINKS)/$(1).csv --margin $(HOLD_SLACK_MARGIN) \
	  --title "Shift links at $(1)" > $(SCAN_LINKS)/$(1).txt
endef

.PHONY: scan-links scan-links-selftest
scan-links:
	@mkdir -p $(SCAN_LINKS)
	$(call scan_links_stage,cts,4_cts,placement)
	$(call scan_links_stage,grt,5_1_grt,global_routing)

# Each bad input must stop the table with its own message.
scan-links-selftest:
	@mkdir -p $(SCAN_LINKS)/selftest
	@for case in "$(SCAN_LINKS_CASES)_unparsed.csv:is not understood" \
	             "$(SCAN_LINKS_CASES)_absent.csv:cannot read"; do \
	  file=$${case%%:*}; reason=$${case#*:}; \
	  if python3 flow/scan_links.py $$file --margin 5 --title selftest \
	       > $(SCAN_LINKS)/selftest/table.txt 2>&1; then \
	    echo "scan links selftest: $$file was accepted"; exit 1; fi; \
	  grep -q "$$reason" $(SCAN_LINKS)/selftest/table.txt \
	    || { echo "scan links selftest: $$file lacks '$$reason'"; exit 1; }; \
	  echo "scan links selftest: refused as expected, $$file"; \
	done
	@if LIBS="$(strip $(call views_libs,FF))" PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=placement \
	  ODB_IN=$(SCAN_LINKS_STATE)/4_cts.odb CHAINS=$(SCAN_LINKS_CASES)_chains_unparsed.txt \
	  SDC=constraints/efov_shift.sdc OUT=$(SCAN_LINKS)/selftest/links.csv \
	  $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/scan_links.tcl \
	  > $(SCAN_LINKS)/selftest/links.log 2>&1; then \
	  echo "scan links selftest: the chain list was accepted"; exit 1; fi
	@grep -q "is not understood" $(SCAN_LINKS)/selftest/links.log \
	  || { echo "scan links selftest: the chain list was refused for another reason"; \
	       tail -3 $(SCAN_LINKS)/selftest/links.log; exit 1; }
	@echo "scan links selftest: refused as expected, $(SCAN_LINKS_CASES)_chains_unparsed.txt"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CTS_INPUTS      := $(STAMPS)/place.sha256 flow/config.mk tools/tools.mk flow/pre_cts.tcl \
                   flow/post_cts.tcl flow/scan_restitch.tcl flow/check_scan_chains.py

$(eval $(call content_stamp,cts,$(CTS_INPUTS),$(PNR_VERSION) $(EFOV_DONT_USE)))

cts: $(BUILD)/efov_cts.def

$(BUILD)/efov_cts.def: $(STAMPS)/cts.sha256 $(BUILD)/efov_place.def
	$(FLOW_RUN) DONT_USE_CELLS="$(EFOV_DONT_USE)" do-cts
	cp $(ORFS_REPORTS)/4_cts_clock.rpt $(BUILD)/efov_cts_clock.rpt
	cp $(ORFS_RESULTS)/4_cts.def $@
	cp $(ORFS_RESULTS)/scan_chains_cts.txt $(BUILD)/scan_chains.txt
	python3 flow/check_scan_chains.py --def $@ --chains $(BUILD)/scan_chains.txt \
	  > $(BUILD)/efov_cts_scan.txt || { grep -v '^PASS' $(BUILD)/efov_cts_scan.txt; exit 1; }

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

GRT_INPUTS      := $(STAMPS)/cts.sha256 flow/config.mk flow/pre_grt.tcl flow/post_grt.tcl \
                   flow/congestion_map.py

$(eval $(call content_stamp,grt,$(GRT_INPUTS),$(PNR_VERSION) $(EFOV_DONT_USE)))

grt: $(BUILD)/efov_grt.def

$(BUILD)/efov_grt.def: $(STAMPS)/grt.sha256 $(BUILD)/efov_cts.def
	$(FLOW_RUN) DONT_USE_CELLS="$(EFOV_DONT_USE)" do-5_1_grt
	cp $(ORFS_REPORTS)/5_grt_timing.rpt $(BUILD)/efov_grt_timing.rpt
	{ grep -h 'Global route overflow' $(ORFS_LOGS)/5_1_grt.log; \
	  grep -h 'comment\|bbox' $(ORFS_REPORTS)/5_grt_congestion.rpt || true; } > $(BUILD)/efov_grt_overflow.txt
	cp $(ORFS_RESULTS)/5_1_grt.def $@
	python3 flow/congestion_map.py --guide $(ORFS_RESULTS)/route.guide --def $@ \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --out $(BUILD)/efov_congestion.png > $(BUILD)/efov_congestion.txt

# ----------------------------------------------------------------------------
# Detailed route and filler cells
# ----------------------------------------------------------------------------

ROUTE_INPUTS    := $(STAMPS)/grt.sha256 flow/config.mk flow/post_route.tcl

$(eval $(call content_stamp,route,$(ROUTE_INPUTS),$(PNR_VERSION) $(EFOV_DONT_USE)))

route: $(BUILD)/efov_route.def

$(BUILD)/efov_route.def: $(STAMPS)/route.sha256 $(BUILD)/efov_grt.def
	$(FLOW_RUN) DONT_USE_CELLS="$(EFOV_DONT_USE)" \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(BUILD)/efov_route.odb
	cp $(ORFS_RESULTS)/5_route.def $@

# ----------------------------------------------------------------------------
# Hold repair on the routed layout
# ----------------------------------------------------------------------------

# The stage starts from the routed database that the route stage kept and
# repairs hold at both corners with the flow's constraints, to the target
# beyond the constraints' own hold uncertainty.
ECO_HOLD_INPUTS := $(STAMPS)/route.sha256 flow/eco_hold.tcl flow/pre_grt.tcl $(CONSTRAINTS)
ECO_HOLD_TARGET := 0
ECO_CLOCK_LAYER := M4

$(eval $(call content_stamp,eco_hold,$(ECO_HOLD_INPUTS),$(PNR_VERSION) $(ECO_HOLD_TARGET) \
  $(ECO_CLOCK_LAYER) $(EFOV_DONT_USE) $(call views_libs,SS) $(call views_libs,FF)))

eco-hold: $(BUILD)/efov_hold.txt

$(BUILD)/efov_hold.txt: $(STAMPS)/eco_hold.sha256 $(BUILD)/efov_route.def
	SLOW_LIBS="$(strip $(call views_libs,SS))" FAST_LIBS="$(strip $(call views_libs,FF))" \
	  ODB_IN=$(BUILD)/efov_route.odb ODB_OUT=$(BUILD)/efov_hold.odb DEF_OUT=$(BUILD)/efov_hold.def \
	  SPEF_OUT=$(BUILD)/efov_hold.spef RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SDC=$(SYNTH_SDC) HOLD_TARGET=$(ECO_HOLD_TARGET) DONT_USE_CELLS="$(EFOV_DONT_USE)" \
	  MIN_CLK_ROUTING_LAYER=$(ECO_CLOCK_LAYER) REPORT=$@.part \
	  $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/eco_hold.tcl > $(BUILD)/efov_hold.log 2>&1 \
	  || { tail -5 $(BUILD)/efov_hold.log; cat $@.part; exit 1; }
	rm $(BUILD)/efov_hold.spef
	mv $@.part $@

# ----------------------------------------------------------------------------
# Slew and functional setup ECO on the routed layout
# ----------------------------------------------------------------------------

# The stage starts from the database that the hold repair wrote, and hands
# its result to the final stage in place of the router's own.
ECO_INPUTS      := $(STAMPS)/eco_hold.sha256 flow/eco.tcl $(CONSTRAINTS)
ECO_SETUP_TARGET := 10
ECO_SLEW_TARGET  := 300

$(eval $(call content_stamp,eco,$(ECO_INPUTS),$(PNR_VERSION) $(ECO_SETUP_TARGET) $(ECO_SLEW_TARGET) $(SYNTH_LIBS) $(MACRO_LIBS)))

eco: $(BUILD)/efov_eco.txt

$(BUILD)/efov_eco.txt: $(STAMPS)/eco.sha256 $(BUILD)/efov_hold.txt
	LIBS="$(strip $(SYNTH_LIBS) $(MACRO_LIBS))" ODB_IN=$(BUILD)/efov_hold.odb \
	  ODB_OUT=$(ORFS_RESULTS)/5_route.odb SPEF_OUT=$(BUILD)/efov_eco.spef \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SDC=constraints/efov_func.sdc \
	  SETUP_TARGET=$(ECO_SETUP_TARGET) SLEW_TARGET=$(ECO_SLEW_TARGET) REPORT=$@.part \
	  $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/eco.tcl > $(BUILD)/efov_eco.log 2>&1 \
	  || { tail -5 $(BUILD)/efov_eco.log; cat $@.part; exit 1; }
	rm $(BUILD)/efov_eco.spef
	mv $@.part $@

# ----------------------------------------------------------------------------
# Final layout, GDS and netlist
# ----------------------------------------------------------------------------

FINAL           := $(BUILD)/final
FINISH_INPUTS   := $(STAMPS)/eco.sha256 flow/config.mk flow/pre_final.tcl flow/post_final.tcl \
                   flow/clock_slew.tcl flow/picture.tcl flow/check_scan_chains.py

$(eval $(call content_stamp,finish,$(FINISH_INPUTS),$(PNR_VERSION) $(EFOV_DONT_USE)))

finish: $(FINAL)/efov.def

$(FINAL)/efov.def: $(STAMPS)/finish.sha256 $(BUILD)/efov_eco.txt
	@mkdir -p $(@D)
	$(FLOW_RUN) DONT_USE_CELLS="$(EFOV_DONT_USE)" do-finish do-gds
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL)/efov.gds
	cp $(ORFS_RESULTS)/6_final.v $(FINAL)/efov.v
	cp $(ORFS_REPORTS)/6_finish.rpt $(BUILD)/efov_final_timing.rpt
	cp $(ORFS_REPORTS)/6_final_corners.rpt $(BUILD)/efov_final_corners.rpt
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL)/efov.odb
	cp $(ORFS_RESULTS)/6_final.spef $(FINAL)/efov.spef
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL)/efov.sdc
	cp $(ORFS_RESULTS)/6_final.def $@
	ODB=$(ORFS_RESULTS)/6_final.odb SPEF=$(ORFS_RESULTS)/6_final.spef SDC=$(SYNTH_SDC) \
	  CLOCK_SLEW_LIMIT=60 $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/clock_slew.tcl \
	  > $(BUILD)/efov_clock_slew.log 2>&1 || { tail -3 $(BUILD)/efov_clock_slew.log; exit 1; }
	DEF=$@ IMAGE=$(BUILD)/efov_route.png PIXELS=600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/efov_route_picture.log 2>&1
	python3 flow/check_scan_chains.py --def $@ --chains $(BUILD)/scan_chains.txt \
	  > $(BUILD)/efov_final_scan.txt || { grep -v '^PASS' $(BUILD)/efov_final_scan.txt; exit 1; }

# ----------------------------------------------------------------------------
# Base of a metal-only ECO
# ----------------------------------------------------------------------------

# The final DEF must be the released one, byte for byte, before an ECO is
# made on it. eco/base.sha256 holds release 1.2's, on which the change of
# REVISION 0x02 was made at commit 21d4488; the layout of this commit is
# not release 1.2's and fails that check. make base-digest writes a new
# digest. The DEF is never a prerequisite here, so that a check cannot
# start a layout run.
BASE_DEF        ?= $(FINAL)/efov.def
BASE_DIGEST     ?= eco/base.sha256
BASE_RUN        ?= release-12c

.PHONY: base-digest base-check base-check-selftest
base-digest:
	python3 scripts/base_digest.py write --def $(BASE_DEF) --run $(BASE_RUN) --out $(BASE_DIGEST)

base-check:
	python3 scripts/base_digest.py check --def $(BASE_DEF) --digest $(BASE_DIGEST)

# A small DEF, a missing DEF, a missing digest file and one with a garbled
# line must each be refused with its own message.
base-check-selftest:
	@mkdir -p $(BUILD)/selftest
	@for case in "tests/cases/base_check_small.def $(BASE_DIGEST):FAIL base: tests/cases/base_check_small.def differs" \
	             "$(BUILD)/selftest/absent.def $(BASE_DIGEST):FAIL cannot read $(BUILD)/selftest/absent.def" \
	             "$(BASE_DEF) $(BUILD)/selftest/absent.sha256:FAIL cannot read $(BUILD)/selftest/absent.sha256" \
	             "tests/cases/base_check_small.def tests/cases/base_check_garbled.sha256:line 2 is not understood"; do \
	  inputs=$${case%%:*}; reason=$${case#*:}; set -- $$inputs; \
	  if python3 scripts/base_digest.py check --def $$1 --digest $$2 > $(BUILD)/selftest/base_check.txt 2>&1; then \
	    echo "base check selftest: $$1 with $$2 was accepted"; exit 1; fi; \
	  grep -q "$$reason" $(BUILD)/selftest/base_check.txt \
	    || { cat $(BUILD)/selftest/base_check.txt; echo "base check selftest: $$1 with $$2 lacks '$$reason'"; exit 1; }; \
	  echo "base check selftest: refused as expected, $$1 with $$2"; \
	done

# ----------------------------------------------------------------------------
# Metal-only ECO on the final layout
# ----------------------------------------------------------------------------

# The edits move pins between nets of the final database and may create
# nets. Three router sessions follow: the edits, a route of the touched
# nets in a scratch session where every other net is held as special
# wiring, and the checks on the DEF that splices their new wiring into the
# patched one. make eco-metal ECO_EDITS=FILE writes to build/flow/eco_metal
# and make eco-rev2 takes eco/edits.txt to build/flow/rev2.
ECO_METAL          := $(BUILD)/eco_metal
ECO_EDITS          ?=
ECO_REV2           := $(BUILD)/rev2
# Release 1.2's own revision bit nets run up to 18.8 um from the tie row to
# their loads in the ID read logic; a swap within the row adds under 1 um.
REVISION_NET_LIMIT := 25
KLAYOUT_PYTHON     ?= $(or $(PYTHON_EXE),python3)
ECO_METAL_SCRIPTS  := flow/eco_metal.tcl flow/eco_timing.tcl flow/eco_route.tcl flow/eco_check.tcl \
                      flow/eco_nets.py flow/pre_grt.tcl flow/lyt_paths.py flow/compare_instances.py \
                      constraints/efov_func.sdc constraints/efov_shift.sdc constraints/efov_common.tcl
ECO_LEFS           := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                      $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: eco-metal eco-rev2 eco-metal-selftest revision-edits mask-changes mask-changes-selftest

eco_metal_env = SLOW_LIBS="$(strip $(call views_libs,SS))" TYP_LIBS="$(strip $(call views_libs,TT))" \
  FAST_LIBS="$(strip $(call views_libs,FF))" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  SET_RC=$(PLATFORM_DIR)/setRC.tcl LEFS="$(ECO_LEFS)" MIN_CLK_ROUTING_LAYER=$(ECO_CLOCK_LAYER) \
  REVISION_NET_LIMIT=$(REVISION_NET_LIMIT) FUNC_SDC=constraints/efov_func.sdc SHIFT_SDC=constraints/efov_shift.sdc

# Edit session alone, $(1) the edit list and $(2) the output folder
eco_metal_edit = $(eco_metal_env) ECO_EDITS=$(1) ODB_IN=$(FINAL)/efov.odb REPORT=$(2)/report.part \
  SPEF_OUT=$(2)/before.spef DONT_TOUCH_OUT=$(2)/dont_touch.txt TOUCHED_OUT=$(2)/touched.txt \
  DEF_OUT=$(2)/patched.def $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/eco_metal.tcl

# $(1) is the edit list and $(2) the output folder
define eco_metal_stage
	@rm -rf $(2) && mkdir -p $(2)
	cp $(1) $(2)/edits.txt
	@start=$$(date +%s); \
	$(call eco_metal_edit,$(1),$(2)) > $(2)/edit.log 2>&1 \
	  || { tail -3 $(2)/edit.log; cat $(2)/report.part; exit 1; }; \
	echo "edit session $$(( $$(date +%s) - start )) s" >> $(2)/report.part
	@start=$$(date +%s); \
	$(eco_metal_env) DEF_IN=$(2)/patched.def TOUCHED=$(2)/touched.txt REPORT=$(2)/report.part \
	  DEF_OUT=$(2)/routed.def $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/eco_route.tcl \
	  > $(2)/route.log 2>&1 || { tail -3 $(2)/route.log; cat $(2)/report.part; exit 1; }; \
	echo "route session $$(( $$(date +%s) - start )) s" >> $(2)/report.part
	python3 flow/eco_nets.py splice --patched $(2)/patched.def --routed $(2)/routed.def \
	  --touched $(2)/touched.txt --out $(2)/spliced.def | tee -a $(2)/report.part
	@start=$$(date +%s); \
	$(eco_metal_env) DEF_IN=$(2)/spliced.def TOUCHED=$(2)/touched.txt DONT_TOUCH=$(2)/dont_touch.txt \
	  REPORT=$(2)/report.part DRC_REPORT=$(2)/drc.rpt SPEF_OUT=$(2)/efov.spef ODB_OUT=$(2)/efov.odb \
	  DEF_OUT=$(2)/6_final.def NETLIST_OUT=$(2)/efov.v \
	  $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/eco_check.tcl > $(2)/check.log 2>&1 \
	  || { grep -h 'ERROR' $(2)/check.log | tee -a $(2)/report.part || true; \
	       if [ -f $(2)/6_final.def ]; then \
	         python3 flow/eco_nets.py held --reference $(FINAL)/efov.def --edited $(2)/6_final.def \
	           --touched $(2)/touched.txt >> $(2)/report.part || true; \
	         python3 flow/compare_instances.py $(FINAL)/efov.def $(2)/6_final.def >> $(2)/report.part || true; \
	       fi; \
	       cat $(2)/report.part; exit 1; }; \
	echo "check session $$(( $$(date +%s) - start )) s" >> $(2)/report.part
	python3 flow/eco_nets.py held --reference $(FINAL)/efov.def --edited $(2)/6_final.def \
	  --touched $(2)/touched.txt | tee -a $(2)/report.part
	@start=$$(date +%s); \
	python3 flow/lyt_paths.py $(ORFS_RESULTS) $(WORK_HOME)/objects/asap7/efov/base/klayout.lyt \
	  > $(2)/klayout.lyt; \
	$(FLOW_RUN) RESULTS_DIR=$(abspath $(2)) LOG_DIR=$(abspath $(2)) \
	  OBJECTS_DIR=$(abspath $(2)) do-gds-merged > $(2)/gds.log 2>&1 \
	  || { tail -5 $(2)/gds.log; exit 1; }; \
	echo "GDS merge $$(( $$(date +%s) - start )) s" >> $(2)/report.part
	mv $(2)/6_final.def $(2)/efov.def
	mv $(2)/6_1_merged.gds $(2)/efov.gds
	cp $(FINAL)/efov.sdc $(2)/efov.sdc
	python3 flow/compare_instances.py $(FINAL)/efov.def $(2)/efov.def | tee -a $(2)/report.part
	rm -f $(2)/before.spef $(2)/patched.def $(2)/routed.def $(2)/spliced.def
	mv $(2)/report.part $(2)/report.txt
	@cat $(2)/report.txt
endef

eco-metal: $(FINAL)/efov.def
	@test -n "$(ECO_EDITS)" || { echo "eco-metal: give ECO_EDITS=FILE"; exit 1; }
	@test -f "$(ECO_EDITS)" || { echo "eco-metal: cannot read $(ECO_EDITS)"; exit 1; }
	$(call eco_metal_stage,$(ECO_EDITS),$(ECO_METAL))

# The layout of release 1.2.1, eco/edits.txt on release 1.2's final
# database. It runs at commit 21d4488, whose make builds that database;
# the instances that the list names are not those of this commit's layout.
ECO_REV2_INPUTS := $(STAMPS)/finish.sha256 eco/edits.txt $(ECO_METAL_SCRIPTS)

$(eval $(call content_stamp,eco_rev2,$(ECO_REV2_INPUTS),$(PNR_VERSION) $(ECO_CLOCK_LAYER) \
  $(REVISION_NET_LIMIT) $(ECO_LEFS) $(PLATFORM_DIR)/setRC.tcl $(call views_libs,SS) $(call views_libs,TT) $(call views_libs,FF)))

eco-rev2: $(ECO_REV2)/report.txt

$(ECO_REV2)/report.txt: $(STAMPS)/eco_rev2.sha256 $(FINAL)/efov.def
	$(call eco_metal_stage,eco/edits.txt,$(ECO_REV2))

# Picture of the edited layout, as the final stage draws the base
.PHONY: eco-rev2-picture
eco-rev2-picture: $(ECO_REV2)/efov_route.png

$(ECO_REV2)/efov_route.png: $(ECO_REV2)/report.txt flow/picture.tcl
	DEF=$(ECO_REV2)/efov.def IMAGE=$@ PIXELS=600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO_REV2)/picture.log 2>&1 \
	  || { tail -5 $(ECO_REV2)/picture.log; exit 1; }

# Edits that take REVISION from FROM to TO in the final DEF
REVISION_FROM   ?= 0x01
REVISION_TO     ?= 0x02

revision-edits: $(FINAL)/efov.def
	python3 flow/revision_edits.py --def $(FINAL)/efov.def --from $(REVISION_FROM) --to $(REVISION_TO) \
	  > $(BUILD)/revision_edits.txt
	@cat $(BUILD)/revision_edits.txt

# Every bad edit list must be refused with its line and reason, a moved
# cell must fail the instance compare, and the revision edits of the
# hand-made DEF must match their expected list.
ECO_SELFTEST    := $(BUILD)/eco_metal_selftest

eco-metal-selftest: $(FINAL)/efov.def
	@rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	@for case in "add:line 6 is refused, it adds an instance" \
	             "remove:line 6 is refused, it removes an instance" \
	             "move:line 6 is refused, it moves an instance" \
	             "resize:line 7 is refused, it resizes an instance" \
	             "verb:line 6 is refused, it is not understood" \
	             "unparsed:line 7 is refused, wrong number of words" \
	             "unknown:line 6 is refused, no such instance" \
	             "open_input:line 6 is refused, the input is left open" \
	             "no_load:line 6 is refused, the created net ends with 1 drivers and 0 loads"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if $(call eco_metal_edit,tests/cases/eco_metal_$$name.txt,$(ECO_SELFTEST)) \
	       > $(ECO_SELFTEST)/$$name.log 2>&1; then \
	    echo "eco metal selftest: eco_metal_$$name.txt was accepted"; exit 1; fi; \
	  grep -q "$$reason" $(ECO_SELFTEST)/$$name.log \
	    || { echo "eco metal selftest: eco_metal_$$name.txt lacks '$$reason'"; \
	         tail -3 $(ECO_SELFTEST)/$$name.log; exit 1; }; \
	  echo "eco metal selftest: refused as expected, eco_metal_$$name.txt"; \
	done
	@python3 tests/cases/eco_metal_bad_wiring.py $(FINAL)/efov.def $(ECO_SELFTEST)/bad_wiring.def
	@printf '%s\n' _000001_ _000002_ > $(ECO_SELFTEST)/bad_wiring_touched.txt
	@if $(eco_metal_env) DEF_IN=$(ECO_SELFTEST)/bad_wiring.def TOUCHED=$(ECO_SELFTEST)/bad_wiring_touched.txt \
	     DONT_TOUCH=/dev/null REPORT=$(ECO_SELFTEST)/bad_wiring.txt DRC_REPORT=$(ECO_SELFTEST)/bad_wiring.rpt \
	     SPEF_OUT=$(ECO_SELFTEST)/bad_wiring.spef ODB_OUT=$(ECO_SELFTEST)/bad_wiring.odb \
	     DEF_OUT=$(ECO_SELFTEST)/bad_wiring_out.def NETLIST_OUT=$(ECO_SELFTEST)/bad_wiring.v \
	     $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/eco_check.tcl > $(ECO_SELFTEST)/bad_wiring.log 2>&1; then \
	  echo "eco metal selftest: the unrouted and shorted nets were accepted"; exit 1; fi
	@grep -q "The ECO layout fails before timing: 1 touched nets unrouted;.* [1-9][0-9]* router DRC violations" \
	     $(ECO_SELFTEST)/bad_wiring.log \
	  || { echo "eco metal selftest: the bad wiring failed for another reason"; \
	       grep FLW $(ECO_SELFTEST)/bad_wiring.log; exit 1; }
	@echo "eco metal selftest: refused as expected, eco_metal_bad_wiring.py (unrouted net and short)"
	@printf '%s\n' _000003_ > $(ECO_SELFTEST)/tight_touched.txt
	@if $(eco_metal_env) FUNC_SDC=tests/cases/eco_metal_tight_func.sdc SHIFT_SDC=tests/cases/eco_metal_tight_shift.sdc \
	     DEF_IN=$(FINAL)/efov.def TOUCHED=$(ECO_SELFTEST)/tight_touched.txt DONT_TOUCH=/dev/null \
	     REPORT=$(ECO_SELFTEST)/tight.txt DRC_REPORT=$(ECO_SELFTEST)/tight.rpt SPEF_OUT=$(ECO_SELFTEST)/tight.spef \
	     ODB_OUT=$(ECO_SELFTEST)/tight.odb DEF_OUT=$(ECO_SELFTEST)/tight.def NETLIST_OUT=$(ECO_SELFTEST)/tight.v \
	     $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/eco_check.tcl > $(ECO_SELFTEST)/tight.log 2>&1; then \
	  echo "eco metal selftest: the final layout passed the tight constraints"; exit 1; fi
	@grep FLW-0973 $(ECO_SELFTEST)/tight.log > $(ECO_SELFTEST)/tight_error.txt
	@for reason in "func hold at SS -" "func hold at FF -" "shift hold at TT -" "pins over their slew limit (func)" \
	               "pins over their load limit (shift)" "pins over their slew limit (scan_en free)"; do \
	  grep -qF "$$reason" $(ECO_SELFTEST)/tight_error.txt \
	    || { echo "eco metal selftest: the tight constraints did not fail with '$$reason'"; exit 1; }; \
	done
	@echo "eco metal selftest: refused as expected, eco_metal_tight_func.sdc and eco_metal_tight_shift.sdc"
	@if python3 flow/eco_nets.py held --reference tests/cases/eco_metal_held_reference.def \
	     --edited tests/cases/eco_metal_held_moved.def --touched tests/cases/eco_metal_held_touched.txt \
	     > $(ECO_SELFTEST)/held.txt; then \
	  echo "eco metal selftest: a held net on another track was accepted"; exit 1; fi
	@grep -q "^  kept: wiring or connections differ" $(ECO_SELFTEST)/held.txt \
	  && grep -q "^  SPECIALNETS: the supply wiring differs" $(ECO_SELFTEST)/held.txt \
	  || { echo "eco metal selftest: the held nets failed for another reason"; exit 1; }
	@echo "eco metal selftest: refused as expected, eco_metal_held_moved.def"
	@if python3 flow/compare_instances.py tests/cases/revision_edits_ties.def tests/cases/revision_edits_moved.def \
	     > $(ECO_SELFTEST)/instances.txt; then \
	  echo "eco metal selftest: the moved cell was accepted"; exit 1; fi
	@grep -q "^FAIL instances: 1 differ" $(ECO_SELFTEST)/instances.txt \
	  || { echo "eco metal selftest: the moved cell failed for another reason"; exit 1; }
	@echo "eco metal selftest: refused as expected, revision_edits_moved.def"
	@if python3 flow/revision_edits.py --def tests/cases/revision_edits_ties.def --from 0x03 --to 0x02 \
	     > $(ECO_SELFTEST)/revision.txt 2>&1; then \
	  echo "eco metal selftest: a wrong starting REVISION was accepted"; exit 1; fi
	@grep -q "bit 1 reads 0" $(ECO_SELFTEST)/revision.txt \
	  || { echo "eco metal selftest: the wrong REVISION failed for another reason"; exit 1; }
	@echo "eco metal selftest: refused as expected, REVISION 0x03 on revision_edits_ties.def"
	python3 flow/revision_edits.py --def tests/cases/revision_edits_ties.def --from 0x01 --to 0x02 \
	  | diff - tests/cases/revision_edits_01_02.txt

# Shapes that differ on each layer of two GDS files, a report with no
# verdict. The sign-off command's frozen check judges the base layers.
MASK_FROM       ?= $(FINAL)/efov.gds
MASK_TO         ?= $(ECO_REV2)/efov.gds
MASK_LAYER_MAP  := $(PLATFORM_DIR)/KLayout/asap7.lyp

mask-changes:
	$(KLAYOUT_PYTHON) flow/mask_changes.py $(MASK_FROM) $(MASK_TO) --layer-map $(MASK_LAYER_MAP) \
	  > $(BUILD)/mask_changes.txt || { cat $(BUILD)/mask_changes.txt; exit 1; }
	@cat $(BUILD)/mask_changes.txt

# The report must stop on a missing file and on a layer map that it
# cannot read.
MASK_SELFTEST   := $(BUILD)/mask_changes_selftest

mask-changes-selftest:
	@mkdir -p $(MASK_SELFTEST)
	@for case in "$(MASK_FROM) $(MASK_SELFTEST)/absent.gds --layer-map $(MASK_LAYER_MAP):cannot read $(MASK_SELFTEST)/absent.gds" \
	             "$(MASK_FROM) $(MASK_FROM) --layer-map tests/cases/mask_changes_empty.lyp:names no layer" \
	             "$(MASK_FROM) $(MASK_FROM) --layer-map tests/cases/mask_changes_unparsed.lyp:cannot read the layer map"; do \
	  arguments=$${case%%:*}; reason=$${case#*:}; \
	  if $(KLAYOUT_PYTHON) flow/mask_changes.py $$arguments > $(MASK_SELFTEST)/report.txt 2>&1; then \
	    echo "mask changes selftest: accepted $$arguments"; exit 1; fi; \
	  grep -q "$$reason" $(MASK_SELFTEST)/report.txt \
	    || { echo "mask changes selftest: $$arguments stopped without '$$reason'"; \
	         cat $(MASK_SELFTEST)/report.txt; exit 1; }; \
	  echo "mask changes selftest: refused as expected, $$arguments"; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# make signoff builds the layout of the patched sources (rtl/ with the
# patches of eco/) and its views, and then runs the sign-off command and
# every check of the project's own, each one even when an earlier one
# failed. The checks read the patched sources through RELEASE_SETTINGS.
# build/signoff/own/checks.txt lists them with their verdicts and
# durations, and build/signoff/own/threads.txt the thread count of every
# step. A run is recorded only when the caller gives SIGNOFF_ARGS=--record.
#
# Thread counts are pinned here and in the tool settings, so that a run
# repeats: the layout steps and views take THREADS and VIEWS_THREADS, the
# sign-off command SIGNOFF_THREADS, the simulations TB_THREADS and
# CHECKS_THREADS, the power windows two runs of two threads, synthesis the
# count its script sets. A run with other counts is a different run and
# its record must say so.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS    ?=
SIGNOFF_RELEASE := signoff/efov.toml
PATCHED_TB      := $(ECO_DIR)/src/tb
RELEASE_SETTINGS := RTL_DIR=$(ECO_RTL) "TB_REVISION=8'h02" POWER_TB_DIR=$(PATCHED_TB) \
                   "TB_SOURCES=$(addprefix $(PATCHED_TB)/,efov_tb_reg_master.sv efov_tb_frame_source.sv \
                     efov_tb_tile_adapter.sv efov_tb.sv)" TB_INCLUDES=$(PATCHED_TB)/efov_tb_dut.svh
OWN_CHECKS      := flow-checks vt-share utilization clock-tree stage-slack views-check views-clock-arcs \
                   abstract-route spares-final scan-flush reset-four-state power-windows warp-latency-final \
                   unit-skid unit-frame-store unit-store-rules tb-mends-selftest

.PHONY: thread-counts signoff-inputs
thread-counts:
	@printf '%-28s %s\n' \
	  'layout steps (THREADS)' '$(THREADS)' \
	  'synthesis (SYNTH_THREADS)' '$(SYNTH_THREADS)' \
	  'views (VIEWS_THREADS)' '$(VIEWS_THREADS)' \
	  'sign-off (SIGNOFF_THREADS)' '$(SIGNOFF_THREADS)' \
	  'testbench (TB_THREADS)' '$(TB_THREADS)' \
	  'own checks (CHECKS_THREADS)' '$(CHECKS_THREADS)' \
	  'power windows' '$(POWER_SIM_THREADS) and $(POWER_PNR_THREADS), two at once' \
	  'equivalence (EQUIV_THREADS)' '$(EQUIV_THREADS)'

# The patched sources, their layout and its views
signoff-inputs:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory views $(RELEASE_SETTINGS)

signoff: signoff-inputs
	@mkdir -p build/signoff/own
	@rm -f build/signoff/own/checks.txt
	@$(MAKE) --no-print-directory thread-counts | tee build/signoff/own/threads.txt
	@status=0; \
	start=$$(date +%s); \
	signoff run $(SIGNOFF_RELEASE) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	printf '%-24s %s %6d s\n' sign-off-command $$([ $$status = 0 ] && echo PASS || echo FAIL) \
	  $$(( $$(date +%s) - start )) | tee -a build/signoff/own/checks.txt; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check $(RELEASE_SETTINGS) > build/signoff/own/$$check.log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; status=1; \
	  fi; \
	  printf '%-24s %s %6d s\n' $$check $$verdict $$(( $$(date +%s) - start )) \
	    | tee -a build/signoff/own/checks.txt; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Cases, simulation, equivalence and CI
# ----------------------------------------------------------------------------

.PHONY: cases
cases:
	python3 model/gen_cases.py

# The benches and RTL checks read RTL_DIR unless given their own folder.
TB_RTL_DIR      ?= $(RTL_DIR)
RESET_RTL_DIR   ?= $(RTL_DIR)
UNITS_RTL_DIR   ?= $(RTL_DIR)

include tb/sim.mk
include tb/checks.mk
include eco/bench.mk
include tests/units/units.mk
include scripts/metrics.mk
include flow/views.mk
include flow/abstract.mk
include flow/views_clock.mk
include scripts/power.mk
include tools/equiv.mk
include ci.mk

clean:
	rm -rf $(ECO_DIR) $(BUILD)/eco_metal $(BUILD)/rev2 $(BUILD)/synth $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/efov_* $(BUILD)/final $(BUILD)/scan_chains.txt
