# Equivalence of one transform engine of the compact derivative with the released engine.
# The derivative's unit is synthesized alone, as synth.tcl does for the block, and its netlist
# is proved against a reference of the E1 unit. Included by the Makefile after compact.mk.

UNIT ?= ccp_row_transform
UNIT_EQUIV_DIR ?= build/unit_equiv/$(UNIT)
UNIT_EQUIV_BUDGET ?= 1800
UNIT_SYN_DIR = $(UNIT_EQUIV_DIR)/syn
UNIT_RTL ?= $(COMPACT_RTL)
UNIT_REF_RTL ?= $(E1_RTL)

# a clock-only constraint, 1000 ps on clk
$(UNIT_EQUIV_DIR)/clock.sdc:
	mkdir -p $(@D)
	echo 'create_clock -name clk -period 1000 [get_ports clk]' > $@

# netlist $(1) of the unit, with the stages in $(2), against the reference of $(3), in folder $(4)
define unit_equiv_run
rm -rf $(4)
mkdir -p $(4)/in
$(SYNTH) ref --top $(UNIT) $(addprefix --lib ,$(EQUIV_LIBS)) -o $(4)/in/ref.v $(3) > $(4)/ref.log 2>&1 \
  || (cat $(4)/ref.log; exit 1)
cp $(1) $(4)/in/netlist.v
cp -r $(2) $(4)/in/stages
sed -e "s|@TOP@|$(UNIT)|g" -e "s|@BUDGET@|$(UNIT_EQUIV_BUDGET)|" \
  -e "s|@LIBS@|$(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))|" \
  tools/unit_equiv.yaml > $(4)/job.yaml
endef

# the unit alone from the sources $(1), into folder $(2)
define unit_synth
mkdir -p $(2)
SYN_TOP=$(UNIT) SYN_OUT=$(2) SYN_SDC=$(UNIT_EQUIV_DIR)/clock.sdc SYN_PARAMS="" SYN_FILES="$(1)" \
  $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
grep -E '^(Warning|Error|Note: \[FLOW-04[06])' $(2)/synth.log || true
endef

unit-synth: compact-sources e1-sources $(UNIT_EQUIV_DIR)/clock.sdc
	$(call unit_synth,$(UNIT_RTL),$(UNIT_SYN_DIR))

# Only an EQUIVALENT verdict passes.
unit-equiv: unit-synth
	$(call unit_equiv_run,$(UNIT_SYN_DIR)/$(UNIT).v,$(UNIT_SYN_DIR)/stages,$(UNIT_REF_RTL),$(UNIT_EQUIV_DIR)/released)
	cd "$$(realpath $(UNIT_EQUIV_DIR)/released)" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict' run.log; test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' run.log; }

.PHONY: unit-synth unit-equiv

# The same netlist against the derivative's own RTL, which the synthesis stages follow.
unit-equiv-rtl: unit-synth
	$(call unit_equiv_run,$(UNIT_SYN_DIR)/$(UNIT).v,$(UNIT_SYN_DIR)/stages,$(UNIT_RTL),$(UNIT_EQUIV_DIR)/own)
	cd "$$(realpath $(UNIT_EQUIV_DIR)/own)" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict' run.log; test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' run.log; }

.PHONY: unit-equiv-rtl

# The proof must fail on a copy of the unit with one operand sign of the even split turned.
UNIT_FAULT_ccp_row_transform := s/first + mirror - inner - inner_mirror/first + mirror - inner + inner_mirror/
UNIT_FAULT_ccp_column_transform := s/: top) - sample;/: top) + sample;/
UNIT_FAULT_DIR = $(UNIT_EQUIV_DIR)/fault
# the reference of the faulty netlist: the derivative's RTL, or UNIT_REF_RTL for the released unit
UNIT_FAULT_REF ?= $(UNIT_RTL)
UNIT_FAULT_RTL = $(patsubst build/compact/src/rtl/%,$(UNIT_FAULT_DIR)/rtl/%,$(UNIT_RTL))

unit-equiv-fault: compact-sources $(UNIT_EQUIV_DIR)/clock.sdc
	rm -rf $(UNIT_FAULT_DIR)
	mkdir -p $(UNIT_FAULT_DIR)
	cp -r build/compact/src/rtl $(UNIT_FAULT_DIR)/
	sed -e '$(UNIT_FAULT_$(UNIT))' build/compact/src/rtl/$(UNIT).sv > $(UNIT_FAULT_DIR)/rtl/$(UNIT).sv
	! cmp -s build/compact/src/rtl/$(UNIT).sv $(UNIT_FAULT_DIR)/rtl/$(UNIT).sv || { echo "unit-equiv-fault: the fault was not planted"; exit 1; }
	$(call unit_synth,$(UNIT_FAULT_RTL),$(UNIT_FAULT_DIR)/syn)
	$(call unit_equiv_run,$(UNIT_FAULT_DIR)/syn/$(UNIT).v,$(UNIT_FAULT_DIR)/syn/stages,$(UNIT_FAULT_REF),$(UNIT_FAULT_DIR)/check)
	cd "$$(realpath $(UNIT_FAULT_DIR)/check)" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Found difference|Verdict' run.log; test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' run.log; }

.PHONY: unit-equiv-fault
