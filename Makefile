# ============================================================================
# Makefile
# Build of the efov block from RTL to placed layout
# ============================================================================

SHELL           := /bin/bash
.SHELLFLAGS     := -eu -o pipefail -c

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include flow/config.mk

BUILD           := build/flow
STAMPS          := $(BUILD)/stamps
ORFS_RESULTS    := $(WORK_HOME)/results/asap7/efov/base
ORFS_REPORTS    := $(WORK_HOME)/reports/asap7/efov/base
LIBRARY_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all synth floorplan place check-floorplan cts route finish views signoff clean FORCE
all: synth floorplan place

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

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(BUILD)/synth/efov.v $(CONSTRAINTS) flow/config.mk tools/tools.mk \
                    flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
                    flow/tapcell.tcl flow/pdn.tcl flow/save_floorplan.tcl

$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(EFOV_DONT_USE)))

floorplan: $(BUILD)/efov_floorplan.def

$(BUILD)/efov_floorplan.def: $(STAMPS)/floorplan.sha256 $(BUILD)/synth/efov.v
	$(FLOW_RUN) DONT_USE_CELLS="$(EFOV_DONT_USE)" \
	  do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.def $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_INPUTS    := $(STAMPS)/floorplan.sha256 flow/config.mk flow/place.tcl flow/report_place.tcl \
                   flow/picture.tcl scripts/check_floorplan.py

$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(PNR_VERSION) $(EFOV_DONT_USE)))

place: $(BUILD)/efov_place.def

$(BUILD)/efov_place.def: $(STAMPS)/place.sha256 $(BUILD)/efov_floorplan.def
	$(FLOW_RUN) DONT_USE_CELLS="$(EFOV_DONT_USE)" do-place
	cp $(ORFS_REPORTS)/3_place_timing.rpt $(BUILD)/efov_place_timing.rpt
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
# Later stages
# ----------------------------------------------------------------------------

cts route finish views signoff:
	@echo "make $@: this stage has no script yet" >&2
	@exit 1

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/efov_*
