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
