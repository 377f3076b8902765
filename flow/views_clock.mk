# ============================================================================
# views_clock.mk
# Clock tree arcs of the models against routed timing
# ============================================================================

# Included after flow/views.mk, whose views, libraries and router command
# line it uses, and run from the project root.

# The earliest and latest arrival at the register and macro clock pins of
# the routed database with its parasitics, one corner a session, at port
# transitions on and between the tables' index points. The arcs keep the
# tolerance of the port arcs (3 ps optimistic, 5 ps pessimistic).
VIEWS_CLOCK_CHECK    = python3 scripts/check_clock_arcs.py --optimistic 3 --pessimistic 5
VIEWS_CLOCK_SLEWS   := 0 30 80

.PHONY: views-clock-arcs views-clock-arcs-selftest

# $(1) is the corner's file name, $(2) its name in the libraries, $(3)
# "on" or "off" for the derates and $(4) the file's suffix.
define views_clock_arcs
$(VIEWS_DIR)/clock_arcs_$(1)$(4).txt: $(VIEWS_DIR)/views.sha256
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $$@"
	@LIBS="$(strip $(call views_libs,$(2)))" $(VIEWS_LAYOUT) SDC=constraints/efov_views.sdc \
	  CORNER=$(1) DERATES=$(3) CLOCK_SLEWS="$(VIEWS_CLOCK_SLEWS)" OUT=$$@.part \
	  $(VIEWS_ROUTER) flow/views_clock_arcs.tcl > $(VIEWS_LOGS)/clock_arcs_$(1)$(4).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/clock_arcs_$(1)$(4).log; exit 1; }
	@grep -q '^views clock arcs complete' $(VIEWS_LOGS)/clock_arcs_$(1)$(4).log
	mv $$@.part $$@
endef

$(foreach corner,ss:SS tt:TT ff:FF,$(eval $(call views_clock_arcs,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),on,)))
$(foreach corner,ss:SS tt:TT ff:FF,$(eval $(call views_clock_arcs,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),off,_underated)))

VIEWS_CLOCK_ARGS = $(foreach corner,ss tt ff,--lib $(corner)=$(VIEWS_DIR)/efov_$(corner).lib \
                     --measured $(corner)=$(VIEWS_DIR)/clock_arcs_$(corner)$(1).txt)

views-clock-arcs: $(addprefix $(VIEWS_DIR)/,efov_ss.lib efov_tt.lib efov_ff.lib \
                    clock_arcs_ss.txt clock_arcs_tt.txt clock_arcs_ff.txt)
	$(VIEWS_CLOCK_CHECK) --report $(VIEWS_DIR)/clock_arcs.rpt $(call VIEWS_CLOCK_ARGS,)

# The models against the derated timing must pass, and the timing without
# derates, the derated timing made 4 ps later on the max arcs, cut short or
# garbled must fail. So must a derate on the clock buffers in the model's
# constraints and a derate file that cannot be read.
CLOCK_SELFTEST := build/views-clock-selftest

views-clock-arcs-selftest: $(addprefix $(VIEWS_DIR)/,efov_ss.lib efov_tt.lib efov_ff.lib \
                             clock_arcs_ss.txt clock_arcs_tt.txt clock_arcs_ff.txt \
                             clock_arcs_ss_underated.txt clock_arcs_tt_underated.txt \
                             clock_arcs_ff_underated.txt)
	@rm -rf $(CLOCK_SELFTEST)
	@mkdir -p $(CLOCK_SELFTEST)
	$(VIEWS_CLOCK_CHECK) --report $(CLOCK_SELFTEST)/derated.rpt $(call VIEWS_CLOCK_ARGS,)
	$(call views_refuses,$(VIEWS_CLOCK_CHECK) --report $(CLOCK_SELFTEST)/underated.rpt \
	  $(call VIEWS_CLOCK_ARGS,_underated), \
	  $(CLOCK_SELFTEST)/check_underated.log,FAIL ss clk max_clock_tree_path rise at 0 ps.*pessimistic)
	awk '$$3 == "max_clock_tree_path" { $$6 = sprintf("%.3f", $$6 + 4) } { print }' \
	  $(VIEWS_DIR)/clock_arcs_ss.txt > $(CLOCK_SELFTEST)/late.txt
	$(call views_refuses,$(VIEWS_CLOCK_CHECK) --report $(CLOCK_SELFTEST)/late.rpt \
	  --lib ss=$(VIEWS_DIR)/efov_ss.lib --measured ss=$(CLOCK_SELFTEST)/late.txt, \
	  $(CLOCK_SELFTEST)/check_late.log,max_clock_tree_path rise at 0 ps.*optimistic by 4)
	grep -v 'rclk min_clock_tree_path fall' $(VIEWS_DIR)/clock_arcs_ss.txt \
	  > $(CLOCK_SELFTEST)/short.txt
	$(call views_refuses,$(VIEWS_CLOCK_CHECK) --report $(CLOCK_SELFTEST)/short.rpt \
	  --lib ss=$(VIEWS_DIR)/efov_ss.lib --measured ss=$(CLOCK_SELFTEST)/short.txt, \
	  $(CLOCK_SELFTEST)/check_short.log,lacks rclk min_clock_tree_path fall)
	sed '2s/ [0-9.]* / late /' $(VIEWS_DIR)/clock_arcs_ss.txt > $(CLOCK_SELFTEST)/garbled.txt
	$(call views_refuses,$(VIEWS_CLOCK_CHECK) --report $(CLOCK_SELFTEST)/garbled.rpt \
	  --lib ss=$(VIEWS_DIR)/efov_ss.lib --measured ss=$(CLOCK_SELFTEST)/garbled.txt, \
	  $(CLOCK_SELFTEST)/check_garbled.log,line not understood)
	$(call views_refuses,LIBS="$(strip $(call views_libs,SS))" $(VIEWS_LAYOUT) \
	  SDC=tests/cases/views_derate_on_tree.sdc REQUEST=$(VIEWS_LOGS)/outputs_ss.request \
	  OUT=$(CLOCK_SELFTEST)/outputs.txt DERATES=$(CLOCK_SELFTEST)/derates.txt \
	  $(VIEWS_ROUTER) flow/views_outputs.tcl, \
	  $(CLOCK_SELFTEST)/outputs_derate_on_tree.log,derate on LibertyCell BUF.* reaches the clock tree)
	$(call views_refuses,python3 flow/views_liberty.py patch --lib $(VIEWS_DIR)/efov_ss.lib \
	  --times $(VIEWS_LOGS)/outputs_ss.txt --derates tests/cases/views_derates_garbled.txt \
	  --out $(CLOCK_SELFTEST)/garbled_derates.lib, \
	  $(CLOCK_SELFTEST)/patch_garbled_derates.log,views_derates_garbled.txt:2: line not understood)
	@echo "views-clock-arcs-selftest: every bad input refused"
