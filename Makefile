# CCP decision unit: build, layout, checks and sign-off
#
#   make test       what CI runs on every landing (about 20 minutes)
#   make signoff    every level from a clean checkout to GDS, ECO included, then the sign-off command
#
# The tools behind synthesis, layout, simulation and equivalence are named in tools/.

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include tests/checks.mk

SIGNOFF ?= signoff
CONFIG := signoff/ccp.toml
CONFIG_B := signoff/ccp_b.toml

.DEFAULT_GOAL := test

# reference model
model-test:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/gen_cases.py

# function checks of the sign-off command on the sources alone
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# the placed netlist proved equal to the RTL
place-equiv: place
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/place.v

# constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PNR_DIR)/place.def

test: model-test bench synth equiv equiv-fault place layout-check layout-check-test place-equiv early checks-on-faults
	@echo "test: all steps passed"

# full sign-off of both revisions
signoff: finish $(PNR_DIR)/final.v
	scripts/xreset_sim --netlist $(SYN_DIR)/$(TOP).v
	scripts/scan_shift --netlist $(PNR_DIR)/final.v --chains $(PNR_DIR)/scan_chains.txt
	LAYOUT_DEF=$(PNR_DIR)/final.def openroad -no_splash -exit scripts/layout_figures.tcl
	$(SIGNOFF) run $(CONFIG)

.PHONY: model-test cases bench place-equiv early test signoff
