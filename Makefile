# CCP decision unit: build, layout, checks and sign-off
#
#   make test       what CI runs on every landing (about 20 minutes)
#   make signoff    every level from a clean checkout to GDS, both ECOs, the 1.1 GHz speed grade
#                   and the D-stepping included, then the sign-off command
#
# The tools behind synthesis, layout, simulation and equivalence are named in tools/.

# Constraint files whose content the synthesis and layout stages depend on. A speed grade
# adds its own mode files.
CONSTRAINT_FILES ?= $(wildcard constraints/*.sdc)

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include tests/checks.mk
include eco/c/c.mk
include fast/fast.mk
include eco/d/d.mk
include eco/e0/e0.mk
include scripts/ir_estimate.mk

SIGNOFF ?= signoff
# --release at a release: every check, with nothing open
SIGNOFF_FLAGS ?=
CONFIG := signoff/ccp.toml
CONFIG_B := signoff/ccp_b.toml
CONFIG_C := signoff/ccp_c.toml

.DEFAULT_GOAL := test

# reference model
model-test:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/gen_cases.py

# function checks of the sign-off command on the sources alone
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# the placed netlist proved equal to the RTL
place-equiv: place
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/place.v

# constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PNR_DIR)/place.def

test: model-test bench c-model-test c-bench fast-bench d-bench d-gate-assertion synth equiv equiv-fault place layout-check layout-check-test place-equiv early checks-on-faults
	@echo "test: all steps passed"

# hand-off views of every revision and of the speed grade
handoff: finish eco_b eco_c fast-eco d-final
	$(MAKE) views VIEWS_REVISION=$(PNR_DIR)
	$(MAKE) views VIEWS_REVISION=$(PNR_ECO_DIR) VIEWS_SDC=eco/func.sdc VIEWS_SHIFT_SDC=eco/shift.sdc
	$(MAKE) views VIEWS_REVISION=$(ECO_C_DIR) VIEWS_SDC=eco/func.sdc VIEWS_SHIFT_SDC=eco/shift.sdc
	$(MAKE) views VIEWS_REVISION=$(FAST_ECO_DIR) VIEWS_SDC=fast/func.sdc VIEWS_SHIFT_SDC=fast/shift.sdc
	$(MAKE) views VIEWS_REVISION=$(D_FINAL_DIR) VIEWS_SDC=eco/func.sdc VIEWS_SHIFT_SDC=eco/shift.sdc

# the project's own checks on a revision's final layout
own-checks-a: finish $(PNR_DIR)/final.v
	scripts/xreset_sim --netlist $(PNR_DIR)/final.v
	scripts/scan_shift --netlist $(PNR_DIR)/final.v --chains $(PNR_DIR)/scan_chains.txt
	LAYOUT_DEF=$(PNR_DIR)/final.def openroad -no_splash -exit scripts/layout_figures.tcl
	$(MAKE) views VIEWS_REVISION=$(PNR_DIR)
	$(MAKE) clock-figures CLOCK_VIEWS=$(PNR_DIR)/views CLOCK_SDC=constraints/func.sdc

own-checks-b: eco_b $(PNR_ECO_DIR)/final.v
	scripts/check_special_nets.py --start $(PNR_DIR)/final.def --final $(PNR_ECO_DIR)/final.def
	scripts/xreset_sim --netlist $(PNR_ECO_DIR)/final.v
	scripts/scan_shift --netlist $(PNR_ECO_DIR)/final.v --chains $(PNR_ECO_DIR)/scan_chains.txt
	LAYOUT_DEF=$(PNR_ECO_DIR)/final.def LAYOUT_STEPPING=B openroad -no_splash -exit scripts/layout_figures.tcl
	$(MAKE) views VIEWS_REVISION=$(PNR_ECO_DIR) VIEWS_SDC=eco/func.sdc VIEWS_SHIFT_SDC=eco/shift.sdc
	$(MAKE) clock-figures CLOCK_VIEWS=$(PNR_ECO_DIR)/views CLOCK_SDC=eco/func.sdc

# clock insertion delay and skew at the registers and SRAM clock pins of a revision's
# hand-off netlist and parasitics, one corner a session
clock-figures:
	@for corner in slow fast; do \
	  CLOCK_NETLIST=$(CLOCK_VIEWS)/ccp.v CLOCK_SPEF=$(CLOCK_VIEWS)/ccp_$$corner.spef CLOCK_SDC=$(CLOCK_SDC) \
	    CLOCK_CORNER=$$corner openroad -no_splash -exit scripts/clock_figures.tcl \
	    > $(CLOCK_VIEWS)/clock_figures_$$corner.log 2>&1; status=$$?; \
	  echo "clock figures at the $$corner corner:"; grep '^clock_figures' $(CLOCK_VIEWS)/clock_figures_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Static drop of the C-stepping, the speed grade and the D-stepping with each SRAM at its power-analysis
# figure (the Liberty figure on the workload plus the specification's, as sign-off takes it),
# at the Liberty figure alone and at the specification's alone: estimates after sign-off.
ir-estimates:
	for mw in tsv+2.0 tsv 2.0; do \
	  $(MAKE) ir-estimate IR_REVISION_DEF=build/eco_c/final.def IR_SIGNOFF=build/signoff/ccp_c IR_MACRO_MW=$$mw || exit 1; \
	done
	for mw in tsv+2.2 tsv 2.2; do \
	  $(MAKE) ir-estimate IR_REVISION_DEF=$(FAST_ECO_DIR)/final.def IR_SIGNOFF=build/signoff/ccp_fast IR_MACRO_MW=$$mw || exit 1; \
	done
	for mw in tsv+2.0 tsv 2.0; do \
	  $(MAKE) ir-estimate IR_REVISION_DEF=$(D_FINAL_DIR)/final.def IR_SIGNOFF=build/signoff/ccp_d IR_MACRO_MW=$$mw || exit 1; \
	done

# every level from a clean checkout to GDS, both ECOs, the speed grade and the D-stepping
# included, the proofs of the C-stepping's, the speed grade's and the D-stepping's netlists
# against their RTL, then the sign-off command; a failure of one part does not stop the
# others, and the target fails if any failed
signoff: finish eco_b eco_c fast-eco d-final
	status=0; \
	$(MAKE) own-checks-a || status=1; \
	$(MAKE) own-checks-b || status=1; \
	$(MAKE) own-checks-c || status=1; \
	$(MAKE) own-checks-fast || status=1; \
	$(MAKE) own-checks-d || status=1; \
	$(MAKE) c-equiv || status=1; \
	$(MAKE) fast-equiv || status=1; \
	$(MAKE) d-equiv || status=1; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(CONFIG_B) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(CONFIG_C) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(CONFIG_FAST) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(CONFIG_D) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) ir-estimates || status=1; \
	exit $$status

.PHONY: model-test cases bench place-equiv early test handoff own-checks-a own-checks-b clock-figures ir-estimates signoff
