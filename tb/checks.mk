# ============================================================================
# tb/checks.mk
# Scan shift, four-state reset and ID register checks
# ============================================================================

# Included from the top Makefile, and run from the project root. The
# simulator's command lines come from tools/checks_sim.mk. Every check
# writes a summary and exits non-zero on a failure, a time-out, a crash or
# a missing input. Each self-test runs its check on bad inputs and passes
# only when the check reports FAIL for every one of them.

include tools/checks_sim.mk

CHECKS_BUILD        ?= build/checks
CHECKS_THREADS      ?= 3
CHECKS_TIMEOUT      ?= 1800
CHECKS_MAKE          = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: scan-flush scan-flush-selftest reset-four-state reset-four-state-selftest

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_NETLIST        ?= build/flow/final/efov.v
SCAN_CHAINS         ?= build/flow/scan_chains.txt
SCAN_CELLS          ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_DIR            ?= $(CHECKS_BUILD)/scan
SCAN_SUMMARY        ?= $(CHECKS_BUILD)/scan_flush.txt
SCAN_MACROS         := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv
SCAN_SCRIPT         := tb/scan/scan_flush.py

# The stimulus, the bench and the dump are written again on every run, so
# that a dump left by an earlier run is never judged.
scan-flush:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/dump.txt $(SCAN_DIR)/sim.log $(SCAN_DIR)/scan_flush_tb.sv $(SCAN_SUMMARY)
	@for input in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	  if [ ! -s $$input ]; then echo "FAIL  missing input $$input" | tee $(SCAN_SUMMARY); exit 1; fi; \
	done
	@python3 $(SCAN_SCRIPT) generate --chains $(SCAN_CHAINS) --cells $(SCAN_CELLS) --out $(SCAN_DIR) \
	  || { echo "FAIL  scan bench not written" | tee $(SCAN_SUMMARY); exit 1; }
	@{ ls $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v; \
	   printf '%s\n' $(SCAN_DIR)/cell_flavours.v $(SCAN_MACROS) $(SCAN_NETLIST) $(SCAN_DIR)/scan_flush_tb.sv; \
	 } > $(SCAN_DIR)/files.f
	@status=0; start=$$(date +%s); \
	timeout $(CHECKS_TIMEOUT) $(call checks_sim_netlist,$(SCAN_DIR)/files.f,scan_flush_tb,$(SCAN_DIR)/cache) \
	  +stimulus=$(SCAN_DIR)/scan_in.mem +dump=$(SCAN_DIR)/dump.txt > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	echo "scan-flush: simulation $$(( $$(date +%s) - start )) s, exit status $$status, log $(SCAN_DIR)/sim.log"; \
	python3 $(SCAN_SCRIPT) judge --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --dump $(SCAN_DIR)/dump.txt --status $$status --summary $(SCAN_SUMMARY)

# Bad chain lists, made from SCAN_CHAINS at run time: two neighbours of
# chain 5 swapped, and register 500 of chain 12 dropped with the chain's
# length lowered to match. The netlist is the good one. Each must fail on
# its own chain, with the simulator ending normally.
SCAN_FAULTS         := swap_5 drop_12
SCAN_FAULT_swap_5   := --chain 5 --swap 10 11
SCAN_FAULT_drop_12  := --chain 12 --drop 500
SCAN_SELFTEST       := $(CHECKS_BUILD)/scan_flush_selftest.txt

scan-flush-selftest:
	@mkdir -p $(CHECKS_BUILD)/scan-selftest
	@rm -f $(SCAN_SELFTEST)
	@missed=0; \
	for fault in $(SCAN_FAULTS); do \
	  folder=$(CHECKS_BUILD)/scan-selftest/$$fault; \
	  case $$fault in \
	    swap_5)  arguments="$(SCAN_FAULT_swap_5)";  chain=5 ;; \
	    drop_12) arguments="$(SCAN_FAULT_drop_12)"; chain=12 ;; \
	  esac; \
	  mkdir -p $$folder; \
	  python3 $(SCAN_SCRIPT) damage --chains $(SCAN_CHAINS) $$arguments --out $$folder/scan_chains.txt || exit 1; \
	  status=0; \
	  $(CHECKS_MAKE) scan-flush SCAN_CHAINS=$$folder/scan_chains.txt SCAN_DIR=$$folder \
	    SCAN_SUMMARY=$$folder/scan_flush.txt > $$folder/check.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^PASS  simulator exit status 0$$' $$folder/scan_flush.txt \
	     && grep -q '^SCAN FLUSH FAIL' $$folder/scan_flush.txt \
	     && grep -Eq "^ +$$chain +clk .*FAIL" $$folder/scan_flush.txt; then \
	    verdict="caught"; \
	  else \
	    verdict="MISSED"; missed=$$((missed + 1)); \
	  fi; \
	  line=$$(grep -E "^ +$$chain +clk " $$folder/scan_flush.txt || echo "no line for chain $$chain"); \
	  printf '%-8s %-7s %s\n' "$$fault" "$$verdict" "$$line" | tee -a $(SCAN_SELFTEST); \
	done; \
	if [ $$missed -eq 0 ]; then echo "SCAN FLUSH SELFTEST PASS" | tee -a $(SCAN_SELFTEST); \
	else echo "SCAN FLUSH SELFTEST FAIL: $$missed bad inputs not caught" | tee -a $(SCAN_SELFTEST); exit 1; fi

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

RESET_RTL_DIR       ?= rtl
RESET_DIR           ?= $(CHECKS_BUILD)/reset
RESET_SUMMARY       ?= $(CHECKS_BUILD)/reset_four_state.txt
RESET_MODELS        := tb/models/ICGx2_ASAP7_75t_R.sv \
                       tb/models/TIEHIx1_ASAP7_75t_R.sv \
                       tb/models/TIELOx1_ASAP7_75t_R.sv \
                       tb/models/fakeram7_256x256.sv \
                       tb/models/fakeram_256x64.sv
RESET_BENCH         := tb/efov_tb_reg_master.sv tb/reset/efov_reset_tb.sv

# Runs from X in every register, then from random two-state starts of the
# block, written CASE@SEED. From X an unknown gate enable lets the gated
# clock rise to X, which the simulator takes as an edge, so a gate that
# withholds the reset still loads the reset values at power-up. Such a gate
# shows only after rst_n alone or from a random start in which it is
# closed, so power-up runs from 64 seeds.
RESET_CASES         := power_up idle busy_ingest busy_pass
RESET_RANDOM_RUNS   := $(foreach seed,$(shell seq 1 64),power_up@$(seed)) \
                       $(foreach case,idle busy_ingest busy_pass,$(foreach seed,1 2 3 4,$(case)@$(seed)))
RESET_RUNS          := $(RESET_CASES) $(RESET_RANDOM_RUNS)

# A run passes when the simulator exits with 0 and the bench printed RESET
# CHECK PASS. It fails when the bench printed its verdict and a check or an
# assertion of the block failed. Anything else, a time-out included, is an
# error.
reset-four-state:
	@mkdir -p $(RESET_DIR)/logs
	@rm -f $(RESET_SUMMARY) $(RESET_DIR)/logs/*.log
	@test -s $(RESET_RTL_DIR)/efov_pkg.sv || { echo "ERROR no RTL in $(RESET_RTL_DIR)" | tee $(RESET_SUMMARY); exit 1; }
	@printf '%s\n' +incdir+tb $(RESET_MODELS) $(RESET_RTL_DIR)/efov_pkg.sv \
	  $(filter-out %/efov_pkg.sv,$(sort $(wildcard $(RESET_RTL_DIR)/*.sv))) $(RESET_BENCH) > $(RESET_DIR)/files.f
	@{ echo "RTL      $(RESET_RTL_DIR)"; \
	   echo "control  frm_tready tli_tready tlo_tvalid tlo_tlast dsc_tvalid reg_ack irq_frame_done"; \
	   echo "data     dsc_tdata, tlo_tdata and reg_rdata while dsc_tvalid, tlo_tvalid and reg_ack are high"; \
	   echo; \
	   printf '%-18s %-9s %-6s %8s %8s %7s %8s\n' run start result clk rclk errors ms; } > $(RESET_SUMMARY)
	@failed=0; errors=0; \
	for run in $(RESET_RUNS); do \
	  case_name=$${run%@*}; seed=$${run#*@}; log=$(RESET_DIR)/logs/$$run.log; \
	  start=$$(date +%s%N); status=0; \
	  if [ "$$run" = "$$case_name" ]; then \
	    start_state=X; \
	    timeout $(CHECKS_TIMEOUT) $(call checks_sim_rtl,$(RESET_DIR)/files.f,efov_reset_tb,$(RESET_DIR)/cache) \
	      +case=$$case_name > $$log 2>&1 || status=$$?; \
	  else \
	    start_state=random:$$seed; \
	    timeout $(CHECKS_TIMEOUT) $(call checks_sim_rtl_random,$(RESET_DIR)/files.f,efov_reset_tb,$(RESET_DIR)/cache,$$seed,efov) \
	      +case=$$case_name > $$log 2>&1 || status=$$?; \
	  fi; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  figures=$$(sed -n 's/^RESET RUN .*clk_checked=\([0-9]*\) rclk_checked=\([0-9]*\) .*errors=\([0-9]*\)$$/\1 \2 \3/p' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS$$' $$log && [ -n "$$figures" ]; then \
	    result=PASS; \
	  elif [ $$status -ne 124 ] && [ -n "$$figures" ] && grep -q '^RESET CHECK \(PASS\|FAIL\)$$' $$log; then \
	    result=FAIL; failed=$$((failed + 1)); \
	  else \
	    result=ERROR; errors=$$((errors + 1)); figures="- - -"; \
	  fi; \
	  printf '%-18s %-9s %-6s %8s %8s %7s %8d\n' $$run $$start_state $$result $$figures $$milliseconds >> $(RESET_SUMMARY); \
	  if [ $$result != PASS ]; then \
	    echo "reset-four-state: $$run $$result, log $$log"; \
	    grep -m 3 -e 'FAIL' -e 'rror' $$log | sed 's/^/    /' || true; \
	  fi; \
	done; \
	total=$$(echo $(RESET_RUNS) | wc -w); \
	if [ $$failed -eq 0 ] && [ $$errors -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	{ echo; echo "RESET FOUR-STATE $$verdict: $$total runs, $$failed failed, $$errors errors"; } >> $(RESET_SUMMARY); \
	tail -n 1 $(RESET_SUMMARY); \
	[ $$verdict = PASS ]

# Bad RTL: each patch takes the reset out of one clock-gate enable, in a
# copy of rtl/. The check must fail on it in at least one run, and no run
# may end without the bench's verdict.
RESET_PATCHES       := tests/cases/reset_status_gate.patch tests/cases/reset_mosaic_gate.patch
RESET_SELFTEST      := $(CHECKS_BUILD)/reset_four_state_selftest.txt

reset-four-state-selftest:
	@mkdir -p $(CHECKS_BUILD)/reset-selftest
	@rm -f $(RESET_SELFTEST)
	@missed=0; \
	for patch_file in $(RESET_PATCHES); do \
	  name=$$(basename $$patch_file .patch); folder=$(CHECKS_BUILD)/reset-selftest/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  patch --quiet -p1 -d $$folder < $$patch_file || { echo "$$patch_file does not apply"; exit 1; }; \
	  status=0; \
	  $(CHECKS_MAKE) reset-four-state RESET_RTL_DIR=$$folder/rtl RESET_DIR=$$folder \
	    RESET_SUMMARY=$$folder/reset_four_state.txt > $$folder/check.log 2>&1 || status=$$?; \
	  caught=$$(grep -c '^[^ ]* *[^ ]* *FAIL ' $$folder/reset_four_state.txt || true); \
	  broken=$$(grep -c '^[^ ]* *[^ ]* *ERROR ' $$folder/reset_four_state.txt || true); \
	  if [ $$status -ne 0 ] && [ $$caught -gt 0 ] && [ $$broken -eq 0 ]; then verdict=caught; \
	  else verdict=MISSED; missed=$$((missed + 1)); fi; \
	  runs=$$(awk '$$3 == "FAIL" {printf "%s ", $$1}' $$folder/reset_four_state.txt); \
	  printf '%-20s %-7s %s failing runs, %s errors: %s\n' $$name $$verdict $$caught $$broken "$$runs" \
	    | tee -a $(RESET_SELFTEST); \
	done; \
	if [ $$missed -eq 0 ]; then echo "RESET FOUR-STATE SELFTEST PASS" | tee -a $(RESET_SELFTEST); \
	else echo "RESET FOUR-STATE SELFTEST FAIL: $$missed bad inputs not caught" | tee -a $(RESET_SELFTEST); exit 1; fi

# ----------------------------------------------------------------------------
# ID register
# ----------------------------------------------------------------------------

# Inputs of the id run, each built in its own folder:
#   block_01    the bench expects revision 8'h02, the block keeps 8'h01
#   write_flag  an RTL copy with tests/cases/id_write_flag.patch, whose
#               writes to ID while enabled set WRITE_IGNORED
#   block_02    8'h02 on both sides, which must pass and so shows that the
#               parameter reaches the register
# A bad input counts as caught only when the run ended with BENCH FAIL and
# every error it counted is an ID failure.
TB_ID_SELFTEST_DIR      := $(TB_BUILD)/id-selftest
TB_ID_SELFTEST_SUMMARY  := $(TB_BUILD)/id_selftest.txt
TB_ID_SELFTEST_RUN      := test=id
TB_ID_SELFTEST_PATCH    := tests/cases/id_write_flag.patch
TB_ID_FAILURE           := FAIL ID

.PHONY: tb-id-selftest

tb-id-selftest:
	@rm -rf $(TB_ID_SELFTEST_DIR) $(TB_ID_SELFTEST_SUMMARY)
	@mkdir -p $(TB_ID_SELFTEST_DIR)/write_flag
	@cp -r $(TB_RTL_DIR) $(TB_ID_SELFTEST_DIR)/write_flag/rtl
	@patch --quiet -p1 -d $(TB_ID_SELFTEST_DIR)/write_flag < $(TB_ID_SELFTEST_PATCH) \
	  || { echo "$(TB_ID_SELFTEST_PATCH) does not apply" | tee $(TB_ID_SELFTEST_SUMMARY); exit 1; }
	@missed=0; \
	for input in block_01 write_flag block_02; do \
	  folder=$(TB_ID_SELFTEST_DIR)/$$input; mkdir -p $$folder; \
	  case $$input in \
	    block_01)   settings="TB_REVISION=8'h02 TB_DUT_REVISION=8'h01 TB_RTL_DIR=$(TB_RTL_DIR)" ;; \
	    write_flag) settings="TB_REVISION=8'h01 TB_DUT_REVISION=8'h01 TB_RTL_DIR=$$folder/rtl" ;; \
	    block_02)   settings="TB_REVISION=8'h02 TB_DUT_REVISION=8'h02 TB_RTL_DIR=$(TB_RTL_DIR)" ;; \
	  esac; \
	  status=0; \
	  $(CHECKS_MAKE) tb-run TB_BUILD=$$folder TB_RUNS=$(TB_ID_SELFTEST_RUN) TB_THREADS=$(TB_THREADS) \
	    TB_LANES=$(TB_LANES) $$settings > $$folder/check.log 2>&1 || status=$$?; \
	  log=$$folder/logs/$(TB_ID_SELFTEST_RUN).log; \
	  line=$$( { grep -m 1 "$(TB_ID_FAILURE) " $$log 2>/dev/null || true; } | sed 's/^\[[0-9]*\] //'); \
	  found=$$(grep -c "$(TB_ID_FAILURE) " $$log 2>/dev/null || true); \
	  errors=$$(sed -n 's/^RUN .* errors=\([0-9]*\)$$/\1/p' $$log 2>/dev/null || true); \
	  if [ $$input != block_02 ]; then \
	    if [ $$status -ne 0 ] && [ -n "$$line" ] && [ "$$errors" = "$$found" ] \
	       && grep -q '^BENCH FAIL$$' $$log; then verdict=caught; \
	    else verdict=MISSED; missed=$$((missed + 1)); fi; \
	  else \
	    if [ $$status -eq 0 ] && [ "$$errors" = 0 ] && grep -q '^BENCH PASS$$' $$log; then \
	      verdict=passed; line="revision 8'h02 read from the block"; \
	    else verdict=MISSED; missed=$$((missed + 1)); fi; \
	  fi; \
	  printf '%-11s %-7s %s\n' $$input $$verdict "$${line:-not judged as expected, see $$folder/check.log}" \
	    | tee -a $(TB_ID_SELFTEST_SUMMARY); \
	done; \
	if [ $$missed -eq 0 ]; then echo "TB ID SELFTEST PASS" | tee -a $(TB_ID_SELFTEST_SUMMARY); \
	else echo "TB ID SELFTEST FAIL: $$missed inputs not judged as expected" | tee -a $(TB_ID_SELFTEST_SUMMARY); exit 1; fi
