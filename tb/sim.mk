# ============================================================================
# tb/sim.mk
# Testbench builds and runs
# ============================================================================

# Included from the top Makefile, and run from the project root. The
# four-state simulator's command line comes from tools/, as the function
# tb_four_state_command (file list, top module, seed).

comma := ,

TB_BUILD       ?= build/tb
TB_THREADS     ?= 3
TB_PERIOD_NS   ?= 0.727
TB_TOP         := efov_tb

TB_MODELS      := tb/models/ICGx2_ASAP7_75t_R.sv \
                  tb/models/TIEHIx1_ASAP7_75t_R.sv \
                  tb/models/TIELOx1_ASAP7_75t_R.sv \
                  tb/models/fakeram7_256x256.sv \
                  tb/models/fakeram_256x64.sv
TB_RTL_DIR     ?= rtl
TB_RTL         := $(TB_RTL_DIR)/efov_pkg.sv \
                  $(filter-out $(TB_RTL_DIR)/efov_pkg.sv,$(sort $(wildcard $(TB_RTL_DIR)/*.sv)))
TB_SOURCES     := tb/efov_tb_reg_master.sv \
                  tb/efov_tb_frame_source.sv \
                  tb/efov_tb_tile_adapter.sv \
                  tb/efov_tb.sv
TB_INCLUDES    := tb/efov_tb_dut.svh
TB_FILES       := $(TB_MODELS) $(TB_RTL) $(TB_SOURCES)

# The bench takes the lane count from the default of the top's LANES, the
# value that the design is built with. TB_LANES_BIND = 1 binds a check of
# that value into the RTL top and hands TB_DUT_REVISION to its REVISION,
# which a netlist bench cannot have.
ifeq ($(origin TB_LANES),undefined)
TB_LANES       := $(shell sed -n 's/^ *parameter int LANES *= *\([0-9][0-9]*\).*/\1/p' $(TB_RTL_DIR)/efov.sv)
endif
TB_LANES_BIND  ?= 1
TB_REVISION    ?= 8'h01
TB_DUT_REVISION ?= $(TB_REVISION)
TB_DEFINES     := +define+EFOV_LANES=$(TB_LANES) "+define+EFOV_REVISION=$(TB_REVISION)" \
                  $(if $(filter 1,$(TB_LANES_BIND)),+define+EFOV_TB_RTL "+define+EFOV_TB_DUT_REVISION=$(TB_DUT_REVISION)")

# Every run of the bench, with its plusargs joined by commas
TB_RUNS        := test=workload \
                  test=malformed \
                  test=backpressure$(comma)seed=1 \
                  test=backpressure$(comma)seed=2$(comma)case=bounds \
                  test=regs \
                  test=flat \
                  test=bounds \
                  test=ties \
                  test=reads_ahead \
                  test=enable_midframe \
                  test=id \
                  test=reset_compute \
                  test=reset_register \
                  test=reset_both$(comma)seed=1 \
                  test=reset_both$(comma)seed=2

TB_BINARY      := $(TB_BUILD)/verilator/V$(TB_TOP)

# ---------------------------------------------------------------- build

# The file list is written on every call and replaced only when it
# changes, so that a new lane count or RTL folder rebuilds the bench.
$(TB_BUILD)/files.f: FORCE
	@case "$(TB_LANES)" in 8|16|32) ;; \
	  *) echo "tb: no lane count 8, 16 or 32 in $(TB_RTL_DIR)/efov.sv (found '$(TB_LANES)')"; exit 1 ;; esac
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' +incdir+tb $(TB_DEFINES) $(TB_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# USERERROR is the bench's lane check at elaboration, and must stop the
# build while other warnings do not.
$(TB_BINARY): $(TB_BUILD)/files.f $(TB_FILES) $(TB_INCLUDES)
	verilator --binary --timing -Wno-fatal -Werror-USERERROR --timescale 1ns/1ps \
	  -j $(TB_THREADS) --top $(TB_TOP) -Mdir $(TB_BUILD)/verilator \
	  -f $(TB_BUILD)/files.f > $(TB_BUILD)/verilator.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/verilator.log; exit 1; }

.PHONY: tb-build tb-run tb-four-state tb-search-selftest tb-reset-selftest

tb-build: $(TB_BINARY)

# ---------------------------------------------------------------- runs

# A run passes when the simulator exits with 0, the bench printed BENCH PASS
# and nothing printed an error or a failed assertion.
define tb_judge
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log \
	   && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; failed=$$((failed + 1)); \
	fi; \
	printf '%-48s %s %6d ms\n' "$$run" $$verdict $$milliseconds
endef

tb-run: $(TB_BINARY)
	mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for run in $(TB_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(TB_BUILD)/logs/$$run.log; \
	  start=$$(date +%s%N); \
	  status=0; $(TB_BINARY) $$plusargs > $$log 2>&1 || status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(tb_judge); \
	done; \
	[ $$failed -eq 0 ]

tb-four-state: $(TB_BUILD)/files.f
	@[ -n "$(call tb_four_state_command,x,x,1)" ] || { echo "tb_four_state_command is not set"; exit 1; }
	mkdir -p $(TB_BUILD)/logs-four-state
	@failed=0; \
	for run in $(TB_RUNS); do \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(TB_BUILD)/logs-four-state/$$run.log; \
	  start=$$(date +%s%N); \
	  status=0; \
	  $(call tb_four_state_command,$(TB_BUILD)/files.f,$(TB_TOP),$${seed:-1}) \
	    $$plusargs > $$log 2>&1 || status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(tb_judge); \
	done; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------- search-time self-test

# Bad inputs of the bench's search-time check, each built in its own folder
# and run on one case with a searched frame:
#   late_start   RTL copy with tests/cases/search_late_start.patch, whose
#                search starts only after the last beat
#   lanes_other  the unchanged RTL and a bench built for another lane count,
#                without the bound check, as on a netlist
#   lanes_bound  the same with the bound check, which must stop the build
# The search-time runs count as caught only when the bench ended with BENCH
# FAIL and its error count equals the number of search-time failures.
TB_SELFTEST_DIR      := $(TB_BUILD)/search-selftest
TB_SELFTEST_SUMMARY  := $(TB_BUILD)/search_selftest.txt
TB_SELFTEST_RUN      := test=workload,case=small
TB_SELFTEST_PATCH    := tests/cases/search_late_start.patch
TB_SELFTEST_LANES    := $(if $(filter 16,$(TB_LANES)),32,16)
TB_SELFTEST_MAKE      = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
TB_SEARCH_FAILURE    := SEARCH_CYCLES [0-9]*\( exceeds\|, the search cannot end before\)

tb-search-selftest:
	@rm -rf $(TB_SELFTEST_DIR) $(TB_SELFTEST_SUMMARY)
	@mkdir -p $(TB_SELFTEST_DIR)/late_start
	@cp -r $(TB_RTL_DIR) $(TB_SELFTEST_DIR)/late_start/rtl
	@patch --quiet -p1 -d $(TB_SELFTEST_DIR)/late_start < $(TB_SELFTEST_PATCH) \
	  || { echo "$(TB_SELFTEST_PATCH) does not apply" | tee $(TB_SELFTEST_SUMMARY); exit 1; }
	@missed=0; \
	for input in late_start lanes_other lanes_bound; do \
	  folder=$(TB_SELFTEST_DIR)/$$input; mkdir -p $$folder; \
	  case $$input in \
	    late_start)  settings="TB_RTL_DIR=$$folder/rtl TB_LANES=$(TB_LANES)" ;; \
	    lanes_other) settings="TB_LANES=$(TB_SELFTEST_LANES) TB_LANES_BIND=0" ;; \
	    lanes_bound) settings="TB_LANES=$(TB_SELFTEST_LANES) TB_LANES_BIND=1" ;; \
	  esac; \
	  status=0; \
	  $(TB_SELFTEST_MAKE) tb-run TB_BUILD=$$folder TB_RUNS=$(TB_SELFTEST_RUN) TB_THREADS=$(TB_THREADS) \
	    $$settings > $$folder/check.log 2>&1 || status=$$?; \
	  log=$$folder/logs/$(TB_SELFTEST_RUN).log; \
	  if [ $$input = lanes_bound ]; then \
	    line=$$(grep -m 1 'the bench was built with EFOV_LANES' $$folder/verilator.log 2>/dev/null || true); \
	    if [ $$status -ne 0 ] && [ -n "$$line" ] && [ ! -e $$log ]; then verdict=caught; \
	    else verdict=MISSED; missed=$$((missed + 1)); fi; \
	  else \
	    line=$$( { grep -m 1 "$(TB_SEARCH_FAILURE)" $$log 2>/dev/null || true; } | sed 's/^\[[0-9]*\] //'); \
	    found=$$(grep -c "$(TB_SEARCH_FAILURE)" $$log 2>/dev/null || true); \
	    errors=$$(sed -n 's/^RUN .* errors=\([0-9]*\)$$/\1/p' $$log 2>/dev/null || true); \
	    if [ $$status -ne 0 ] && [ -n "$$line" ] && [ "$$errors" = "$$found" ] \
	       && grep -q '^BENCH FAIL$$' $$log; then verdict=caught; \
	    else verdict=MISSED; missed=$$((missed + 1)); fi; \
	  fi; \
	  printf '%-12s %-7s %s\n' $$input $$verdict "$${line:-no search-time failure, see $$folder/check.log}" \
	    | tee -a $(TB_SELFTEST_SUMMARY); \
	done; \
	if [ $$missed -eq 0 ]; then echo "TB SEARCH SELFTEST PASS" | tee -a $(TB_SELFTEST_SUMMARY); \
	else echo "TB SEARCH SELFTEST FAIL: $$missed bad inputs not caught" | tee -a $(TB_SELFTEST_SUMMARY); exit 1; fi

# ---------------------------------------------------------------- reset handshake self-test

# Bad input of the bench's handshake check in reset: an RTL copy with
# tests/cases/reset_handshake_late.patch, whose handshake registers clear one
# clk edge after rst rises. Each run below takes the compute reset in traffic
# and counts as caught only when the bench ended with BENCH FAIL and reported
# a handshake output high in reset.
TB_RESET_SELFTEST_DIR      := $(TB_BUILD)/reset-selftest
TB_RESET_SELFTEST_SUMMARY  := $(TB_BUILD)/reset_selftest.txt
TB_RESET_SELFTEST_RUNS     := test=reset_compute test=reset_both$(comma)seed=1
TB_RESET_SELFTEST_PATCH    := tests/cases/reset_handshake_late.patch
TB_RESET_FAILURE           := stream handshake high in reset

tb-reset-selftest:
	@rm -rf $(TB_RESET_SELFTEST_DIR) $(TB_RESET_SELFTEST_SUMMARY)
	@mkdir -p $(TB_RESET_SELFTEST_DIR)
	@cp -r $(TB_RTL_DIR) $(TB_RESET_SELFTEST_DIR)/rtl
	@patch --quiet -p1 -d $(TB_RESET_SELFTEST_DIR) < $(TB_RESET_SELFTEST_PATCH) \
	  || { echo "$(TB_RESET_SELFTEST_PATCH) does not apply" | tee $(TB_RESET_SELFTEST_SUMMARY); exit 1; }
	@status=0; \
	$(TB_SELFTEST_MAKE) tb-run TB_BUILD=$(TB_RESET_SELFTEST_DIR) TB_RUNS="$(TB_RESET_SELFTEST_RUNS)" \
	  TB_THREADS=$(TB_THREADS) TB_RTL_DIR=$(TB_RESET_SELFTEST_DIR)/rtl TB_LANES=$(TB_LANES) \
	  > $(TB_RESET_SELFTEST_DIR)/check.log 2>&1 || status=$$?; \
	missed=0; \
	for run in $(TB_RESET_SELFTEST_RUNS); do \
	  log=$(TB_RESET_SELFTEST_DIR)/logs/$$run.log; \
	  line=$$( { grep -m 1 "$(TB_RESET_FAILURE)" $$log 2>/dev/null || true; } | sed 's/^\[[0-9]*\] //'); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ] && grep -q '^BENCH FAIL$$' $$log; then verdict=caught; \
	  else verdict=MISSED; missed=$$((missed + 1)); fi; \
	  printf '%-28s %-7s %s\n' $$run $$verdict "$${line:-no handshake failure, see $(TB_RESET_SELFTEST_DIR)/check.log}" \
	    | tee -a $(TB_RESET_SELFTEST_SUMMARY); \
	done; \
	if [ $$missed -eq 0 ]; then echo "TB RESET SELFTEST PASS" | tee -a $(TB_RESET_SELFTEST_SUMMARY); \
	else echo "TB RESET SELFTEST FAIL: $$missed runs did not catch the late handshake reset" | tee -a $(TB_RESET_SELFTEST_SUMMARY); exit 1; fi

# ---------------------------------------------------------------- ENABLE and register take self-test

# Bad inputs of the bench's PREV_VALID check and of its bound on the first
# register request after rrst_n, each an RTL copy with one patch and one run:
#   enable_kept  tests/cases/enable_restart_kept.patch, whose pass sets
#                PREV_VALID after ENABLE rose in its frame
#   abort_kept   tests/cases/enable_abort_kept.patch, which keeps the hold
#                on PREV_VALID after the frame in flight is aborted
#   take_late    tests/cases/register_take_late.patch, which takes a request
#                only at the eighth rclk edge after rrst_n rises
# An input counts as caught only when its run ended with BENCH FAIL and
# printed the message of its check.
TB_ENABLE_SELFTEST_DIR      := $(TB_BUILD)/enable-take-selftest
TB_ENABLE_SELFTEST_SUMMARY  := $(TB_BUILD)/enable_take_selftest.txt
TB_ENABLE_SELFTEST_INPUTS   := enable_kept abort_kept take_late

.PHONY: tb-enable-take-selftest

tb-enable-take-selftest:
	@rm -rf $(TB_ENABLE_SELFTEST_DIR) $(TB_ENABLE_SELFTEST_SUMMARY)
	@missed=0; \
	for input in $(TB_ENABLE_SELFTEST_INPUTS); do \
	  case $$input in \
	    enable_kept) patch=tests/cases/enable_restart_kept.patch; run=test=enable_midframe; \
	                 failure='FAIL R18 ' ;; \
	    abort_kept)  patch=tests/cases/enable_abort_kept.patch; run=test=enable_midframe; \
	                 failure='FAIL R18 ' ;; \
	    take_late)   patch=tests/cases/register_take_late.patch; run=test=reset_register; \
	                 failure='R21  request first sampled' ;; \
	  esac; \
	  folder=$(TB_ENABLE_SELFTEST_DIR)/$$input; mkdir -p $$folder; \
	  cp -r $(TB_RTL_DIR) $$folder/rtl; \
	  if ! patch --quiet -p1 -d $$folder < $$patch; then \
	    echo "$$patch does not apply" | tee -a $(TB_ENABLE_SELFTEST_SUMMARY); exit 1; \
	  fi; \
	  status=0; \
	  $(TB_SELFTEST_MAKE) tb-run TB_BUILD=$$folder TB_RUNS=$$run TB_THREADS=$(TB_THREADS) \
	    TB_RTL_DIR=$$folder/rtl TB_LANES=$(TB_LANES) > $$folder/check.log 2>&1 || status=$$?; \
	  log=$$folder/logs/$$run.log; \
	  line=$$( { grep -m 1 -e "$$failure" $$log 2>/dev/null || true; } | sed 's/^\[[0-9]*\] //'); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ] && grep -q '^BENCH FAIL$$' $$log; then verdict=caught; \
	  else verdict=MISSED; missed=$$((missed + 1)); fi; \
	  printf '%-12s %-7s %s\n' $$input $$verdict "$${line:-no failure of the check, see $$folder/check.log}" \
	    | tee -a $(TB_ENABLE_SELFTEST_SUMMARY); \
	done; \
	if [ $$missed -eq 0 ]; then echo "TB ENABLE TAKE SELFTEST PASS" | tee -a $(TB_ENABLE_SELFTEST_SUMMARY); \
	else echo "TB ENABLE TAKE SELFTEST FAIL: $$missed bad inputs not caught" | tee -a $(TB_ENABLE_SELFTEST_SUMMARY); exit 1; fi
