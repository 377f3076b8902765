# ============================================================================
# equiv.mk
# Equivalence checks of the netlists against the RTL
# ============================================================================

# eqcheck refuses a path through a symbolic link, and build/ may be one, so
# every path handed to it is resolved. It also refuses inputs in its working
# folder, so each check runs in its own folder with its inputs in in/.
EQUIV_DIR            := $(shell readlink -f build)/equiv
EQUIV_THREADS        ?= 4
EQUIV_WALL_S         ?= 300
EQUIV_LIBS            = $(strip $(SYNTH_LIBS) $(MACRO_LIBS))

# Revision of the reference, the default of RTL_DIR's top unless given
EQUIV_REVISION       ?= $(shell sed -n "s/^ *parameter bit \[7:0\] REVISION *= *\([0-9]*'h[0-9A-Fa-f]*\).*/\1/p" $(RTL_DIR)/efov.sv)
EQUIV_PARAMETERS     := -G "REVISION=$(EQUIV_REVISION)"

# Layout cells without logic, dropped from the final netlist's copy
EQUIV_PHYSICAL_CELLS ?= TAPCELL_* FILLER_* FILLERxp5_* DECAPx*

.PHONY: equiv equiv-synth equiv-final equiv-force equiv-prepare-selftest
equiv: equiv-synth equiv-final

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# The reference and the stages are made again when the content or the path
# of an input changes, not its date. $(1) is the stamp, $(2) the files and
# $(3) the settings.
define equiv_stamp
$(EQUIV_DIR)/$(1).sha256: equiv-force
	@mkdir -p $$(@D)
	@test -n "$(EQUIV_REVISION)" || { echo "no REVISION default in $(RTL_DIR)/efov.sv and no EQUIV_REVISION"; exit 1; }
	@{ sha256sum $(2); printf '%s\n' '$(3)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call equiv_stamp,reference,$(RTL_FILES) tools/equiv.mk,$(EQUIV_LIBS) $(subst ',,$(EQUIV_REVISION))))
$(eval $(call equiv_stamp,stages,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk \
  tools/equiv/synth_stages.tcl,$(SYNTH_VERSION) $(EQUIV_LIBS) $(EFOV_DONT_USE) $(SYNTH_SDC) \
  $(subst ',,$(EQUIV_REVISION))))

# ----------------------------------------------------------------------------
# Synthesized netlist against the RTL
# ----------------------------------------------------------------------------

EQUIV_SYNTH_NETLIST  ?= $(SYNTH_DIR)/efov.v
EQUIV_SYNTH          := $(EQUIV_DIR)/synth

$(EQUIV_SYNTH)/in/ref.v: $(EQUIV_DIR)/reference.sha256
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top efov $(EQUIV_PARAMETERS) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_SYNTH)/findings.txt -o $@ $(RTL_FILES) > $(EQUIV_SYNTH)/ref.log 2>&1 \
	  || { cat $(EQUIV_SYNTH)/ref.log; exit 1; }

# A second run of the synthesis script writes the stages that guide both
# proofs, at EQUIV_REVISION, so that their names match the reference. Its
# netlist equals the flow's byte for byte when the inputs agree.
$(EQUIV_SYNTH)/in/stages/ladder.txt: $(EQUIV_DIR)/stages.sha256
	@rm -rf $(@D) $(EQUIV_SYNTH)/gatesyn
	@mkdir -p $(@D) $(EQUIV_SYNTH)/gatesyn
	$(SYNTH_TOOL) tools/equiv/synth_stages.tcl $(@D) $(EQUIV_THREADS) $(EQUIV_SYNTH)/gatesyn \
	  $(SYNTH_SDC) "$(strip $(SYNTH_LIBS))" "$(MACRO_LIBS)" "$(strip $(EFOV_DONT_USE))" \
	  "$(RTL_FILES)" "REVISION=$(EQUIV_REVISION)" > $(EQUIV_SYNTH)/stages.log 2>&1 \
	  || { tail -20 $(EQUIV_SYNTH)/stages.log; exit 1; }

equiv-synth: $(EQUIV_SYNTH)/in/ref.v $(EQUIV_SYNTH)/in/stages/ladder.txt $(EQUIV_SYNTH_NETLIST)
	cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_SYNTH)/in/efov.v
	@cmp -s $(EQUIV_SYNTH)/in/efov.v $(EQUIV_SYNTH)/gatesyn/efov.v \
	  || echo "equiv-synth: the stages come from a netlist other than $(EQUIV_SYNTH_NETLIST)"
	tools/equiv/run.sh $(EQUIV_SYNTH) tools/equiv/synth.job "$(EQUIV_LIBS)" \
	  $(EQUIV_THREADS) $(EQUIV_WALL_S)

# ----------------------------------------------------------------------------
# Last layout netlist against the RTL
# ----------------------------------------------------------------------------

# The final layout's netlist by default. EQUIV_FINAL_DEF names an earlier
# stage's DEF, which has no clock gate copies from the tree and repair.
EQUIV_FINAL          := $(EQUIV_DIR)/final
EQUIV_FINAL_DEF      ?= $(FINAL)/efov.def
EQUIV_FINAL_NETLIST  ?= $(EQUIV_FINAL)/layout/efov.v
EQUIV_FINAL_JOB      ?= tools/equiv/final.job

# Written afresh on every call, since the DEF can be swapped for another
.PHONY: $(EQUIV_FINAL)/layout/efov.v
$(EQUIV_FINAL)/layout/efov.v: $(EQUIV_FINAL_DEF)
	@mkdir -p $(@D)
	DEF=$(EQUIV_FINAL_DEF) NETLIST=$@ $(PNR_TOOL) -no_splash -exit -threads 1 \
	  flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }

# Scan is held off, and the scan outputs, which the RTL ties low, are taken
# off both designs because the stitched chains now drive them.
$(EQUIV_FINAL)/in/ref.v: $(EQUIV_DIR)/reference.sha256
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top efov $(EQUIV_PARAMETERS) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) \
	  --remove-port scan_out --findings $(EQUIV_FINAL)/findings.txt -o $@ $(RTL_FILES) \
	  > $(EQUIV_FINAL)/ref.log 2>&1 || { cat $(EQUIV_FINAL)/ref.log; exit 1; }

equiv-final: $(EQUIV_FINAL)/in/ref.v $(EQUIV_SYNTH)/in/stages/ladder.txt $(EQUIV_FINAL_NETLIST)
	rm -rf $(EQUIV_FINAL)/in/stages
	cp -r $(EQUIV_SYNTH)/in/stages $(EQUIV_FINAL)/in/stages
	python3 tools/equiv/prepare_netlist.py --remove-port scan_out \
	  $(foreach cell,$(EQUIV_PHYSICAL_CELLS),--drop-cell '$(cell)') \
	  $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL)/in/efov.v
	tools/equiv/run.sh $(EQUIV_FINAL) $(EQUIV_FINAL_JOB) "$(EQUIV_LIBS)" \
	  $(EQUIV_THREADS) $(EQUIV_WALL_S)

# Bad input of the merge of clock gate copies: a copy whose enable is the
# gate's enable inverted, or whose clock comes from another input, must
# stop the preparation, and a copy behind an inverter pair and two clock
# buffers must be merged, as must a copy whose enable comes from a clone
# of the enable OR with its inputs swapped, and not one from an AND.
EQUIV_SELFTEST := $(EQUIV_DIR)/selftest

equiv-prepare-selftest:
	@mkdir -p $(EQUIV_SELFTEST)
	@python3 tools/equiv/prepare_netlist.py tests/cases/equiv_gate_copy_good.v $(EQUIV_SELFTEST)/good.v \
	  > $(EQUIV_SELFTEST)/good.log 2>&1 && grep -q ', 1 clock gate copies merged' $(EQUIV_SELFTEST)/good.log \
	  || { cat $(EQUIV_SELFTEST)/good.log; echo "EQUIV PREPARE SELFTEST FAIL: the good copy was not merged"; exit 1; }
	@if python3 tools/equiv/prepare_netlist.py tests/cases/equiv_gate_copy_inverted.v $(EQUIV_SELFTEST)/bad.v \
	  > $(EQUIV_SELFTEST)/bad.log 2>&1; then \
	  echo "EQUIV PREPARE SELFTEST FAIL: the inverted copy was merged"; exit 1; fi
	@grep -q 'takes ENA from enable inverted' $(EQUIV_SELFTEST)/bad.log \
	  || { cat $(EQUIV_SELFTEST)/bad.log; echo "EQUIV PREPARE SELFTEST FAIL: no enable message"; exit 1; }
	@cat $(EQUIV_SELFTEST)/bad.log
	@if python3 tools/equiv/prepare_netlist.py tests/cases/equiv_gate_copy_other_clock.v $(EQUIV_SELFTEST)/clock.v \
	  > $(EQUIV_SELFTEST)/clock.log 2>&1; then \
	  echo "EQUIV PREPARE SELFTEST FAIL: the copy on another clock was merged"; exit 1; fi
	@grep -q 'takes CLK from clk_other' $(EQUIV_SELFTEST)/clock.log \
	  || { cat $(EQUIV_SELFTEST)/clock.log; echo "EQUIV PREPARE SELFTEST FAIL: no clock message"; exit 1; }
	@cat $(EQUIV_SELFTEST)/clock.log
	@python3 tools/equiv/prepare_netlist.py tests/cases/equiv_gate_copy_clone.v $(EQUIV_SELFTEST)/clone.v \
	  > $(EQUIV_SELFTEST)/clone.log 2>&1 && grep -q ', 1 clock gate copies merged' $(EQUIV_SELFTEST)/clone.log \
	  || { cat $(EQUIV_SELFTEST)/clone.log; echo "EQUIV PREPARE SELFTEST FAIL: the copy on a cloned OR was not merged"; exit 1; }
	@if python3 tools/equiv/prepare_netlist.py tests/cases/equiv_gate_copy_clone_and.v $(EQUIV_SELFTEST)/clone_and.v \
	  > $(EQUIV_SELFTEST)/clone_and.log 2>&1; then \
	  echo "EQUIV PREPARE SELFTEST FAIL: the copy on an AND of the same nets was merged"; exit 1; fi
	@grep -q 'takes ENA from enable_copy' $(EQUIV_SELFTEST)/clone_and.log \
	  || { cat $(EQUIV_SELFTEST)/clone_and.log; echo "EQUIV PREPARE SELFTEST FAIL: no enable message"; exit 1; }
	@cat $(EQUIV_SELFTEST)/clone_and.log
	@echo "EQUIV PREPARE SELFTEST PASS"

# ----------------------------------------------------------------------------
# REVISION 0x02 against the patched and the released RTL
# ----------------------------------------------------------------------------

# Proofs of the patched RTL run in a folder of their own, with the reference
# and the stages both read from build/eco/src/rtl at its REVISION, so that
# they never take the stamps or stages of rtl/.
EQUIV_REV2_DIR       := $(EQUIV_DIR)/rev2
# A DEF that make can build is brought up to date before the proof. Give
# its full path to take it as it stands.
EQUIV_REV2_DEF       ?= $(BUILD)/rev2/efov.def
# A netlist given here stands in for the one written from the DEF.
EQUIV_REV2_NETLIST   ?=
EQUIV_REV2_MAKE       = $(MAKE) --no-print-directory EQUIV_FINAL_DEF=$(EQUIV_REV2_DEF) \
                        $(if $(EQUIV_REV2_NETLIST),EQUIV_FINAL_NETLIST=$(EQUIV_REV2_NETLIST))

# The refusal is made in two proofs against release 1.2's RTL. The patched
# synthesized netlist, which the edited netlist is proved equal to, must end
# NOT-EQUIVALENT, and every difference that eqcheck names must lie on the
# changed behaviour: the next state of WRITE_IGNORED (irq_status[3]) or of
# the interrupt level, the bridge's read hold of ID bits 0 and 1, or read
# data bits 0, 1 and 3, which carry those ID bits and the flag. eqcheck
# names a register by its cell in the reference, which differences.py maps
# to the RTL name. The edited netlist itself must then end NOT-EQUIVALENT
# with its difference found on one of those read data bits or on irq.
# Against the layout netlist eqcheck pairs no registers while the golden's
# unread registers stay unknown, and ended undecided at 803 and 824 s, so
# that proof takes the golden's unknown bits as don't-care
# (tools/equiv/refusal.job) and its list of differing points, over 16,000
# by simulation from unknown registers, is not judged.
EQUIV_REV2_CHANGED   := u_regs\.irq_status\[3\]|u_regs\.irq_level|u_bridge\.read_hold\[[01]\]|reg_rdata\[[013]\]
EQUIV_REV2_PORTS     := reg_rdata\[[013]\]|irq

# The first refusal ended after 239 to 251 s on the patched synthesized
# netlist (runs rev2-eq1 to rev2-eq3 and rev2-eq-elsewhere), and the
# second after about 300 s on the edited layout of run rev2-5, so each
# gets 900 s.
EQUIV_REV2_REFUSAL_WALL_S ?= 900

# Each refusal's report is removed first, so that a step that fails before
# the proof cannot leave an earlier report to be judged.
.PHONY: equiv-rev2 equiv-eco-synth
equiv-rev2:
	@test -f $(EQUIV_REV2_DEF) || { echo "equiv-rev2: FAIL, no $(EQUIV_REV2_DEF)"; exit 1; }
	@$(MAKE) --no-print-directory eco-synth
	@mkdir -p $(EQUIV_REV2_DIR)
	$(EQUIV_REV2_MAKE) equiv-final RTL_DIR=$(ECO_RTL) EQUIV_DIR=$(EQUIV_REV2_DIR) \
	  | tee $(EQUIV_REV2_DIR)/patched.log
	@rm -f $(EQUIV_DIR)/rev2_release/report.json $(EQUIV_DIR)/rev2_release/eqcheck.out
	@if $(MAKE) --no-print-directory equiv-final RTL_DIR=rtl EQUIV_FINAL=$(EQUIV_DIR)/rev2_release \
	  EQUIV_FINAL_NETLIST=$(ECO_DIR)/synth/efov.v EQUIV_WALL_S=$(EQUIV_REV2_REFUSAL_WALL_S) \
	  > $(EQUIV_REV2_DIR)/release.log 2>&1; then \
	  tail -3 $(EQUIV_REV2_DIR)/release.log; \
	  echo "equiv-rev2: FAIL, the patched netlist also proves equivalent to release 1.2's RTL"; exit 1; fi
	@python3 tools/equiv/differences.py $(EQUIV_DIR)/rev2_release --changed '$(EQUIV_REV2_CHANGED)' \
	  || { tail -5 $(EQUIV_REV2_DIR)/release.log; exit 1; }
	@rm -f $(EQUIV_DIR)/rev2_layout/report.json $(EQUIV_DIR)/rev2_layout/eqcheck.out
	@if $(EQUIV_REV2_MAKE) equiv-final RTL_DIR=rtl EQUIV_FINAL=$(EQUIV_DIR)/rev2_layout \
	  EQUIV_FINAL_JOB=tools/equiv/refusal.job EQUIV_WALL_S=$(EQUIV_REV2_REFUSAL_WALL_S) \
	  > $(EQUIV_REV2_DIR)/layout.log 2>&1; then \
	  tail -3 $(EQUIV_REV2_DIR)/layout.log; \
	  echo "equiv-rev2: FAIL, the edited netlist also proves equivalent to release 1.2's RTL"; exit 1; fi
	@grep -q '^Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/rev2_layout/summary.txt \
	  && grep -Eq 'Found difference for PO: ($(EQUIV_REV2_PORTS)) ' $(EQUIV_DIR)/rev2_layout/eqcheck.out \
	  || { tail -5 $(EQUIV_REV2_DIR)/layout.log; \
	       echo "equiv-rev2: FAIL, the edited netlist's refusal did not end on a port of the changed behaviour"; exit 1; }
	@grep -h 'Found difference for PO' $(EQUIV_DIR)/rev2_layout/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //'
	@echo "equiv-rev2: PASS, the edited netlist is equivalent to the patched RTL, and the patched netlist and the edited one are refused by release 1.2's RTL on the changed behaviour"

equiv-eco-synth:
	@$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory equiv-synth RTL_DIR=$(ECO_RTL) EQUIV_DIR=$(EQUIV_REV2_DIR)
