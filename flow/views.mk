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

VIEWS_TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_SCRIPTS   := flow/views.mk tools/views.mk flow/views_abstract.tcl flow/views_obs.py \
                   flow/views_model.tcl flow/views_outputs.tcl flow/views_liberty.py \
                   flow/views_sdc.tcl flow/views_arcs.tcl $(VIEWS_TECH_LEF) $(CONSTRAINTS)
STAGE_SCRIPTS   := flow/views.mk tools/views.mk flow/stage_slack.tcl flow/stage_slack.py \
                   $(CONSTRAINTS)

$(eval $(call views_stamp,views,$(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_NETLIST) \
  $(VIEWS_SCRIPTS),$(PNR_VERSION) $(call views_libs,SS) $(call views_libs,TT) $(call views_libs,FF)))
$(eval $(call views_stamp,stage,$(VIEWS_ODB) $(VIEWS_SPEF) $(STAGE_SCRIPTS), \
  $(PNR_VERSION) $(call views_libs,SS)))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The writer blocks every layer over the whole outline, pins included. The
# OBS is then cut back from each pin shape by the spacing that the layer's
# table asks beside its widest pin shape, or a chip router that takes an
# OBS over a pin as a blockage cannot reach the block.
$(VIEWS_DIR)/efov.lef: $(VIEWS_DIR)/views.sha256
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $@"
	@ODB=$(VIEWS_ODB) LEF=$@.part $(VIEWS_ROUTER) flow/views_abstract.tcl \
	  > $(VIEWS_LOGS)/abstract.log 2>&1 || { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }
	sed -i '1s|$(VIEWS_STAMP_LINE)|$(VIEWS_GENERATED)|' $@.part
	python3 flow/views_obs.py --tech-lef $(VIEWS_TECH_LEF) $@.part $@.cut > $(VIEWS_LOGS)/obs.log
	rm $@.part
	mv $@.cut $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# One session for each corner, with that corner's libraries alone, and
# constraints without port drivers. The writer leaves the derates out of
# the clock-to-output and clock tree arcs, so a second session times every
# output at the index points of its tables and records the constraints'
# clock derates. The derated times replace the written ones, and the clock
# tree arcs are scaled by the early and late derate. $(1) is the corner's
# file name and $(2) its name in the libraries.
define views_model
$(VIEWS_DIR)/efov_$(1).lib: $(VIEWS_DIR)/views.sha256
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $$@"
	@LIBS="$(strip $(call views_libs,$(2)))" $(VIEWS_LAYOUT) SDC=constraints/efov_views.sdc \
	  CORNER=$(1) LIB=$$@.written $(VIEWS_ROUTER) flow/views_model.tcl \
	  > $(VIEWS_LOGS)/model_$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/model_$(1).log; exit 1; }
	python3 flow/views_liberty.py request --lib $$@.written --out $(VIEWS_LOGS)/outputs_$(1).request
	@LIBS="$(strip $(call views_libs,$(2)))" $(VIEWS_LAYOUT) SDC=constraints/efov_views.sdc \
	  REQUEST=$(VIEWS_LOGS)/outputs_$(1).request OUT=$(VIEWS_LOGS)/outputs_$(1).txt \
	  DERATES=$(VIEWS_LOGS)/derates_$(1).txt \
	  $(VIEWS_ROUTER) flow/views_outputs.tcl > $(VIEWS_LOGS)/outputs_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/outputs_$(1).log; exit 1; }
	python3 flow/views_liberty.py patch --lib $$@.written --times $(VIEWS_LOGS)/outputs_$(1).txt \
	  --derates $(VIEWS_LOGS)/derates_$(1).txt --out $$@.part
	rm $$@.written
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

VIEWS_CHECK      = python3 scripts/check_views.py --rtl $(RTL_DIR)/efov.sv --tech-lef $(VIEWS_TECH_LEF)

views-check: views $(VIEWS_DIR)/arcs_ss.txt $(VIEWS_DIR)/arcs_tt.txt $(VIEWS_DIR)/arcs_ff.txt
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/efov.lef --netlist $(VIEWS_DIR)/efov.v \
	  --spef $(VIEWS_DIR)/efov.spef --manifest $(VIEWS_DIR)/manifest.txt \
	  --lib ss=$(VIEWS_DIR)/efov_ss.lib --lib tt=$(VIEWS_DIR)/efov_tt.lib \
	  --lib ff=$(VIEWS_DIR)/efov_ff.lib
	$(VIEWS_ARCS_CHECK) --report $(VIEWS_DIR)/arcs.rpt \
	  $(foreach corner,ss tt ff,--lib $(corner)=$(VIEWS_DIR)/efov_$(corner).lib \
	  --measured $(corner)=$(VIEWS_DIR)/arcs_$(corner).txt)

# ----------------------------------------------------------------------------
# Port arcs against routed timing
# ----------------------------------------------------------------------------

# Sample ports of every group are timed on the hand-off netlist and SPEF
# under the models' constraints, at clock and data transitions and output
# loads on and between the tables' index points. An arc may read at most
# 3 ps better and 5 ps worse than the routed timing, as the integration
# notes give.
VIEWS_ARCS_CHECK      = python3 scripts/check_arcs.py --optimistic 3 --pessimistic 5
VIEWS_ARCS_POINTS    := CLOCK_SLEWS="0 30" DATA_SLEWS="0 30" LOADS="0 5"
VIEWS_ARCS_PORTS     := CLK_INPUTS="frm_tvalid frm_tdata[0] frm_tuser frm_tlast tli_tvalid \
                          tli_tdata[64] tlo_tready dsc_tready" \
                        RCLK_INPUTS="reg_req reg_wr reg_addr[0] reg_wdata[0]" \
                        CLK_OUTPUTS="frm_tready tli_tready tlo_tvalid tlo_tlast tlo_tdata[0] \
                          dsc_tvalid dsc_tdata[0]" \
                        RCLK_OUTPUTS="reg_ack reg_rdata[0] irq_frame_done"

define views_arcs
$(VIEWS_DIR)/arcs_$(1).txt: $(VIEWS_DIR)/views.sha256 | $(VIEWS_DIR)/efov.v $(VIEWS_DIR)/efov.spef
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $$@"
	@LIBS="$(strip $(call views_libs,$(2)))" NETLIST=$(VIEWS_DIR)/efov.v SPEF=$(VIEWS_DIR)/efov.spef \
	  SDC=constraints/efov_views.sdc CORNER=$(1) $(VIEWS_ARCS_POINTS) $(VIEWS_ARCS_PORTS) \
	  OUT=$$@.part $(VIEWS_ROUTER) flow/views_arcs.tcl > $(VIEWS_LOGS)/arcs_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/arcs_$(1).log; exit 1; }
	mv $$@.part $$@
endef

$(eval $(call views_arcs,ss,SS))
$(eval $(call views_arcs,tt,TT))
$(eval $(call views_arcs,ff,FF))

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
	@echo "views-selftest: SS model with the period of the layout before the functional ECO"
	sed '/timing_type : minimum_period/,+2 s/values("[0-9.]*")/values("728.29224")/' \
	  $(VIEWS_DIR)/efov_ss.lib > $(SELFTEST_DIR)/slow_period.lib
	$(call views_refuses,$(VIEWS_CHECK) --lib ss=$(SELFTEST_DIR)/slow_period.lib,$(SELFTEST_DIR)/check_slow_period.log,needs a minimum period)
	$(call views_refuses,$(VIEWS_ARCS_CHECK) --report $(SELFTEST_DIR)/arcs_underated.rpt \
	  --lib ss=tests/cases/views_arcs_underated.lib --measured ss=$(VIEWS_DIR)/arcs_ss.txt,$(SELFTEST_DIR)/check_arcs_underated.log,clock_to_output_late)
	$(call views_refuses,$(VIEWS_CHECK) \
	  --lef tests/cases/views_lef_pin_overlap.lef,$(SELFTEST_DIR)/check_pin_overlap.log,overlaps pin shapes)
	$(call views_refuses,$(VIEWS_CHECK) \
	  --lef tests/cases/views_lef_obs_gap.lef,$(SELFTEST_DIR)/check_obs_gap.log,open beyond the pin cut-outs)
	$(call views_refuses,$(VIEWS_CHECK) \
	  --lef tests/cases/views_lef_minimum_cut.lef,$(SELFTEST_DIR)/check_minimum_cut.log,M8 is closer than 1 um)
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

# ----------------------------------------------------------------------------
# Session settings against setup slack
# ----------------------------------------------------------------------------

# Each row times the routed layout with one setting changed against the
# flow's final check: source, constraints, corners loaded, clock port
# driver, and whether gate inputs that carry one signal switch together.
# Nothing is judged here.
VIEWS_COMPARE_ROWS := flow_check:odb:efov_flow:SS+FF:driver:1 \
                      func_two_corners:odb:efov_func:SS+FF:driver:1 \
                      func:odb:efov_func:SS:driver:1 \
                      func_written_sdc:odb:written:SS:driver:1 \
                      views_read:netlist:written:SS:driver:1 \
                      func_netlist:netlist:efov_func:SS:driver:1 \
                      func_ideal_clock:odb:efov_func:SS:ideal:1 \
                      views_model:odb:efov_views:SS:driver:1 \
                      func_one_by_one:odb:efov_func:SS:driver:0 \
                      flow_one_by_one:odb:efov_flow:SS:driver:0
VIEWS_COMPARE_PAIR := u_mosaic.u_warp.row_u[1]$$_DFFE_PP_/CLK u_mosaic.u_warp.pos_u[34]$$_DFFE_PP_/D

.PHONY: views-compare
views-compare: $(VIEWS_DIR)/efov_func.sdc
	@mkdir -p $(VIEWS_LOGS)
	@for row in $(VIEWS_COMPARE_ROWS); do \
	  IFS=: read name source sdc corners clock joint <<< "$$row"; \
	  if [ $$sdc = written ]; then sdc=$(VIEWS_DIR)/efov_func.sdc; else sdc=constraints/$$sdc.sdc; fi; \
	  PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(VIEWS_ODB) SPEF=$(VIEWS_SPEF) NETLIST=$(VIEWS_NETLIST) \
	    SOURCE=$$source SDC=$$sdc CORNERS="$${corners/+/ }" CLOCK=$$clock JOINT=$$joint \
	    PAIR='$(VIEWS_COMPARE_PAIR)' $(VIEWS_ROUTER) tools/views_compare.tcl \
	    > $(VIEWS_LOGS)/compare_$$name.log 2>&1 || { tail -5 $(VIEWS_LOGS)/compare_$$name.log; exit 1; }; \
	  grep -q '^compare complete' $(VIEWS_LOGS)/compare_$$name.log || { echo "views-compare: $$name incomplete"; exit 1; }; \
	  printf '%-18s %s\n' $$name "$$(grep -E '^compare (setup|hold|path)' $(VIEWS_LOGS)/compare_$$name.log | tr '\n' ' ')"; \
	done | tee $(VIEWS_DIR)/views_compare.txt
