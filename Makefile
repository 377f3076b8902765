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
# stamp is rewritten only when the sums differ.
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' '$(3)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RTL_FILES       ?= rtl/efov_pkg.sv $(filter-out rtl/efov_pkg.sv,$(sort $(wildcard rtl/*.sv)))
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

$(eval $(call content_stamp,synth,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(ASAP7_USE_VT) $(EFOV_DONT_USE)))

synth: $(BUILD)/synth/efov.v

$(BUILD)/synth/efov.v: $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(@D) $(SYNTH_SDC) \
	  "$(strip $(SYNTH_LIBS))" "$(MACRO_LIBS)" "$(strip $(EFOV_DONT_USE))" "$(RTL_FILES)" \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/results.txt $(@D)/vt_mix.txt

# Both ties of every revision bit, each bit net on the tie that REVISION
# selects and read by the ID logic, the other tie unloaded
REVISION_NETLIST ?= $(BUILD)/synth/efov.v
REVISION         ?= $(shell sed -n "s/^ *parameter bit \[7:0\] REVISION *= *[0-9]*'h\([0-9A-Fa-f]*\).*/0x\1/p" rtl/efov.sv)

.PHONY: revision-ties revision-ties-selftest
revision-ties: $(REVISION_NETLIST)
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
# Floorplan
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(BUILD)/synth/efov.v $(CONSTRAINTS) flow/config.mk tools/tools.mk \
                    flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
                    flow/tapcell.tcl flow/pdn.tcl flow/save_floorplan.tcl flow/spares.tcl

$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(EFOV_DONT_USE)))

floorplan: $(BUILD)/efov_floorplan.def

$(BUILD)/efov_floorplan.def: $(STAMPS)/floorplan.sha256 $(BUILD)/synth/efov.v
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

# Revision ties and spare reach of the final layout, for make signoff
.PHONY: spares-final
spares-final:
	$(MAKE) --no-print-directory revision-ties REVISION_NETLIST=$(FINAL)/efov.v
	$(MAKE) --no-print-directory spare-reach SPARE_REACH_DEF=$(FINAL)/efov.def

.PHONY: spare-reach spare-reach-selftest
spare-reach:
	python3 flow/spare_reach.py --def $(SPARE_REACH_DEF) --lef $(SPARE_LEFS) \
	  $(if $(SPARE_REACH_GUIDE),--guide $(SPARE_REACH_GUIDE)) > $(BUILD)/efov_spare_reach.txt \
	  || { cat $(BUILD)/efov_spare_reach.txt; exit 1; }
	@cat $(BUILD)/efov_spare_reach.txt

# A DEF without spares and one with a kind missing and the rest too far
spare-reach-selftest:
	@mkdir -p $(BUILD)/selftest
	@for case in "none:no spare cell" "far:no spare of kind dff"; do \
	  file=tests/cases/spare_reach_$${case%%:*}.def; reason=$${case#*:}; \
	  if python3 flow/spare_reach.py --def $$file --lef $(SPARE_LEFS) > $(BUILD)/selftest/spare_reach.txt 2>&1; then \
	    echo "spare reach selftest: $$file was accepted"; exit 1; fi; \
	  grep -q "$$reason" $(BUILD)/selftest/spare_reach.txt \
	    || { echo "spare reach selftest: $$file lacks '$$reason'"; exit 1; }; \
	  echo "spare reach selftest: refused as expected, $$file"; \
	done
	@grep -q "^FAIL reach:" $(BUILD)/selftest/spare_reach.txt \
	  || { echo "spare reach selftest: tests/cases/spare_reach_far.def passed the reach limit"; exit 1; }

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
# Metal-only ECO on the final layout
# ----------------------------------------------------------------------------

# make eco-metal ECO_EDITS=FILE moves pins between nets of the final
# database and routes the touched nets again, with every instance fixed.
# The results stay in their own folder, so the final layout is kept as the
# reference of the instance and base-layer checks.
ECO_METAL       := $(BUILD)/eco_metal
ECO_EDITS       ?=
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco-metal gds-base-check gds-base-selftest eco-metal-selftest revision-edits

# $(1) is the edit list and $(2) the output folder
eco_metal_layout = SLOW_LIBS="$(strip $(call views_libs,SS))" FAST_LIBS="$(strip $(call views_libs,FF))" \
  ECO_EDITS=$(1) ODB_IN=$(FINAL)/efov.odb ODB_OUT=$(2)/efov.odb \
  DEF_OUT=$(2)/6_final.def NETLIST_OUT=$(2)/efov.v \
  SPEF_OUT=$(2)/efov.spef RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  SDC=$(SYNTH_SDC) MIN_CLK_ROUTING_LAYER=$(ECO_CLOCK_LAYER) \
  DRC_REPORT=$(2)/drc.rpt REPORT=$(2)/report.txt \
  $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/eco_metal.tcl

eco-metal: $(FINAL)/efov.def
	@test -n "$(ECO_EDITS)" || { echo "eco-metal: give ECO_EDITS=FILE"; exit 1; }
	@test -f "$(ECO_EDITS)" || { echo "eco-metal: cannot read $(ECO_EDITS)"; exit 1; }
	@rm -rf $(ECO_METAL) && mkdir -p $(ECO_METAL)
	cp $(ECO_EDITS) $(ECO_METAL)/edits.txt
	@start=$$(date +%s); \
	$(call eco_metal_layout,$(ECO_EDITS),$(ECO_METAL)) > $(ECO_METAL)/eco_metal.log 2>&1 \
	  || { tail -5 $(ECO_METAL)/eco_metal.log; cat $(ECO_METAL)/report.txt; exit 1; }; \
	echo "layout stage $$(( $$(date +%s) - start )) s" >> $(ECO_METAL)/report.txt
	@start=$$(date +%s); \
	python3 flow/lyt_paths.py $(ORFS_RESULTS) $(WORK_HOME)/objects/asap7/efov/base/klayout.lyt \
	  > $(ECO_METAL)/klayout.lyt; \
	$(FLOW_RUN) RESULTS_DIR=$(abspath $(ECO_METAL)) LOG_DIR=$(abspath $(ECO_METAL)) \
	  OBJECTS_DIR=$(abspath $(ECO_METAL)) do-gds-merged > $(ECO_METAL)/gds.log 2>&1 \
	  || { tail -5 $(ECO_METAL)/gds.log; exit 1; }; \
	echo "GDS merge $$(( $$(date +%s) - start )) s" >> $(ECO_METAL)/report.txt
	mv $(ECO_METAL)/6_final.def $(ECO_METAL)/efov.def
	mv $(ECO_METAL)/6_1_merged.gds $(ECO_METAL)/efov.gds
	python3 flow/compare_instances.py $(FINAL)/efov.def $(ECO_METAL)/efov.def \
	  | tee -a $(ECO_METAL)/report.txt
	$(MAKE) -s --no-print-directory gds-base-check GDS=$(FINAL)/efov.gds B=$(ECO_METAL)/efov.gds \
	  | tee -a $(ECO_METAL)/report.txt
	@cat $(ECO_METAL)/report.txt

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
	@for case in "resize:line 7 is refused, only disconnect and connect" \
	             "unparsed:line 7 is refused, wrong number of words" \
	             "unknown:line 6 is refused, no such instance" \
	             "open_input:line 6 is refused, the input is left open"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if $(call eco_metal_layout,tests/cases/eco_metal_$$name.txt,$(ECO_SELFTEST)) \
	       > $(ECO_SELFTEST)/$$name.log 2>&1; then \
	    echo "eco metal selftest: eco_metal_$$name.txt was accepted"; exit 1; fi; \
	  grep -q "$$reason" $(ECO_SELFTEST)/$$name.log \
	    || { echo "eco metal selftest: eco_metal_$$name.txt lacks '$$reason'"; \
	         tail -3 $(ECO_SELFTEST)/$$name.log; exit 1; }; \
	  echo "eco metal selftest: refused as expected, eco_metal_$$name.txt"; \
	done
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

# Base layers of two GDS files, GDS=A B=B
gds-base-check:
	@test -n "$(GDS)" -a -n "$(B)" || { echo "gds-base-check: give GDS=A B=B"; exit 1; }
	$(KLAYOUT_PYTHON) flow/gds_base_layers.py $(GDS) $(B)

# The compare must refuse a missing file, an empty or malformed layer list,
# a layer that one file lacks, and the final GDS with one cell moved by a
# site, naming the layer.
GDS_SELFTEST    := $(BUILD)/gds_base_selftest

gds-base-selftest: $(FINAL)/efov.def
	@mkdir -p $(GDS_SELFTEST)
	$(KLAYOUT_PYTHON) flow/gds_base_selftest.py $(FINAL)/efov.gds --moved $(GDS_SELFTEST)/moved.gds \
	  --without $(GDS_SELFTEST)/without_sdt.gds --layer 88/0 > $(GDS_SELFTEST)/make.log
	@for case in "$(FINAL)/efov.gds $(GDS_SELFTEST)/absent.gds:cannot read $(GDS_SELFTEST)/absent.gds" \
	             "$(FINAL)/efov.gds $(FINAL)/efov.gds --layers tests/cases/gds_base_layers_empty.txt:lists no layer" \
	             "$(FINAL)/efov.gds $(FINAL)/efov.gds --layers tests/cases/gds_base_layers_unparsed.txt:line 7 is not understood" \
	             "$(FINAL)/efov.gds $(GDS_SELFTEST)/without_sdt.gds:FAIL SDT 88/0: only in" \
	             "$(FINAL)/efov.gds $(GDS_SELFTEST)/moved.gds:shapes differ"; do \
	  arguments=$${case%%:*}; reason=$${case#*:}; \
	  if $(KLAYOUT_PYTHON) flow/gds_base_layers.py $$arguments > $(GDS_SELFTEST)/check.txt 2>&1; then \
	    echo "gds base selftest: accepted $$arguments"; exit 1; fi; \
	  grep -q "$$reason" $(GDS_SELFTEST)/check.txt \
	    || { echo "gds base selftest: $$arguments refused without '$$reason'"; cat $(GDS_SELFTEST)/check.txt; exit 1; }; \
	  echo "gds base selftest: refused as expected, $$arguments"; \
	  grep '^FAIL' $(GDS_SELFTEST)/check.txt | sed 's/^/  /'; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The sign-off command runs first, then every check of the project's own,
# each one even when an earlier one failed. build/signoff/own/checks.txt
# lists them with their verdicts and durations, and
# build/signoff/own/threads.txt the thread count of every step. A run is
# recorded only when the caller gives SIGNOFF_ARGS=--record.
#
# Thread counts are pinned here and in the tool settings, so that a run
# repeats: the layout steps and views take THREADS and VIEWS_THREADS, the
# sign-off command SIGNOFF_THREADS, the simulations TB_THREADS and
# CHECKS_THREADS, the power windows two runs of two threads, synthesis the
# count its script sets. A run with other counts is a different run and
# its record must say so.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS    ?=
OWN_CHECKS      := flow-checks vt-share utilization clock-tree stage-slack views-check views-clock-arcs \
                   abstract-route spares-final scan-flush reset-four-state power-windows warp-latency-final \
                   unit-skid unit-frame-store unit-store-rules

.PHONY: thread-counts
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

signoff: finish views
	@mkdir -p build/signoff/own
	@rm -f build/signoff/own/checks.txt
	@$(MAKE) --no-print-directory thread-counts | tee build/signoff/own/threads.txt
	@status=0; \
	start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	printf '%-24s %s %6d s\n' sign-off-command $$([ $$status = 0 ] && echo PASS || echo FAIL) \
	  $$(( $$(date +%s) - start )) | tee -a build/signoff/own/checks.txt; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > build/signoff/own/$$check.log 2>&1; then \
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
	rm -rf $(BUILD)/eco_metal $(BUILD)/synth $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/efov_* $(BUILD)/final $(BUILD)/scan_chains.txt
