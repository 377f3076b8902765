# ============================================================================
# ci.mk
# Continuous-integration target
# ============================================================================

CI_STAGE        ?= finish
CI_THREADS      ?= 8
SIGNOFF_CONFIG  := signoff/efov.toml

# The parts run side by side on 15 cores: the layout at the Makefile's 8
# threads, the sign-off command's function checks at 6 and the bench's
# self-tests in two parts of one build at a time, at 3 threads each. The
# early check starts once the layout is done and takes its threads.
CI_FUNCTION_THREADS ?= 6
CI_SELFTEST_THREADS ?= 3
CI_PARTS        := function selftests more-selftests flow early
CI_LOGS         := build/ci
CI_AIM_S        := 1800
CI_MAKEFILE      = $(firstword $(MAKEFILE_LIST))

.PHONY: ci ci-function ci-selftests ci-more-selftests ci-flow ci-early

# ---------------------------------------------------------------- parts
# Each part runs in a make of its own, without the job server or -k, so
# that its steps keep their own thread counts and it stops at its first
# failure. It writes its log and its verdict with the wall time to build/ci/.
define ci_part
.PHONY: ci-part-$(1)
ci-part-$(1):
	@mkdir -p $(CI_LOGS)
	@echo "ci-$(1): started, log $(CI_LOGS)/$(1).log"
	@start=$$$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f $(CI_MAKEFILE) -j1 -S ci-$(1) > $(CI_LOGS)/$(1).log 2>&1 || status=$$$$?; \
	verdict=$$$$([ $$$$status -eq 0 ] && echo PASS || echo FAIL); \
	echo "$$$$verdict $$$$(( $$$$(date +%s) - start ))" > $(CI_LOGS)/$(1).result; \
	echo "ci-$(1): $$$$verdict after $$$$(( $$$$(date +%s) - start )) s"; \
	[ $$$$status -eq 0 ]
endef

$(foreach part,$(CI_PARTS),$(eval $(call ci_part,$(part))))

ci-part-early: ci-part-flow

# -k lets every part finish when another fails. The early check is not run
# after a failed layout, and the table says so.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f $(CI_MAKEFILE) eco-sources > $(CI_LOGS)/sources.log 2>&1 \
	  || { cat $(CI_LOGS)/sources.log; exit 1; }; \
	$(MAKE) --no-print-directory -f $(CI_MAKEFILE) -k -j $(words $(CI_PARTS)) $(addprefix ci-part-,$(filter-out flow,$(CI_PARTS))) \
	  || status=1; \
	total=$$(( $$(date +%s) - start )); \
	echo; printf '%-20s %-8s %8s\n' part verdict seconds; \
	for part in $(CI_PARTS); do \
	  if [ -f $(CI_LOGS)/$$part.result ]; then read verdict seconds < $(CI_LOGS)/$$part.result; \
	  else verdict="not run"; seconds=-; status=1; fi; \
	  printf '%-20s %-8s %8s\n' ci-$$part "$$verdict" $$seconds; \
	done; \
	printf '%-20s %-8s %8s\n' whole "" $$total; \
	echo "whole CI $$total s against the aim of $(CI_AIM_S) s ($$([ $$total -le $(CI_AIM_S) ] && echo met || echo missed))"; \
	for part in $(CI_PARTS); do \
	  if ! grep -qs '^PASS' $(CI_LOGS)/$$part.result && [ -f $(CI_LOGS)/$$part.log ]; then \
	    echo; echo "---- last lines of $(CI_LOGS)/$$part.log"; tail -n 30 $(CI_LOGS)/$$part.log; fi; \
	done; \
	[ $$status -eq 0 ]

# ---------------------------------------------------------------- function
# Every check reads the patched sources, rtl/ and tb/ with the patches of
# eco/, through RELEASE_SETTINGS. make ci makes them before the parts
# start, so that no two parts rewrite them at once.
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(CI_FUNCTION_THREADS) --out build/signoff/ci-function
	$(MAKE) --no-print-directory tb-four-state $(RELEASE_SETTINGS)
	$(MAKE) --no-print-directory reset-four-state $(RELEASE_SETTINGS)

ci-selftests:
	$(MAKE) --no-print-directory tb-mends-selftest $(RELEASE_SETTINGS) TB_THREADS=$(CI_SELFTEST_THREADS)
	$(MAKE) --no-print-directory tb-search-selftest $(RELEASE_SETTINGS) TB_THREADS=$(CI_SELFTEST_THREADS)
	$(MAKE) --no-print-directory tb-reset-selftest $(RELEASE_SETTINGS) TB_THREADS=$(CI_SELFTEST_THREADS)

ci-more-selftests:
	$(MAKE) --no-print-directory tb-enable-take-selftest $(RELEASE_SETTINGS) TB_THREADS=$(CI_SELFTEST_THREADS)
	$(MAKE) --no-print-directory tb-id-selftest TB_THREADS=$(CI_SELFTEST_THREADS)
	$(MAKE) --no-print-directory equiv-prepare-selftest
	$(MAKE) --no-print-directory revision-ties-selftest
	$(MAKE) --no-print-directory unit-skid unit-frame-store unit-store-rules $(RELEASE_SETTINGS)
	$(MAKE) --no-print-directory unit-skid-selftest unit-frame-store-selftest unit-store-rules-selftest \
	  $(RELEASE_SETTINGS)

# ---------------------------------------------------------------- layout
# The flow stops by itself on global route overflow or a failed final
# check. The spare reach fails where a cell lies over 25 um from a spare
# of some kind. The flow checks then fail on an illegal macro, an unconnected
# supply, an unrouted net, a router violation or negative slack that
# signoff/pending doesn't list, and the final netlist is proved equal to
# the patched RTL.
ci-flow:
	$(MAKE) --no-print-directory $(CI_STAGE)
	$(MAKE) --no-print-directory revision-ties $(RELEASE_SETTINGS)
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory spare-reach spare-reach-selftest
	$(MAKE) --no-print-directory flow-checks
	$(MAKE) --no-print-directory equiv-final EQUIV_FINAL_DEF=build/flow/final/efov.def $(RELEASE_SETTINGS)

# ---------------------------------------------------------------- constraints
# Run by make ci once ci-flow has passed, on its placed DEF.
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early build/flow/efov_place.def \
	  -j $(CI_THREADS) --out build/signoff/ci-early
