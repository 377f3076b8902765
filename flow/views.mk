# ============================================================================
# views.mk
# Hand-off views and per-stage slack of the routed block
# ============================================================================

# Included at the end of the top Makefile, whose library, constraint and
# router settings it uses, and run from the project root.
include tools/views.mk

ifeq ($(strip $(LIBRARY_DIR)),)
$(error flow/views.mk needs LIBRARY_DIR and MACRO_LIBS of the top Makefile)
endif

VIEWS_DIR       := build/views
VIEWS_LOGS      := $(VIEWS_DIR)/logs
VIEWS_ODB       ?= build/flow/final/efov.odb
VIEWS_SPEF      ?= build/flow/final/efov.spef
VIEWS_GDS       ?= build/flow/final/efov.gds
VIEWS_NETLIST   ?= build/flow/final/efov.v

# The first line of the LEF and of each Liberty file names the writer and
# its version. It is replaced by a note that says how the file is made,
# because the LEF and Liberty are committed in views/.
VIEWS_GENERATED := written by make views from the routed database, do not edit

VIEWS_FILES     := efov.lef efov_ss.lib efov_tt.lib efov_ff.lib efov.v efov.spef \
                   efov_func.sdc efov_shift.sdc efov.gds

# Liberty of one corner (SS, TT or FF) for every threshold flavour in use.
# The SRAM macros have a typical view only, which serves every corner.
views_libs       = $(foreach vt,$(ASAP7_USE_VT), \
                     $(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     $(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                     $(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
                   $(MACRO_LIBS)

# The extraction rules hold one RC corner, so the one SPEF serves all three.
VIEWS_LAYOUT     = ODB=$(VIEWS_ODB) SPEF=$(VIEWS_SPEF)

.PHONY: views views-check views-selftest stage-slack views-force

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# The views are written again when the content or path of an input
# changes, not its date. $(1) is the stamp, $(2) the files and $(3) the
# settings.
define views_stamp
$(VIEWS_DIR)/$(1).sha256: $(2) views-force
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' '$(3)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

VIEWS_SCRIPTS   := flow/views.mk tools/views.mk flow/views_abstract.tcl flow/views_model.tcl \
                   flow/views_sdc.tcl $(CONSTRAINTS)
STAGE_SCRIPTS   := flow/views.mk tools/views.mk flow/stage_slack.tcl flow/stage_slack.py \
                   $(CONSTRAINTS)

$(eval $(call views_stamp,views,$(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_NETLIST) \
  $(VIEWS_SCRIPTS),$(PNR_VERSION) $(call views_libs,SS) $(call views_libs,TT) $(call views_libs,FF)))
$(eval $(call views_stamp,stage,$(VIEWS_ODB) $(VIEWS_SPEF) $(STAGE_SCRIPTS), \
  $(PNR_VERSION) $(call views_libs,SS)))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/efov.lef: $(VIEWS_DIR)/views.sha256
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $@"
	@ODB=$(VIEWS_ODB) LEF=$@.part $(VIEWS_ROUTER) flow/views_abstract.tcl \
	  > $(VIEWS_LOGS)/abstract.log 2>&1 || { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }
	sed -i '1s|$(VIEWS_STAMP_LINE)|$(VIEWS_GENERATED)|' $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# One session for each corner, with that corner's libraries alone, and
# constraints without port drivers. $(1) is the corner's file name and $(2)
# its name in the libraries.
define views_model
$(VIEWS_DIR)/efov_$(1).lib: $(VIEWS_DIR)/views.sha256
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $$@"
	@LIBS="$(strip $(call views_libs,$(2)))" $(VIEWS_LAYOUT) SDC=constraints/efov_views.sdc \
	  CORNER=$(1) LIB=$$@.part $(VIEWS_ROUTER) flow/views_model.tcl \
	  > $(VIEWS_LOGS)/model_$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/model_$(1).log; exit 1; }
	sed -i '1s|$(VIEWS_STAMP_LINE)|$(VIEWS_GENERATED)|' $$@.part
	mv $$@.part $$@
endef

$(eval $(call views_model,ss,SS))
$(eval $(call views_model,tt,TT))
$(eval $(call views_model,ff,FF))

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# Each mode's sign-off constraints, drivers and loads included, written
# flat against the routed clock tree at the slow corner.
$(VIEWS_DIR)/efov_%.sdc: $(VIEWS_DIR)/views.sha256
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $@"
	@LIBS="$(strip $(call views_libs,SS))" $(VIEWS_LAYOUT) SDC=constraints/efov_$*.sdc \
	  OUT=$@.part $(VIEWS_ROUTER) flow/views_sdc.tcl \
	  > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }
	mv $@.part $@

# ----------------------------------------------------------------------------
# Netlist, parasitics and GDS
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/efov.v: $(VIEWS_DIR)/views.sha256
	cp $(VIEWS_NETLIST) $@

$(VIEWS_DIR)/efov.spef: $(VIEWS_DIR)/views.sha256
	cp $(VIEWS_SPEF) $@

$(VIEWS_DIR)/efov.gds: $(VIEWS_DIR)/views.sha256
	cp $(VIEWS_GDS) $@

# ----------------------------------------------------------------------------
# Manifest and check
# ----------------------------------------------------------------------------

views: $(VIEWS_DIR)/manifest.txt

$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES) > manifest.txt

VIEWS_CHECK      = python3 scripts/check_views.py --rtl rtl/efov.sv

views-check: views
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/efov.lef --netlist $(VIEWS_DIR)/efov.v \
	  --spef $(VIEWS_DIR)/efov.spef --manifest $(VIEWS_DIR)/manifest.txt \
	  --lib ss=$(VIEWS_DIR)/efov_ss.lib --lib tt=$(VIEWS_DIR)/efov_tt.lib \
	  --lib ff=$(VIEWS_DIR)/efov_ff.lib

# ----------------------------------------------------------------------------
# Worst slack by pipeline stage
# ----------------------------------------------------------------------------

stage-slack: $(VIEWS_DIR)/stage_slack.rst

$(VIEWS_DIR)/stage_slack.rst: $(VIEWS_DIR)/stage.sha256
	@mkdir -p $(VIEWS_LOGS)
	@echo "stage-slack: $(VIEWS_DIR)/stage_slack.txt"
	@LIBS="$(strip $(call views_libs,SS))" $(VIEWS_LAYOUT) SDC=constraints/efov_func.sdc \
	  REPORT=$(VIEWS_DIR)/stage_slack.txt $(VIEWS_ROUTER) flow/stage_slack.tcl \
	  > $(VIEWS_LOGS)/stage_slack.log 2>&1 || { tail -20 $(VIEWS_LOGS)/stage_slack.log; exit 1; }
	python3 flow/stage_slack.py --report $(VIEWS_DIR)/stage_slack.txt --odb $(VIEWS_ODB) \
	  --spef $(VIEWS_SPEF) > $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Self-test of the view and stage checks
# ----------------------------------------------------------------------------

# Each bad input must be refused with its own message. $(1) is the command,
# $(2) its log and $(3) the message.
define views_refuses
	@if $(1) > $(2) 2>&1; then echo "views-selftest: accepted $(2)"; exit 1; fi
	@grep -q '$(3)' $(2) || { echo "views-selftest: $(2) lacks '$(3)'"; tail -5 $(2); exit 1; }
	@echo "views-selftest: refused as expected, $(2)"
endef

SELFTEST_DIR    := build/views-selftest
SELFTEST_VIEWS   = --lef $(VIEWS_DIR)/efov.lef --lib ss=$(VIEWS_DIR)/efov_ss.lib \
                   --lib tt=$(VIEWS_DIR)/efov_tt.lib

views-selftest: views-check
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)
	@echo "views-selftest: fast model with both corners loaded"
	@SS_LIBS="$(strip $(call views_libs,SS))" FF_LIBS="$(strip $(call views_libs,FF))" \
	  $(VIEWS_LAYOUT) SDC=constraints/efov_views.sdc LIB=$(SELFTEST_DIR)/all_corners_ff.lib \
	  $(VIEWS_ROUTER) tests/cases/views_all_corners.tcl > $(SELFTEST_DIR)/all_corners_ff.log 2>&1
	$(call views_refuses,$(VIEWS_CHECK) $(SELFTEST_VIEWS) \
	  --lib ff=$(SELFTEST_DIR)/all_corners_ff.lib,$(SELFTEST_DIR)/check_all_corners.log,minimum period)
	@echo "views-selftest: fast model from the slow libraries"
	@LIBS="$(strip $(call views_libs,SS))" $(VIEWS_LAYOUT) SDC=constraints/efov_views.sdc \
	  CORNER=ff LIB=$(SELFTEST_DIR)/slow_as_ff.lib $(VIEWS_ROUTER) flow/views_model.tcl \
	  > $(SELFTEST_DIR)/slow_as_ff.log 2>&1
	$(call views_refuses,$(VIEWS_CHECK) $(SELFTEST_VIEWS) \
	  --lib ff=$(SELFTEST_DIR)/slow_as_ff.lib,$(SELFTEST_DIR)/check_slow_as_ff.log,clock-to-output)
	awk '/^  PIN VDD/ { supply = 1 } /^  END VDD/ { supply = 0 } \
	  supply && /LAYER/ { skip = ($$2 == "M8") } supply && skip && /LAYER|RECT/ { next } { print }' \
	  $(VIEWS_DIR)/efov.lef > $(SELFTEST_DIR)/no_m8_supply.lef
	$(call views_refuses,$(VIEWS_CHECK) --lef $(SELFTEST_DIR)/no_m8_supply.lef,$(SELFTEST_DIR)/check_no_m8.log,VDD has no shape on M8)
	sed 's/wb_s\$${n}_/wb_q$${n}_/' flow/stage_slack.tcl > $(SELFTEST_DIR)/stage_slack_bad.tcl
	$(call views_refuses,LIBS="$(strip $(call views_libs,SS))" $(VIEWS_LAYOUT) \
	  SDC=constraints/efov_func.sdc REPORT=$(SELFTEST_DIR)/stage_slack_bad.txt \
	  $(VIEWS_ROUTER) $(SELFTEST_DIR)/stage_slack_bad.tcl,$(SELFTEST_DIR)/stage_slack_bad.log,no timed register matches)
	$(call views_refuses,python3 flow/stage_slack.py --report tests/cases/views_stage_truncated.txt \
	  --odb none --spef none,$(SELFTEST_DIR)/format_truncated.log,report ends before)
	$(call views_refuses,python3 flow/stage_slack.py --report tests/cases/views_stage_empty.txt \
	  --odb none --spef none,$(SELFTEST_DIR)/format_empty.log,no register)
	@echo "views-selftest: every bad input refused"

# ----------------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------------

# The hand-off netlist, SPEF and SDC timed as a chip-level timer would take
# them, one corner and one mode a session. Nothing is judged here.
VIEWS_READ_RUNS := SS_func SS_shift TT_func TT_shift FF_func FF_shift

.PHONY: views-read
views-read: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@for run in $(VIEWS_READ_RUNS); do \
	  corner=$${run%_*}; mode=$${run#*_}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner MODE=$$mode VIEWS=$(VIEWS_DIR) \
	    $(VIEWS_ROUTER) flow/views_read.tcl > $(VIEWS_LOGS)/read_$$run.log 2>&1 \
	    || { tail -5 $(VIEWS_LOGS)/read_$$run.log; exit 1; }; \
	  grep -q '^output irq_frame_done' $(VIEWS_LOGS)/read_$$run.log \
	    || { echo "views-read: $$run incomplete"; exit 1; }; \
	  grep -E '^(corner|setup|hold|input|output|reference)' $(VIEWS_LOGS)/read_$$run.log; \
	done | tee $(VIEWS_DIR)/views_read.txt
