# ============================================================================
# metrics.mk
# Layout metric checks and flow checks of the final layout
# ============================================================================

METRIC_ODB           ?= build/flow/final/efov.odb
METRIC_DEF           ?= build/flow/final/efov.def
METRIC_SPEF          ?= build/flow/final/efov.spef
METRIC_FLOORPLAN_DEF ?= build/flow/efov_floorplan.def
METRIC_SDC           ?= constraints/efov_flow.sdc
METRIC_PENDING       ?= signoff/pending
METRIC_THREADS       ?= 2
METRIC_TIMEOUT       ?= 1800
METRIC_PLATFORM      ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)

METRICS              := build/metrics
METRIC_SELFTEST      := $(METRICS)/selftest
METRIC_CASES         := tests/cases/metrics
METRIC_LEFS          := $(foreach flavour,R L SL,$(METRIC_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                        $(METRIC_PLATFORM)/lef/fakeram7_256x256.lef $(METRIC_PLATFORM)/lef/fakeram_256x64.lef
METRIC_CORNERS       := SS TT FF

# One router session on the final layout. $(1) is the script, $(2) its
# result file and $(3) the settings in the environment. The exit status
# is appended to the result file, so the judge sees a crash or time-out.
define metric_session
	rm -f $(2)
	status=0; \
	PLATFORM_DIR=$(METRIC_PLATFORM) ODB=$(METRIC_ODB) SPEF=$(METRIC_SPEF) SDC=$(METRIC_SDC) OUT=$(2) $(3) \
	  timeout $(METRIC_TIMEOUT) $(PNR_TOOL) -no_splash -threads $(METRIC_THREADS) -exit $(1) \
	  > $(basename $(2)).log 2>&1 || status=$$?; \
	echo "router_status = $$status" >> $(2)
endef

# A self-test passes only when the check says FAIL, with exit status 1,
# for each reason in $(3). $(1) is the command and $(2) its summary.
define metric_refuses
	@status=0; $(1) > /dev/null 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "metrics selftest: exit status $$status from $(2)"; exit 1; fi; \
	for reason in $(3); do \
	  grep -q "^FAIL $$reason:" $(2) || { echo "metrics selftest: $(2) lacks FAIL $$reason"; exit 1; }; \
	done; \
	echo "metrics selftest: failed as expected, $(2)"
endef

.PHONY: metrics metrics-selftest vt-share utilization clock-tree clock-paths flow-checks \
        vt-share-selftest utilization-selftest clock-tree-selftest flow-checks-selftest

metrics: vt-share utilization clock-tree flow-checks
metrics-selftest: vt-share-selftest utilization-selftest clock-tree-selftest flow-checks-selftest

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------

vt-share:
	@mkdir -p $(METRICS)
	python3 scripts/check_vt_share.py --def $(METRIC_DEF) --lef $(METRIC_LEFS) --out $(METRICS)/vt_share.txt

vt-share-selftest:
	@mkdir -p $(METRIC_SELFTEST)
	$(call metric_refuses,python3 scripts/check_vt_share.py --def $(METRIC_CASES)_vt_share_over.def \
	  --lef $(METRIC_LEFS) --out $(METRIC_SELFTEST)/vt_share_over.txt,$(METRIC_SELFTEST)/vt_share_over.txt,slvt_share)
	$(call metric_refuses,python3 scripts/check_vt_share.py --def $(METRIC_CASES)_missing.def \
	  --lef $(METRIC_LEFS) --out $(METRIC_SELFTEST)/vt_share_missing.txt,$(METRIC_SELFTEST)/vt_share_missing.txt,input)
	$(call metric_refuses,python3 scripts/check_vt_share.py --def $(METRIC_CASES)_vt_share_spare_slvt.def \
	  --lef $(METRIC_LEFS) --max-cells 2 --out $(METRIC_SELFTEST)/vt_share_spare_slvt.txt,$(METRIC_SELFTEST)/vt_share_spare_slvt.txt,\
	  spare_slvt placed_cells)
	$(call metric_refuses,python3 scripts/check_vt_share.py --def $(METRIC_CASES)_vt_share_used_spare.def \
	  --lef $(METRIC_LEFS) --max-cells 3 \
	  --out $(METRIC_SELFTEST)/vt_share_used_spare.txt,$(METRIC_SELFTEST)/vt_share_used_spare.txt,placed_cells)
	@grep -q '^INFO spares: 2 cells, .* (2 used by an ECO, counted as functional)$$' $(METRIC_SELFTEST)/vt_share_used_spare.txt \
	  && grep -q '^FAIL placed_cells: 5 functional' $(METRIC_SELFTEST)/vt_share_used_spare.txt \
	  || { echo "metrics selftest: the used spares of $(METRIC_CASES)_vt_share_used_spare.def are not functional"; exit 1; }

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

utilization:
	@mkdir -p $(METRICS)
	python3 scripts/check_utilization.py --floorplan-def $(METRIC_FLOORPLAN_DEF) --final-def $(METRIC_DEF) \
	  --lef $(METRIC_LEFS) --out $(METRICS)/utilization.txt

utilization-selftest:
	@mkdir -p $(METRIC_SELFTEST)
	$(call metric_refuses,python3 scripts/check_utilization.py --floorplan-def $(METRIC_CASES)_utilization_off.def \
	  --final-def $(METRIC_CASES)_utilization_off.def --lef $(METRIC_LEFS) \
	  --out $(METRIC_SELFTEST)/utilization_off.txt,$(METRIC_SELFTEST)/utilization_off.txt,aspect_ratio starting_utilization)
	$(call metric_refuses,python3 scripts/check_utilization.py --floorplan-def $(METRIC_CASES)_utilization_off.def \
	  --final-def $(METRIC_CASES)_vt_share_over.def --lef $(METRIC_LEFS) \
	  --out $(METRIC_SELFTEST)/utilization_no_rows.txt,$(METRIC_SELFTEST)/utilization_no_rows.txt,input)
	$(call metric_refuses,python3 scripts/check_utilization.py --floorplan-def $(METRIC_CASES)_utilization_used_spare.def \
	  --final-def $(METRIC_CASES)_utilization_used_spare.def --lef $(METRIC_LEFS) \
	  --out $(METRIC_SELFTEST)/utilization_used_spare.txt,$(METRIC_SELFTEST)/utilization_used_spare.txt,starting_utilization)
	@grep -q '(1 used by an ECO, counted as cells)' $(METRIC_SELFTEST)/utilization_used_spare.txt \
	  && grep -q '^FAIL starting_utilization: 65.83%' $(METRIC_SELFTEST)/utilization_used_spare.txt \
	  || { echo "metrics selftest: the used spare of $(METRIC_CASES)_utilization_used_spare.def is not a cell"; exit 1; }

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One session a corner, so that each reads only its own libraries
clock-tree:
	@mkdir -p $(METRICS)
	$(call metric_session,flow/clock_tree_report.tcl,$(METRICS)/clock_tree_SS.txt,CORNER=SS)
	$(call metric_session,flow/clock_tree_report.tcl,$(METRICS)/clock_tree_TT.txt,CORNER=TT)
	$(call metric_session,flow/clock_tree_report.tcl,$(METRICS)/clock_tree_FF.txt,CORNER=FF)
	python3 scripts/check_clock_tree.py --input $(METRIC_ODB) --input $(METRIC_SPEF) --input $(METRIC_SDC) \
	  $(foreach corner,$(METRIC_CORNERS),--corner $(corner)=$(METRICS)/clock_tree_$(corner).txt) \
	  --out $(METRICS)/clock_tree.txt

# Stage-by-stage clock paths of the latest and earliest register at SS,
# for reading the tree. Nothing is judged here.
clock-paths:
	@mkdir -p $(METRICS)
	$(call metric_session,flow/clock_path_report.tcl,$(METRICS)/clock_paths_SS.txt,CORNER=SS)
	@grep -q '^earliest ' $(METRICS)/clock_paths_SS.txt || { tail -5 $(METRICS)/clock_paths_SS.log; exit 1; }

clock-tree-selftest:
	@mkdir -p $(METRIC_SELFTEST)
	$(call metric_refuses,python3 scripts/check_clock_tree.py \
	  $(foreach corner,$(METRIC_CORNERS),--corner $(corner)=$(METRIC_CASES)_clock_tree_$(corner).txt) \
	  --out $(METRIC_SELFTEST)/clock_tree_over.txt,$(METRIC_SELFTEST)/clock_tree_over.txt,skew/SS/clk insertion_delay/SS/clk)
	$(call metric_refuses,python3 scripts/check_clock_tree.py --corner SS=$(METRIC_CASES)_flow_truncated.txt \
	  --out $(METRIC_SELFTEST)/clock_tree_truncated.txt,$(METRIC_SELFTEST)/clock_tree_truncated.txt,session/SS session/TT)

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

flow-checks:
	@mkdir -p $(METRICS)/flow_checks
	$(call metric_session,flow/flow_checks.tcl,$(METRICS)/flow_checks.keys,WORK_DIR=$(METRICS)/flow_checks)
	python3 scripts/check_flow.py --input $(METRIC_ODB) --input $(METRIC_SPEF) --input $(METRIC_SDC) \
	  --results $(METRICS)/flow_checks.keys --pending $(METRIC_PENDING) --out $(METRICS)/flow_checks.txt

FLOW_JUDGE           := python3 scripts/check_flow.py --pending $(METRIC_CASES)_flow_pending_without.txt

flow-checks-selftest:
	@mkdir -p $(METRIC_SELFTEST)
	$(call metric_refuses,$(FLOW_JUDGE) --results $(METRIC_CASES)_flow_unrouted.txt \
	  --out $(METRIC_SELFTEST)/flow_unrouted.txt,$(METRIC_SELFTEST)/flow_unrouted.txt,unrouted_nets)
	$(call metric_refuses,$(FLOW_JUDGE) --results $(METRIC_CASES)_flow_layout_faults.txt \
	  --out $(METRIC_SELFTEST)/flow_layout_faults.txt,$(METRIC_SELFTEST)/flow_layout_faults.txt,\
	  placement_faults macro_not_fixed macro_outside_core macro_off_grid macro_overlaps \
	  drc_violations power_grid_VSS)
	$(call metric_refuses,$(FLOW_JUDGE) --results $(METRIC_CASES)_flow_setup_negative.txt \
	  --out $(METRIC_SELFTEST)/flow_setup_unlisted.txt,$(METRIC_SELFTEST)/flow_setup_unlisted.txt,setup_slack_slow)
	$(call metric_refuses,$(FLOW_JUDGE) --results $(METRIC_CASES)_flow_truncated.txt \
	  --out $(METRIC_SELFTEST)/flow_truncated.txt,$(METRIC_SELFTEST)/flow_truncated.txt,results session)
	python3 scripts/check_flow.py --pending $(METRIC_CASES)_flow_pending_with.txt \
	  --results $(METRIC_CASES)_flow_setup_negative.txt --out $(METRIC_SELFTEST)/flow_setup_listed.txt > /dev/null
	@echo "metrics selftest: passed as expected, $(METRIC_SELFTEST)/flow_setup_listed.txt"
