# ============================================================================
# tests/units/units.mk
# Unit checks of the gated skid buffer and frame store
# ============================================================================

# Included from the top Makefile, and run from the project root. Each check
# writes a one-line summary and exits non-zero on a failure, a time-out, a
# crash or a missing input.

include tools/checks_sim.mk

UNITS_BUILD         ?= build/units
UNITS_RTL_DIR       ?= rtl
UNITS_TIMEOUT       ?= 120
UNITS_GATE_MODEL    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECKS_THREADS      ?= 3
UNITS_MAKE           = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: unit-skid unit-skid-selftest unit-frame-store unit-frame-store-selftest

# ----------------------------------------------------------------------------
# Runs of one bench
# ----------------------------------------------------------------------------

# $(1) check, $(2) file list, $(3) top, $(4) verdict word of the bench,
# $(5) runs, $(6) folder, $(7) summary. A run is its plusargs joined by
# commas. It passes when the simulator exits with 0 and the bench printed
# its RUN line and CHECK PASS. It fails when the bench printed its verdict
# and a check or an assertion failed. Anything else is an error.
define unit_check
	@mkdir -p $(6)/logs
	@rm -f $(7) $(6)/logs/*.log
	@for input in $(2); do \
	  test -s $$input || { echo "$(1) ERROR: missing input $$input" | tee $(7); exit 1; }; \
	done
	@printf '%s\n' $(2) > $(6)/files.f
	@failed=0; errors=0; total_start=$$(date +%s%N); \
	for run in $(5); do \
	  log=$(6)/logs/$$(echo $$run | tr ',=' '_-').log; \
	  plusargs="+$${run//,/ +}"; \
	  start=$$(date +%s%N); status=0; \
	  timeout $(UNITS_TIMEOUT) $(call checks_sim_rtl,$(6)/files.f,$(3),$(6)/cache) $$plusargs \
	    > $$log 2>&1 || status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && grep -q '^$(4) CHECK PASS$$' $$log && grep -q '^$(4) RUN ' $$log; then \
	    result=PASS; \
	  elif [ $$status -ne 124 ] && grep -q '^$(4) RUN ' $$log && grep -q '^$(4) CHECK \(PASS\|FAIL\)$$' $$log; then \
	    result=FAIL; failed=$$((failed + 1)); \
	  else \
	    result=ERROR; errors=$$((errors + 1)); \
	  fi; \
	  printf '%s: %-44s %-5s %6d ms  %s\n' $(1) $$run $$result $$milliseconds $$log; \
	  if [ $$result != PASS ]; then \
	    grep -m 4 -e '^ERROR' -e 'rror' -e 'ssert' $$log | sed 's/^/    /' || true; \
	  fi; \
	done; \
	elapsed=$$(( ($$(date +%s%N) - total_start) / 1000000 )); \
	total=$$(echo $(5) | wc -w); \
	if [ $$failed -eq 0 ] && [ $$errors -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$(1) $$verdict: $$total runs, $$failed failed, $$errors errors, $$elapsed ms" | tee $(7); \
	[ $$verdict = PASS ]
endef

# $(1) check, $(2) patches, each written PATCH:CLASS, $(3) folder variable
# of the check, $(4) summary variable, $(5) self-test summary. Every patch
# is applied to its own copy of rtl/. It is caught when the check fails
# with no run in error and some run reports an error of CLASS, the check
# that the patch was written against.
define unit_selftest
	@mkdir -p $(UNITS_BUILD)/selftest
	@rm -f $(5) $(5:.txt=.log)
	@missed=0; \
	for entry in $(2); do \
	  patch_file=$${entry%:*}; kind=$${entry##*:}; \
	  name=$$(basename $$patch_file .patch); folder=$(UNITS_BUILD)/selftest/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  patch --quiet -p1 -d $$folder < $$patch_file \
	    || { echo "$(1)-selftest ERROR: $$patch_file does not apply" | tee $(5); exit 1; }; \
	  status=0; \
	  $(UNITS_MAKE) $(1) UNITS_RTL_DIR=$$folder/rtl $(3)=$$folder $(4)=$$folder/summary.txt \
	    > $$folder/check.log 2>&1 || status=$$?; \
	  line=$$(cat $$folder/logs/*.log 2>/dev/null | grep -m 1 "^ERROR $$kind " || true); \
	  if [ $$status -ne 0 ] && grep -q '^$(1) FAIL: .*, 0 errors' $$folder/summary.txt && [ -n "$$line" ]; then \
	    verdict=caught; \
	  else \
	    verdict=MISSED; missed=$$((missed + 1)); line="$$(cat $$folder/summary.txt 2>/dev/null)"; \
	  fi; \
	  printf '%-24s %-7s %s\n' $$name $$verdict "$$line" | tee -a $(5:.txt=.log); \
	done; \
	total=$$(echo $(2) | wc -w); \
	if [ $$missed -eq 0 ]; then \
	  echo "$(1)-selftest PASS: $$total of $$total bad RTL copies caught" | tee $(5); \
	else \
	  echo "$(1)-selftest FAIL: $$missed of $$total bad RTL copies not caught" | tee $(5); exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Skid buffer
# ----------------------------------------------------------------------------

UNIT_SKID_DIR       ?= $(UNITS_BUILD)/skid
UNIT_SKID_SUMMARY   ?= $(UNITS_BUILD)/unit_skid.txt
UNIT_SKID_FILES     := $(UNITS_GATE_MODEL) \
                       $(UNITS_RTL_DIR)/efov_clock_gate.sv \
                       $(UNITS_RTL_DIR)/efov_skid.sv \
                       tests/units/efov_skid_gated_tb.sv
UNIT_SKID_RUNS      := $(foreach seed,1 2 3 4 5 6 7 8,seed=$(seed))

unit-skid:
	$(call unit_check,unit-skid,$(UNIT_SKID_FILES),efov_skid_gated_tb,SKID,$(UNIT_SKID_RUNS),$(UNIT_SKID_DIR),$(UNIT_SKID_SUMMARY))

UNIT_SKID_PATCHES   := tests/cases/skid_entry_gate_late.patch:idle \
                       tests/cases/skid_entry_gate_reset.patch:reset \
                       tests/cases/skid_entry_gate_idle.patch:gate \
                       tests/cases/skid_entry_gate_scan.patch:test \
                       tests/cases/skid_entry_shift_hold.patch:shift \
                       tests/cases/skid_entry_scan_late.patch:gate

unit-skid-selftest:
	$(call unit_selftest,unit-skid,$(UNIT_SKID_PATCHES),UNIT_SKID_DIR,UNIT_SKID_SUMMARY,$(UNITS_BUILD)/unit_skid_selftest.txt)

# ----------------------------------------------------------------------------
# Frame store
# ----------------------------------------------------------------------------

# The last run gives the macro its own read port, which holds its word
# between accesses, and arbitrary contents at power-up. The others leave
# the read port unknown after an edge without chip enable.
UNIT_STORE_DIR      ?= $(UNITS_BUILD)/frame_store
UNIT_STORE_SUMMARY  ?= $(UNITS_BUILD)/unit_frame_store.txt
UNIT_STORE_FILES    := $(UNITS_GATE_MODEL) \
                       tb/models/fakeram7_256x256.sv \
                       $(UNITS_RTL_DIR)/efov_clock_gate.sv \
                       $(UNITS_RTL_DIR)/efov_frame_bank.sv \
                       $(UNITS_RTL_DIR)/efov_frame_store.sv \
                       tests/units/efov_frame_store_gated_tb.sv
UNIT_STORE_RUNS     := $(foreach seed,1 2 3 4,seed=$(seed)) \
                       $(foreach seed,5 6,seed=$(seed),sram_read_hold,sram_random_start)

unit-frame-store:
	$(call unit_check,unit-frame-store,$(UNIT_STORE_FILES),efov_frame_store_gated_tb,FRAME STORE,$(UNIT_STORE_RUNS),$(UNIT_STORE_DIR),$(UNIT_STORE_SUMMARY))

UNIT_STORE_PATCHES  := tests/cases/bank_gate_late.patch:data \
                       tests/cases/bank_gate_open.patch:clock \
                       tests/cases/bank_gate_scan.patch:test \
                       tests/cases/bank_select_late.patch:swap \
                       tests/cases/bank_select_read.patch:swap \
                       tests/cases/bank_collide_read_first.patch:collide

unit-frame-store-selftest:
	$(call unit_selftest,unit-frame-store,$(UNIT_STORE_PATCHES),UNIT_STORE_DIR,UNIT_STORE_SUMMARY,$(UNITS_BUILD)/unit_frame_store_selftest.txt)

# ----------------------------------------------------------------------------
# Frame store rules in the block
# ----------------------------------------------------------------------------

# The testbench runs on the RTL with efov_store_rules bound into the block
# top. A run passes when the simulator exits with 0 and the bench printed
# BENCH PASS. It fails when the bench printed its RUN line and BENCH FAIL
# or a failed assertion, and anything else is an error. A failed assertion
# of the rules is added to the log as an ERROR line of its name, for the
# self-test.
UNIT_RULES_DIR      ?= $(UNITS_BUILD)/store_rules
UNIT_RULES_SUMMARY  ?= $(UNITS_BUILD)/unit_store_rules.txt
UNIT_RULES_FILES     = $(TB_MODELS) \
                       $(UNITS_RTL_DIR)/efov_pkg.sv \
                       $(filter-out $(UNITS_RTL_DIR)/efov_pkg.sv,$(sort $(wildcard $(UNITS_RTL_DIR)/*.sv))) \
                       $(TB_SOURCES) \
                       tests/units/efov_store_rules.sv

.PHONY: unit-store-rules unit-store-rules-selftest

unit-store-rules:
	@mkdir -p $(UNIT_RULES_DIR)/logs
	@rm -f $(UNIT_RULES_SUMMARY) $(UNIT_RULES_DIR)/logs/*.log
	@[ -n "$(strip $(TB_RUNS))" ] || { echo "unit-store-rules ERROR: no testbench runs listed" | tee $(UNIT_RULES_SUMMARY); exit 1; }
	@for input in $(UNIT_RULES_FILES) $(TB_INCLUDES); do \
	  test -s $$input || { echo "unit-store-rules ERROR: missing input $$input" | tee $(UNIT_RULES_SUMMARY); exit 1; }; \
	done
	@printf '%s\n' +incdir+tb $(TB_DEFINES) $(UNIT_RULES_FILES) > $(UNIT_RULES_DIR)/files.f
	@failed=0; errors=0; total_start=$$(date +%s%N); \
	for run in $(TB_RUNS); do \
	  log=$(UNIT_RULES_DIR)/logs/$$(echo $$run | tr ',=' '_-').log; \
	  plusargs="+$${run//,/ +} +period_ns=$(TB_PERIOD_NS)"; \
	  start=$$(date +%s%N); status=0; \
	  timeout $(UNITS_TIMEOUT) $(call checks_sim_rtl,$(UNIT_RULES_DIR)/files.f,$(TB_TOP),$(UNIT_RULES_DIR)/cache) $$plusargs \
	    > $$log 2>&1 || status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  grep -o 'u_store_rules\.a_[a-z_]*' $$log | sort -u | sed 's/.*\.\(a_[a-z_]*\)/ERROR \1 assertion failed/' >> $$log || true; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -qi 'assertion failed' $$log; then \
	    result=PASS; \
	  elif [ $$status -ne 124 ] && grep -q '^RUN ' $$log && grep -qi '^BENCH FAIL$$\|assertion failed' $$log; then \
	    result=FAIL; failed=$$((failed + 1)); \
	  else \
	    result=ERROR; errors=$$((errors + 1)); \
	  fi; \
	  printf '%s: %-44s %-5s %6d ms  %s\n' unit-store-rules $$run $$result $$milliseconds $$log; \
	  if [ $$result != PASS ]; then \
	    grep -m 4 -e '^ERROR a_' -e 'rror' $$log | sed 's/^/    /' || true; \
	  fi; \
	done; \
	elapsed=$$(( ($$(date +%s%N) - total_start) / 1000000 )); \
	total=$$(echo $(TB_RUNS) | wc -w); \
	if [ $$failed -eq 0 ] && [ $$errors -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "unit-store-rules $$verdict: $$total runs, $$failed failed, $$errors errors, $$elapsed ms" | tee $(UNIT_RULES_SUMMARY); \
	[ $$verdict = PASS ]

UNIT_RULES_PATCHES  := tests/cases/store_rules_write_set.patch:a_write_current \
                       tests/cases/store_rules_abort_swap.patch:a_swap_idle

unit-store-rules-selftest:
	$(call unit_selftest,unit-store-rules,$(UNIT_RULES_PATCHES),UNIT_RULES_DIR,UNIT_RULES_SUMMARY,$(UNITS_BUILD)/unit_store_rules_selftest.txt)
