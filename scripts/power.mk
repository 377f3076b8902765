# ============================================================================
# power.mk
# Idle and full-load power and warp latency of the final netlist
# ============================================================================

# Included from the top Makefile after tools/tools.mk, and run from the
# project root. The simulator's and router's command lines come from
# tools/checks_power.mk.
include tools/checks_power.mk

POWER_NETLIST        ?= build/flow/final/efov.v
POWER_SPEF           ?= build/flow/final/efov.spef
POWER_ODB            ?= build/flow/final/efov.odb
POWER_DEF            ?= build/flow/final/efov.def
POWER_SDC            ?= build/flow/final/efov.sdc
POWER_LAYOUT         ?= odb
POWER_SIM_TIMEOUT    ?= 3600
POWER_PNR_TIMEOUT    ?= 1800
POWER_PLATFORM       ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
POWER_VT             ?= $(or $(ASAP7_USE_VT),RVT LVT SLVT)

POWER_BUILD          := build/power
POWER_GATE           := $(POWER_BUILD)/gate
POWER_SELFTEST       := $(POWER_BUILD)/selftest
POWER_PERIOD_NS      := 0.727
POWER_SCOPE          := efov_tb/dut

# Limits of the specification, sections 17 (Power and threshold voltage)
# and 12.4 (Warp latency)
POWER_RATIO_LIMIT    := 0.15
# Limits of release 1.1, section 17, in mW
POWER_IDLE_CELLS_MAX  := 1.40
POWER_IDLE_MACROS_MAX := 2.0
POWER_FULL_CELLS_MAX  := 20.74
WARP_LATENCY_LIMIT   := 17

# Nearly every pin must take its activity from the run, or the power of
# the unannotated pins rests on default activities.
POWER_ANNOTATION_MIN := 0.99

# Limit of this check, not of the specification. An unknown net records no
# toggles, so a window with more than 1% of its pin time unknown is not
# taken as a measurement.
POWER_UNKNOWN_MAX    := 0.01

# ---------------------------------------------------------------- views

POWER_NLDM           := $(POWER_PLATFORM)/lib/NLDM
POWER_LIBS           := $(foreach vt,$(POWER_VT), \
                          $(POWER_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                          $(POWER_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                          $(POWER_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                          $(POWER_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
                          $(POWER_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
                        $(POWER_NLDM)/fakeram7_256x256.lib $(POWER_NLDM)/fakeram_256x64.lib
POWER_LEFS           := $(POWER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                        $(foreach vt,$(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(POWER_VT)))), \
                          $(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(POWER_PLATFORM)/lef/fakeram7_256x256.lef $(POWER_PLATFORM)/lef/fakeram_256x64.lef

ifeq ($(POWER_LAYOUT),odb)
POWER_LAYOUT_FILES   := $(POWER_ODB)
POWER_LAYOUT_ENV     := POWER_ODB=$(POWER_ODB)
else
POWER_LAYOUT_FILES   := $(POWER_DEF)
POWER_LAYOUT_ENV     := POWER_ODB= POWER_LEFS="$(strip $(POWER_LEFS))" POWER_DEF=$(POWER_DEF)
endif

# POWER_TB_DIR names a patched copy of the bench, such as the ECO's
POWER_TB_DIR         ?= tb
POWER_BENCH_FILES    := tb/models/fakeram7_256x256.sv \
                        tb/models/fakeram_256x64.sv \
                        $(POWER_TB_DIR)/efov_tb_reg_master.sv \
                        $(POWER_TB_DIR)/efov_tb_frame_source.sv \
                        $(POWER_TB_DIR)/efov_tb_tile_adapter.sv \
                        $(POWER_TB_DIR)/efov_tb.sv \
                        tb/gate/efov_power_window.sv
POWER_TOPS           := efov_tb efov_power_window
# The macro models hold their last read data between reads and start from
# random content, as the macros do. Their default, unknown data between
# reads and at power-up, would leave the search path unknown for most of
# the run.
POWER_PLUSARGS       := +test=workload +period_ns=$(POWER_PERIOD_NS) +sram_read_hold +sram_random_start

# The runs and reports are made again when the content or the path of an
# input changes, not its date. The stamps work as the top Makefile's, but
# stay in the check's own folder: name, input files, settings.
POWER_STAMPS         := $(POWER_BUILD)/stamps

define power_stamp
$(POWER_STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' '$(3)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call power_stamp,power_run,$(POWER_NETLIST) $(POWER_BENCH_FILES) $(POWER_TB_DIR)/efov_tb_dut.svh \
  tb/gate/gate_files.py $(wildcard tests/cases/workload/*) scripts/power.mk tools/checks_power.mk, \
  $(POWER_PLATFORM) $(POWER_VT) $(POWER_TOPS) $(POWER_PLUSARGS)))
$(eval $(call power_stamp,power_report,$(POWER_LAYOUT_FILES) $(POWER_SPEF) $(POWER_SDC) \
  scripts/power_windows.tcl tb/gate/saif_pins.py,$(POWER_LAYOUT) $(POWER_LIBS)))

POWER_RUN_INPUTS     := $(POWER_GATE)/files.f $(POWER_STAMPS)/power_run.sha256

.PHONY: power-windows power-windows-selftest warp-latency-final warp-latency-final-selftest

# ---------------------------------------------------------------- reference run

$(POWER_GATE)/files.f: $(POWER_STAMPS)/power_run.sha256
	@mkdir -p $(@D)
	python3 tb/gate/gate_files.py --netlist $(POWER_NETLIST) \
	  --models $(POWER_PLATFORM)/verilog/stdcell --out $(@D) $(POWER_BENCH_FILES)

# The whole workload without activity. Its figures give the two windows and
# the warp latency, and the activity runs must follow it.
$(POWER_BUILD)/bench.log: $(POWER_RUN_INPUTS)
	@status=0; \
	timeout $(POWER_SIM_TIMEOUT) $(call power_sim_command,$(POWER_GATE)/files.f,$(POWER_GATE)/cache,$(POWER_TOPS)) \
	  $(POWER_PLUSARGS) > $@.run 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -n 20 $@.run; echo "power: reference run ended with status $$status"; exit 1; fi
	mv $@.run $@

# ---------------------------------------------------------------- windows

# One window of one check: folder, window (full or idle), reference log.
# The run records activity from the window's start, and the window module
# ends it at the window's end.
define power_window
$(1)/$(2)/activity.saif: $(1)/windows.txt $(POWER_RUN_INPUTS)
	@mkdir -p $$(@D)
	@start=$$$$(sed -n 's/^$(2)_start_ps=//p' $$<); \
	end=$$$$(sed -n 's/^$(2)_end_ps=//p' $$<); \
	[ -n "$$$$start" ] && [ -n "$$$$end" ] || { echo "power: no $(2) window in $$<"; exit 1; }; \
	status=0; \
	timeout $(POWER_SIM_TIMEOUT) $$(call power_sim_command,$(POWER_GATE)/files.f,$(1)/$(2)/cache,$(POWER_TOPS)) \
	  $(POWER_PLUSARGS) +window_end_ps=$$$$end \
	  $$(call power_activity_options,$$@.run,$(subst /,.,$(POWER_SCOPE)),$$$$start) \
	  > $(1)/$(2)/run.log 2>&1 || status=$$$$?; \
	if [ $$$$status -ne 0 ]; then tail -n 20 $(1)/$(2)/run.log; echo "power: $(2) run ended with status $$$$status"; exit 1; fi
	mv $$@.run $$@

$(1)/$(2)/power.rpt: $(1)/$(2)/activity.saif $(POWER_STAMPS)/power_report.sha256
	python3 tb/gate/saif_pins.py --netlist $(POWER_NETLIST) --scope $(POWER_SCOPE) \
	  --saif $$< --out $(1)/$(2)/pins.saif
	@rm -f $$@
	@status=0; \
	$(POWER_LAYOUT_ENV) POWER_LIBS="$(strip $(POWER_LIBS))" POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
	POWER_SAIF=$(1)/$(2)/pins.saif POWER_SCOPE=$(POWER_SCOPE) POWER_OUT=$(1)/$(2) \
	  timeout $(POWER_PNR_TIMEOUT) $$(call power_pnr_command,scripts/power_windows.tcl) \
	  > $(1)/$(2)/run_power.log 2>&1 || status=$$$$?; \
	if [ $$$$status -ne 0 ]; then tail -n 20 $(1)/$(2)/run_power.log; echo "power: $(2) report ended with status $$$$status"; exit 1; fi
	@test -s $$@ || { echo "power: no $$@"; exit 1; }
endef

# All steps of one check: folder, reference log
define power_check
# The windows are not made again when the judge changes, because the judge
# checks every activity file against the windows of the reference log.
$(1)/windows.txt: $(2)
	@mkdir -p $$(@D)
	python3 scripts/power_windows.py windows --log $(2) > $$@.run
	mv $$@.run $$@

$(call power_window,$(1),full,$(2))
$(call power_window,$(1),idle,$(2))
endef

$(eval $(call power_check,$(POWER_BUILD),$(POWER_BUILD)/bench.log))
$(eval $(call power_check,$(POWER_SELFTEST),tests/cases/power_idle_busy.log))

# ---------------------------------------------------------------- judges

POWER_JUDGE = python3 scripts/power_windows.py power --limit $(POWER_RATIO_LIMIT) \
              --annotation-min $(POWER_ANNOTATION_MIN) --unknown-max $(POWER_UNKNOWN_MAX) \
              --idle-cells-max $(POWER_IDLE_CELLS_MAX) --idle-macros-max $(POWER_IDLE_MACROS_MAX) \
              --full-cells-max $(POWER_FULL_CELLS_MAX) --idle-macro-clocks

power-windows: $(POWER_BUILD)/full/power.rpt $(POWER_BUILD)/idle/power.rpt
	$(POWER_JUDGE) --log $(POWER_BUILD)/bench.log --work $(POWER_BUILD) \
	  --summary $(POWER_BUILD)/power_windows.txt

warp-latency-final: $(POWER_BUILD)/bench.log
	python3 scripts/power_windows.py latency --log $< --limit $(WARP_LATENCY_LIMIT) \
	  --summary $(POWER_BUILD)/warp_latency_final.txt

# A self-test passes only when its check fails with exit status 1 and
# gives the expected reason: command, summary, reason.
define power_refuses
	@status=0; $(1) > /dev/null 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "power selftest: exit status $$status from $(2)"; exit 1; fi; \
	grep -q "^FAIL $(3):" $(2) || { echo "power selftest: $(2) lacks FAIL $(3)"; exit 1; }; \
	echo "power selftest: failed as expected, $(2)"
endef

# The first bad bench log marks an idle window inside the first mosaic
# pass, and is measured in full. The second starts the idle window inside
# the full-load window, and is refused before any run. The pin activity
# file with 1.2% of its pin time unknown takes the place of the first
# one's full-load pins, beside that window's own reports.
POWER_UNKNOWN_WORK   := $(POWER_SELFTEST)/unknown
POWER_WINDOW_FILES   := run.log activity.saif power.rpt macros.rpt annotation.rpt run_power.log \
                        classes.txt instances.json

power-windows-selftest: $(POWER_SELFTEST)/full/power.rpt $(POWER_SELFTEST)/idle/power.rpt
	$(call power_refuses,$(POWER_JUDGE) --log tests/cases/power_idle_busy.log --work $(POWER_SELFTEST) \
	  --summary $(POWER_BUILD)/power_windows_selftest.txt,$(POWER_BUILD)/power_windows_selftest.txt,ratio)
	@grep -q "^FAIL idle macro clocks:" $(POWER_BUILD)/power_windows_selftest.txt \
	  || { echo "power selftest: the busy idle window lacks FAIL idle macro clocks"; exit 1; }
	@grep -q "^FAIL idle cells:" $(POWER_BUILD)/power_windows_selftest.txt \
	  || { echo "power selftest: the busy idle window lacks FAIL idle cells"; exit 1; }
	$(call power_refuses,$(POWER_JUDGE) --log tests/cases/power_windows_overlap.log --work $(POWER_SELFTEST) \
	  --summary $(POWER_SELFTEST)/power_windows_overlap.txt,$(POWER_SELFTEST)/power_windows_overlap.txt,error)
	@rm -rf $(POWER_UNKNOWN_WORK)
	@mkdir -p $(POWER_UNKNOWN_WORK)/full
	@ln -s $(abspath $(POWER_SELFTEST)/idle) $(POWER_UNKNOWN_WORK)/idle
	@for file in $(POWER_WINDOW_FILES); do ln -s $(abspath $(POWER_SELFTEST)/full)/$$file $(POWER_UNKNOWN_WORK)/full/$$file; done
	@cp tests/cases/power_unknown.saif $(POWER_UNKNOWN_WORK)/full/pins.saif
	$(call power_refuses,$(POWER_JUDGE) --log tests/cases/power_idle_busy.log --work $(POWER_UNKNOWN_WORK) \
	  --summary $(POWER_UNKNOWN_WORK)/power_windows.txt,$(POWER_UNKNOWN_WORK)/power_windows.txt,unknown)

warp-latency-final-selftest:
	@mkdir -p $(POWER_BUILD)
	$(call power_refuses,python3 scripts/power_windows.py latency --log tests/cases/power_warp_latency_18.log \
	  --limit $(WARP_LATENCY_LIMIT) --summary $(POWER_BUILD)/warp_latency_final_selftest.txt,$(POWER_BUILD)/warp_latency_final_selftest.txt,latency)
