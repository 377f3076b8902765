# ============================================================================
# ci.mk
# Continuous-integration target
# ============================================================================

CI_STAGE        ?= finish
CI_THREADS      ?= 8
SIGNOFF_CONFIG  := signoff/efov.toml

.PHONY: ci ci-function ci-flow ci-early

ci: ci-function ci-flow ci-early

# ---------------------------------------------------------------- function
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(CI_THREADS) --out build/signoff/ci-function
	$(MAKE) --no-print-directory tb-four-state
	$(MAKE) --no-print-directory tb-search-selftest
	$(MAKE) --no-print-directory tb-reset-selftest
	$(MAKE) --no-print-directory tb-enable-take-selftest
	$(MAKE) --no-print-directory tb-id-selftest
	$(MAKE) --no-print-directory equiv-prepare-selftest
	$(MAKE) --no-print-directory revision-ties-selftest
	$(MAKE) --no-print-directory reset-four-state
	$(MAKE) --no-print-directory unit-skid unit-frame-store unit-store-rules
	$(MAKE) --no-print-directory unit-skid-selftest unit-frame-store-selftest unit-store-rules-selftest

# ---------------------------------------------------------------- layout
# The flow stops by itself on global route overflow or a failed final
# check. The spare reach fails where a cell lies over 25 um from a spare
# of some kind. The flow checks then fail on an illegal macro, an unconnected
# supply, an unrouted net, a router violation or negative slack that
# signoff/pending doesn't list, and the final netlist is proved equal to
# the RTL.
ci-flow:
	$(MAKE) --no-print-directory $(CI_STAGE)
	$(MAKE) --no-print-directory revision-ties
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory spare-reach spare-reach-selftest
	$(MAKE) --no-print-directory flow-checks
	$(MAKE) --no-print-directory equiv-final EQUIV_FINAL_DEF=build/flow/final/efov.def

# ---------------------------------------------------------------- constraints
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early build/flow/efov_place.def \
	  -j $(CI_THREADS) --out build/signoff/ci-early
