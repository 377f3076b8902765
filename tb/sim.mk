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
                  tb/models/fakeram7_256x256.sv \
                  tb/models/fakeram_256x64.sv
TB_RTL         := rtl/efov_pkg.sv $(filter-out rtl/efov_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_SOURCES     := tb/efov_tb_reg_master.sv \
                  tb/efov_tb_frame_source.sv \
                  tb/efov_tb_tile_adapter.sv \
                  tb/efov_tb.sv
TB_INCLUDES    := tb/efov_tb_dut.svh
TB_FILES       := $(TB_MODELS) $(TB_RTL) $(TB_SOURCES)

# Every run of the bench, with its plusargs joined by commas
TB_RUNS        := test=workload \
                  test=malformed \
                  test=backpressure$(comma)seed=1 \
                  test=backpressure$(comma)seed=2$(comma)case=bounds \
                  test=regs \
                  test=flat \
                  test=bounds \
                  test=ties \
                  test=reset_compute \
                  test=reset_register \
                  test=reset_both$(comma)seed=1 \
                  test=reset_both$(comma)seed=2

TB_BINARY      := $(TB_BUILD)/verilator/V$(TB_TOP)

# ---------------------------------------------------------------- build

$(TB_BUILD)/files.f: $(TB_FILES) $(TB_INCLUDES) tb/sim.mk
	mkdir -p $(TB_BUILD)
	printf '%s\n' +incdir+tb $(TB_FILES) > $@

$(TB_BINARY): $(TB_BUILD)/files.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
	  -j $(TB_THREADS) --top $(TB_TOP) -Mdir $(TB_BUILD)/verilator \
	  -f $(TB_BUILD)/files.f > $(TB_BUILD)/verilator.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/verilator.log; exit 1; }

.PHONY: tb-build tb-run tb-four-state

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
	  $(TB_BINARY) $$plusargs > $$log 2>&1; status=$$?; \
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
	  $(call tb_four_state_command,$(TB_BUILD)/files.f,$(TB_TOP),$${seed:-1}) \
	    $$plusargs > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(tb_judge); \
	done; \
	[ $$failed -eq 0 ]
