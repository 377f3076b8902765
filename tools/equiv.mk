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

# Revision of the reference, the RTL's default unless given, such as
# EQUIV_REVISION=8'h02 for a netlist whose bit nets were moved in metal
EQUIV_REVISION       ?= $(shell sed -n "s/^ *parameter bit \[7:0\] REVISION *= *\([0-9]*'h[0-9A-Fa-f]*\).*/\1/p" rtl/efov.sv)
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
	@test -n "$(EQUIV_REVISION)" || { echo "no REVISION default in rtl/efov.sv and no EQUIV_REVISION"; exit 1; }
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

EQUIV_SYNTH_NETLIST  ?= $(BUILD)/synth/efov.v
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
	tools/equiv/run.sh $(EQUIV_FINAL) tools/equiv/final.job "$(EQUIV_LIBS)" \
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
# Metal-only revision change against the RTL
# ----------------------------------------------------------------------------

# The edited netlist of make eco-metal must prove at REVISION_TO and fail
# at REVISION_FROM. Only a difference on a read data bit counts as that
# failure, because an undecided proof or a crash says nothing about the
# bits. The stages follow EQUIV_REVISION in both proofs, since stages of
# another revision left the read data bits undecided.
EQUIV_ECO_DEF        ?= $(ECO_METAL)/efov.def

# A DEF that make can build, such as build/flow/final/efov.def, is brought
# up to date before the proof. Give its full path to take it as it stands.
EQUIV_ECO_TO          = $(shell printf "8'h%02x" $(REVISION_TO))
EQUIV_ECO_FROM        = $(shell printf "8'h%02x" $(REVISION_FROM))

# The refusal gets a longer budget, because on the spares-1 layout it found
# the bits after 239 s in one run and was still open at 300 s in the next.
EQUIV_ECO_FROM_WALL_S ?= 900

.PHONY: equiv-eco-metal
equiv-eco-metal:
	@test -f $(EQUIV_ECO_DEF) || { echo "equiv-eco-metal: no $(EQUIV_ECO_DEF), run make eco-metal first"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/eco_metal
	$(MAKE) --no-print-directory equiv-final EQUIV_FINAL_DEF=$(EQUIV_ECO_DEF) "EQUIV_REVISION=$(EQUIV_ECO_TO)" \
	  | tee $(EQUIV_DIR)/eco_metal/to.log
	cp $(EQUIV_FINAL)/eqcheck.out $(EQUIV_DIR)/eco_metal/to_eqcheck.out
	@if $(MAKE) --no-print-directory equiv-final EQUIV_FINAL_DEF=$(EQUIV_ECO_DEF) "EQUIV_REVISION=$(EQUIV_ECO_FROM)" \
	  EQUIV_WALL_S=$(EQUIV_ECO_FROM_WALL_S) > $(EQUIV_DIR)/eco_metal/from.log 2>&1; then \
	  echo "equiv-eco-metal: FAIL, the edited netlist also proved at $(EQUIV_ECO_FROM)"; exit 1; fi
	@cp $(EQUIV_FINAL)/eqcheck.out $(EQUIV_DIR)/eco_metal/from_eqcheck.out
	@grep -q '^Verdict: NOT-EQUIVALENT' $(EQUIV_FINAL)/summary.txt \
	  && grep -q 'Found difference for PO: reg_rdata\[[0-7]\]' $(EQUIV_FINAL)/eqcheck.out \
	  || { tail -5 $(EQUIV_DIR)/eco_metal/from.log; \
	       echo "equiv-eco-metal: FAIL, the proof at $(EQUIV_ECO_FROM) did not end on a read data bit"; exit 1; }
	@grep -h 'Found difference for PO' $(EQUIV_FINAL)/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //'
	@echo "equiv-eco-metal: PASS, equivalent at $(EQUIV_ECO_TO) and refused at $(EQUIV_ECO_FROM)"
