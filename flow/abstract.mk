# ============================================================================
# abstract.mk
# Router trial of the block abstract
# ============================================================================

# Included after flow/views.mk, whose views, libraries and router command
# line it uses, and run from the project root.

ABSTRACT_MARGIN   := 40
ABSTRACT_CHECK     = python3 scripts/check_abstract_route.py

.PHONY: abstract-route abstract-route-selftest views-clock-arcs views-clock-arcs-selftest

# ----------------------------------------------------------------------------
# Router trial of the abstract
# ----------------------------------------------------------------------------

# The block is placed from its LEF in a die 40 um larger on every side,
# with one top pin for each signal pin, and routed by the flow's router.
# $(1) is the LEF and $(2) the trial's folder.
define abstract_route
	@rm -rf $(2)
	@mkdir -p $(2)
	@echo "abstract-route: $(1) in $(2)"
	@cd $(2) && TECH_LEF=$(VIEWS_TECH_LEF) ABSTRACT_LEF=$(abspath $(1)) \
	  ABSTRACT_MARGIN=$(ABSTRACT_MARGIN) DRC_REPORT=route_drc.rpt CHECK_REPORT=check_drc.rpt \
	  SUMMARY=summary.txt DEF=abstract_top.def \
	  $(VIEWS_ROUTER) $(CURDIR)/flow/abstract_top/abstract_top.tcl > route.log 2>&1 \
	  || { tail -20 route.log; exit 1; }
endef

ABSTRACT_ROUTE_ARGS = --log $(1)/route.log --summary $(1)/summary.txt \
                      --route-report $(1)/route_drc.rpt --check-report $(1)/check_drc.rpt

abstract-route: $(VIEWS_DIR)/efov.lef
	$(call abstract_route,$(VIEWS_DIR)/efov.lef,build/abstract-route)
	$(ABSTRACT_CHECK) $(call ABSTRACT_ROUTE_ARGS,build/abstract-route) \
	  | tee build/abstract-route/check.txt

# The LEF of release 1.1, whose OBS was cut back by the minimum spacing
# alone, must fail, and so must reports that cannot be read.
ABSTRACT_SELFTEST := build/abstract-route-selftest

abstract-route-selftest:
	@rm -rf $(ABSTRACT_SELFTEST)
	@mkdir -p $(ABSTRACT_SELFTEST)
	$(call abstract_route,tests/cases/views_lef_minimum_cut.lef,$(ABSTRACT_SELFTEST)/minimum_cut)
	$(call views_refuses,$(ABSTRACT_CHECK) $(call ABSTRACT_ROUTE_ARGS,$(ABSTRACT_SELFTEST)/minimum_cut), \
	  $(ABSTRACT_SELFTEST)/check_minimum_cut.log,FAIL router ends with)
	@cp -r $(ABSTRACT_SELFTEST)/minimum_cut $(ABSTRACT_SELFTEST)/garbled
	@sed -i '3s/.*/\tmarker without a layer/' $(ABSTRACT_SELFTEST)/garbled/route_drc.rpt
	@sed -i '/DRT-0199/d; /^drc_markers/d' $(ABSTRACT_SELFTEST)/garbled/route.log \
	  $(ABSTRACT_SELFTEST)/garbled/summary.txt
	$(call views_refuses,$(ABSTRACT_CHECK) $(call ABSTRACT_ROUTE_ARGS,$(ABSTRACT_SELFTEST)/garbled), \
	  $(ABSTRACT_SELFTEST)/check_garbled.log,line not understood)
	@grep -q 'FAIL router log gives the violations of 0' $(ABSTRACT_SELFTEST)/check_garbled.log
	@grep -q 'missing drc_markers' $(ABSTRACT_SELFTEST)/check_garbled.log
	@echo "abstract-route-selftest: every bad input refused"
