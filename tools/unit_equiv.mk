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

# reference of the sources $(1) in file $(2), with options $(3)
unit_ref = $(SYNTH) ref --top $(UNIT) $(3) $(addprefix --lib ,$(EQUIV_LIBS)) -o $(2) $(1) > $(dir $(2))../$(notdir $(2)).log 2>&1 \
  || (cat $(dir $(2))../$(notdir $(2)).log; exit 1)

# netlist $(1) of the unit, with the stages in $(2), against the reference of $(3), in folder $(4);
# with $(5) set, the derivative's RTL is a middle netlist of the chain, related to the reference,
# and with $(6) set, the stages of a synthesis of the reference are further hints, their middle
# netlists renamed, since the checker takes each name once over all hints.
# The reference keeps the RTL names of its nets, so that the relation can find its registers.
define unit_equiv_run
rm -rf $(4)
mkdir -p $(4)/in
$(call unit_ref,$(3),$(4)/in/ref.v,--names flat)
cp $(1) $(4)/in/netlist.v
cp -r $(2) $(4)/in/stages
$(if $(6),cp -r $(6) $(4)/in/stages_released)
$(if $(6),perl -pi -e 's/^middle (\S+)/middle released_$$1/; s/(?<= )(\S+)/released_$$1/g if /^guide /' $(4)/in/stages_released/hints.lec)
$(if $(5),mkdir -p $(4)/in/chain
$(call unit_ref,$(UNIT_RTL),$(4)/in/chain/derived.v)
python3 $(UNIT_HINTS_$(UNIT)) $(4)/in/ref.v derived $$(awk '$$1 == "guide" { $$1 = ""; print }' $(2)/hints.lec) \
  > $(4)/in/chain/hints.lec)
sed -e "s|@TOP@|$(UNIT)|g" -e "s|@BUDGET@|$(UNIT_EQUIV_BUDGET)|" \
  -e "s|@HINTS@|'in/stages'$(if $(6),$(comma) 'in/stages_released')$(if $(5),$(comma) 'in/chain')|" \
  -e "s|@LIBS@|$(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))|" \
  tools/unit_equiv.yaml > $(4)/job.yaml
endef

# Relation of each rewritten engine with the released one, for the chain's first link. A unit
# without one is proved with the stages of both syntheses, its own and the released unit's.
UNIT_HINTS_ccp_row_transform := tools/unit_equiv_hints.py
UNIT_REF_SYN_DIR = $(UNIT_EQUIV_DIR)/released_syn
UNIT_REF_STAGES = $(if $(UNIT_HINTS_$(UNIT)),,$(UNIT_REF_SYN_DIR)/stages)

# the unit alone from the sources $(1), into folder $(2)
define unit_synth
mkdir -p $(2)
SYN_TOP=$(UNIT) SYN_OUT=$(2) SYN_SDC=$(UNIT_EQUIV_DIR)/clock.sdc SYN_PARAMS="" SYN_FILES="$(1)" \
  $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
grep -E '^(Warning|Error|Note: \[FLOW-04[06])' $(2)/synth.log || true
endef

unit-synth: compact-sources e1-sources $(UNIT_EQUIV_DIR)/clock.sdc
	$(call unit_synth,$(UNIT_RTL),$(UNIT_SYN_DIR))
	$(if $(UNIT_REF_STAGES),$(call unit_synth,$(UNIT_REF_RTL),$(UNIT_REF_SYN_DIR)))

# Only an EQUIVALENT verdict passes.
unit-equiv: unit-synth
	$(call unit_equiv_run,$(UNIT_SYN_DIR)/$(UNIT).v,$(UNIT_SYN_DIR)/stages,$(UNIT_REF_RTL),$(UNIT_EQUIV_DIR)/released,$(UNIT_HINTS_$(UNIT)),$(UNIT_REF_STAGES))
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
# the reference of the faulty netlist: the derivative's RTL, or UNIT_REF_RTL for the released unit,
# with UNIT_FAULT_HINTS set to the unit's relation to run the same chain as the proof
UNIT_FAULT_REF ?= $(UNIT_RTL)
UNIT_FAULT_HINTS ?=
UNIT_FAULT_RTL = $(patsubst build/compact/src/rtl/%,$(UNIT_FAULT_DIR)/rtl/%,$(UNIT_RTL))

unit-equiv-fault: compact-sources $(UNIT_EQUIV_DIR)/clock.sdc
	rm -rf $(UNIT_FAULT_DIR)
	mkdir -p $(UNIT_FAULT_DIR)
	cp -r build/compact/src/rtl $(UNIT_FAULT_DIR)/
	sed -e '$(UNIT_FAULT_$(UNIT))' build/compact/src/rtl/$(UNIT).sv > $(UNIT_FAULT_DIR)/rtl/$(UNIT).sv
	! cmp -s build/compact/src/rtl/$(UNIT).sv $(UNIT_FAULT_DIR)/rtl/$(UNIT).sv || { echo "unit-equiv-fault: the fault was not planted"; exit 1; }
	$(call unit_synth,$(UNIT_FAULT_RTL),$(UNIT_FAULT_DIR)/syn)
	$(call unit_equiv_run,$(UNIT_FAULT_DIR)/syn/$(UNIT).v,$(UNIT_FAULT_DIR)/syn/stages,$(UNIT_FAULT_REF),$(UNIT_FAULT_DIR)/check,$(UNIT_FAULT_HINTS))
	cd "$$(realpath $(UNIT_FAULT_DIR)/check)" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Found difference|Verdict' run.log; test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' run.log; }

.PHONY: unit-equiv-fault

# Both rewritten engines against the released ones, and each with its fault, one proof at a time.
# Every step runs, and the target fails at the end unless each proof is EQUIVALENT and each
# fault NOT-EQUIVALENT. The budgets keep the whole under half an hour at 8 threads.
COMPACT_UNIT_BUDGET_ccp_row_transform ?= 900
COMPACT_UNIT_BUDGET_ccp_column_transform ?= 480
COMPACT_FAULT_BUDGET ?= 300
COMPACT_UNIT_EQUIV_LOG := build/unit_equiv/compact_unit_equiv.txt

# proof and fault of unit $(1), each line of the record naming the step, its verdict and its time
define compact_unit_steps
start=$$(date +%s); if $(MAKE) --no-print-directory unit-equiv UNIT=$(1) \
	  UNIT_EQUIV_BUDGET=$(COMPACT_UNIT_BUDGET_$(1)); then verdict=pass; else verdict=FAIL; fi; \
	  echo "$(1) against the released unit: $$verdict, $$(( $$(date +%s) - start )) s" >> $(COMPACT_UNIT_EQUIV_LOG)
start=$$(date +%s); if $(MAKE) --no-print-directory unit-equiv-fault UNIT=$(1) \
	  UNIT_EQUIV_BUDGET=$(COMPACT_FAULT_BUDGET) UNIT_FAULT_REF="$(UNIT_REF_RTL)" UNIT_FAULT_HINTS=$(UNIT_HINTS_$(1)); \
	  then verdict=pass; else verdict=FAIL; fi; \
	  echo "$(1) with a planted fault against the released unit: $$verdict, $$(( $$(date +%s) - start )) s" >> $(COMPACT_UNIT_EQUIV_LOG)
endef

compact-unit-equiv: compact-sources e1-sources
	mkdir -p $(dir $(COMPACT_UNIT_EQUIV_LOG))
	: > $(COMPACT_UNIT_EQUIV_LOG)
	$(call compact_unit_steps,ccp_row_transform)
	$(call compact_unit_steps,ccp_column_transform)
	cat $(COMPACT_UNIT_EQUIV_LOG)
	! grep -q FAIL $(COMPACT_UNIT_EQUIV_LOG)

.PHONY: compact-unit-equiv
