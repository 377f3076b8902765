# ============================================================================
# eco/bench.mk
# Bench runs and bad inputs of REVISION 0x02
# ============================================================================

# Included from the top Makefile, after tb/sim.mk. Both targets take the
# patched sources of make eco-sources, and run the bench's regs and id runs
# with the revision set to 8'h02 on both sides.
ECO_BENCH_DIR          := build/eco/bench
ECO_BENCH_SUMMARY      := build/eco/bench_selftest.txt
ECO_BENCH_RUNS         := test=regs test=id
ECO_BENCH_MAKE          = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO_BENCH_SETTINGS      = TB_RUNS="$(ECO_BENCH_RUNS)" TB_THREADS=$(TB_THREADS) TB_LANES=$(TB_LANES) \
                          TB_REVISION=8\'h02 TB_DUT_REVISION=8\'h02 \
                          TB_SOURCES="$(addprefix $(ECO_SRC)/,$(TB_SOURCES))" \
                          TB_INCLUDES="$(addprefix $(ECO_SRC)/,$(TB_INCLUDES))"

.PHONY: eco-bench eco-bench-selftest

eco-bench: eco-sources
	$(ECO_BENCH_MAKE) tb-run TB_BUILD=$(ECO_BENCH_DIR)/patched TB_RTL_DIR=$(ECO_SRC)/rtl $(ECO_BENCH_SETTINGS)

# ---------------------------------------------------------------- bad inputs

# Bad inputs of the read-only items, each built in its own folder:
#   release_12   the unchanged rtl/, whose read-only writes set no flag
#   the rest     the patched RTL with one of tests/cases/read_only_*.patch
# An input counts as caught only when make failed and a run ended with
# BENCH FAIL. The first failure of each input is listed.
ECO_BENCH_INPUTS       := release_12 $(basename $(notdir $(wildcard tests/cases/read_only_*.patch)))

eco-bench-selftest: eco-sources
	@rm -rf $(ECO_BENCH_DIR)/selftest $(ECO_BENCH_SUMMARY)
	@mkdir -p $(ECO_BENCH_DIR)/selftest
	@missed=0; \
	for input in $(ECO_BENCH_INPUTS); do \
	  folder=$(ECO_BENCH_DIR)/selftest/$$input; mkdir -p $$folder; \
	  if [ $$input = release_12 ]; then \
	    rtl=rtl; \
	  else \
	    rtl=$$folder/rtl; cp -r $(ECO_SRC)/rtl $$rtl; \
	    patch --quiet -p1 -d $$folder < tests/cases/$$input.patch \
	      || { echo "tests/cases/$$input.patch does not apply" | tee -a $(ECO_BENCH_SUMMARY); exit 1; }; \
	  fi; \
	  status=0; \
	  $(ECO_BENCH_MAKE) tb-run TB_BUILD=$$folder TB_RTL_DIR=$$rtl $(ECO_BENCH_SETTINGS) \
	    > $$folder/check.log 2>&1 || status=$$?; \
	  failing=$$(grep -l '^BENCH FAIL$$' $$folder/logs/*.log 2>/dev/null | wc -l); \
	  errors=$$(cat $$folder/logs/*.log 2>/dev/null | sed -n 's/^RUN .* errors=\([0-9]*\)$$/\1/p' \
	    | awk '{ total += $$1 } END { print total + 0 }'); \
	  line=$$( { grep -h -m 1 ' FAIL ' $$folder/logs/*.log 2>/dev/null || true; } | head -1 | sed 's/^\[[0-9]*\] //'); \
	  if [ $$status -ne 0 ] && [ $$failing -gt 0 ]; then verdict=caught; \
	  else verdict=MISSED; missed=$$((missed + 1)); fi; \
	  printf '%-26s %-7s %s runs failed, %s errors: %s\n' $$input $$verdict $$failing $$errors \
	    "$${line:-no failure, see $$folder/check.log}" | tee -a $(ECO_BENCH_SUMMARY); \
	done; \
	if [ $$missed -eq 0 ]; then echo "ECO BENCH SELFTEST PASS" | tee -a $(ECO_BENCH_SUMMARY); \
	else echo "ECO BENCH SELFTEST FAIL: $$missed bad inputs not caught" | tee -a $(ECO_BENCH_SUMMARY); exit 1; fi

# ---------------------------------------------------------------- mended faults

# The runs that catch the two faults mended by eco/rtl_1_2_2.patch, on two
# benches built from the patched bench sources, each in its own folder:
#   patched    the patched RTL, on which both runs must pass
#   unmended   rtl/ with eco/rtl.patch alone, on which each run must end with
#              BENCH FAIL and print the failure of its own check
TB_MENDS_DIR          := $(ECO_BENCH_DIR)/mends
TB_MENDS_SUMMARY      := $(ECO_BENCH_DIR)/mends_selftest.txt
TB_MENDS_RUNS         := test=descriptor_order test=bridge_reset_guard
TB_MENDS_SETTINGS      = TB_RUNS="$(TB_MENDS_RUNS)" TB_THREADS=$(TB_THREADS) TB_LANES=$(TB_LANES) \
                         TB_REVISION=8\'h02 TB_DUT_REVISION=8\'h02 \
                         TB_SOURCES="$(addprefix $(ECO_SRC)/tb/,$(notdir $(TB_SOURCES)))" \
                         TB_INCLUDES="$(addprefix $(ECO_SRC)/tb/,$(notdir $(TB_INCLUDES)))"

.PHONY: tb-mends-selftest

tb-mends-selftest: eco-sources
	@rm -rf $(TB_MENDS_DIR) $(TB_MENDS_SUMMARY)
	@mkdir -p $(TB_MENDS_DIR)/unmended
	@cp -r rtl $(TB_MENDS_DIR)/unmended/rtl
	@patch --quiet --fuzz=0 -p1 -d $(TB_MENDS_DIR)/unmended < eco/rtl.patch \
	  || { echo "eco/rtl.patch does not apply to rtl/" | tee $(TB_MENDS_SUMMARY); exit 1; }
	@printf '%-9s %-25s %-8s %-8s %8s  %s\n' input run expected verdict time 'first line' | tee $(TB_MENDS_SUMMARY)
	@missed=0; \
	for input in patched unmended; do \
	  folder=$(TB_MENDS_DIR)/$$input; mkdir -p $$folder; \
	  if [ $$input = patched ]; then rtl=$(ECO_SRC)/rtl; else rtl=$$folder/rtl; fi; \
	  status=0; \
	  $(ECO_BENCH_MAKE) tb-run TB_BUILD=$$folder TB_RTL_DIR=$$rtl $(TB_MENDS_SETTINGS) \
	    > $$folder/check.log 2>&1 || status=$$?; \
	  for run in $(TB_MENDS_RUNS); do \
	    log=$$folder/logs/$$run.log; \
	    case $$run in \
	      test=descriptor_order)   failure='FAIL tlo_ beat 0 of write .* taken before its write descriptor' ;; \
	      test=bridge_reset_guard) failure='FAIL bridge_reset_guard: the write to IRQ_STATUS was performed more than once' ;; \
	    esac; \
	    milliseconds=$$(awk -v run=$$run '$$1 == run && $$4 == "ms" { print $$3 }' $$folder/check.log); \
	    if [ $$input = patched ]; then \
	      expected=pass; \
	      line=$$( { grep -h 'NOTE \(descriptor_order\|bridge_reset_guard\)' $$log 2>/dev/null || true; } | tail -1 | sed 's/^\[[0-9]*\] //'); \
	      if grep -q '^BENCH PASS$$' $$log 2>/dev/null && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then verdict=passed; \
	      else verdict=MISSED; missed=$$((missed + 1)); \
	        line=$$( { grep -h -m 1 -e ' FAIL ' -e '%Error' $$log 2>/dev/null || true; } | sed 's/^\[[0-9]*\] //'); fi; \
	    else \
	      expected=fail; \
	      line=$$( { grep -m 1 -e "$$failure" $$log 2>/dev/null || true; } | sed 's/^\[[0-9]*\] //'); \
	      if [ $$status -ne 0 ] && [ -n "$$line" ] && grep -q '^BENCH FAIL$$' $$log; then verdict=caught; \
	      else verdict=MISSED; missed=$$((missed + 1)); fi; \
	    fi; \
	    printf '%-9s %-25s %-8s %-8s %5s ms  %s\n' $$input $$run $$expected $$verdict "$${milliseconds:--}" \
	      "$${line:-no such line, see $$folder/check.log}" | tee -a $(TB_MENDS_SUMMARY); \
	  done; \
	done; \
	if [ $$missed -eq 0 ]; then echo "TB MENDS SELFTEST PASS" | tee -a $(TB_MENDS_SUMMARY); \
	else echo "TB MENDS SELFTEST FAIL: $$missed of $$((2 * $(words $(TB_MENDS_RUNS)))) expectations not met" | tee -a $(TB_MENDS_SUMMARY); exit 1; fi
