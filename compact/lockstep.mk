# Lockstep of the compact derivative against the released RTL on the locked bench's stimulus

include tools/lockstep.mk

LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_BENCH := ccp_tb
LOCKSTEP_TABLE := compact/lockstep/bounds.tsv
LOCKSTEP_UNITS := compact/rtl/ccp_coef_select.sv compact/rtl/ccp_sequencer.sv compact/rtl/ccp_ingest.sv
LOCKSTEP_FAULTS := $(sort $(wildcard tests/cases/lockstep_*/fault.txt))
LOCKSTEP_JOBS ?= 1

# The bench, its cell model and the macro model are shared by both designs.
LOCKSTEP_BENCH_FILES = models/fakeram_256x64.sv $(E1_SRC)/tb/cell_models.sv \
  $(shell python3 -c 'import json; print(*json.load(open("compact/design.json"))["bench"]["files"])')

LOCKSTEP_RUN = python3 compact/lockstep/run.py --sim "$(LOCKSTEP_SIM)" --jobs $(LOCKSTEP_JOBS)

# both designs with their names prefixed
lockstep-sources: compact-sources e1-sources
	@python3 compact/lockstep/prefix.py --prefix derived_ --out $(LOCKSTEP_DIR)/derived $(COMPACT_RTL)
	@python3 compact/lockstep/prefix.py --prefix released_ --out $(LOCKSTEP_DIR)/released $(E1_RTL)
	@python3 compact/lockstep/bounds.py --table $(LOCKSTEP_TABLE) --out $(LOCKSTEP_DIR)/lockstep_bounds.svh \
	  $(LOCKSTEP_UNITS)

# the twelve bench runs through the wrapper
lockstep: SHELL := /bin/bash
lockstep: lockstep-sources
	@set -o pipefail; $(LOCKSTEP_RUN) --out $(LOCKSTEP_DIR)/runs \
	  $$(cat $(LOCKSTEP_DIR)/derived/files.f $(LOCKSTEP_DIR)/released/files.f) \
	  compact/lockstep/ccp_lockstep.sv $(LOCKSTEP_BENCH_FILES) | tee $(LOCKSTEP_DIR)/lockstep.log

# Each planted fault must fail its run with the expected first mismatch, and the bound table must
# refuse a trimmed unit whose assertion it does not list.
lockstep-faults: SHELL := /bin/bash
lockstep-faults: lockstep-sources
	@test -n "$(LOCKSTEP_FAULTS)" || { echo "lockstep-faults: no faults in tests/cases/lockstep_*"; exit 1; }
	@mkdir -p $(LOCKSTEP_DIR)/faults
	@if python3 compact/lockstep/bounds.py --table $(LOCKSTEP_TABLE) --out $(LOCKSTEP_DIR)/faults/bounds.svh \
	    tests/cases/lockstep_unlisted_assertion/ccp_sequencer.sv > $(LOCKSTEP_DIR)/faults/bounds.log 2>&1; then \
	  echo "lockstep-faults: the bound table took a trimmed unit with an unlisted assertion"; exit 1; fi; \
	grep '^bounds: assertion' $(LOCKSTEP_DIR)/faults/bounds.log
	@failed=0; for fault in $(dir $(LOCKSTEP_FAULTS)); do \
	  name=$$(basename $$fault); \
	  run=$$(sed -n 's/^run //p' $$fault/fault.txt); expect=$$(sed -n 's/^expect //p' $$fault/fault.txt); \
	  python3 compact/lockstep/plant.py --prefix derived_ --derived $(LOCKSTEP_DIR)/derived --fault $$fault \
	    --out $(LOCKSTEP_DIR)/faults/$$name/derived > /dev/null || { failed=1; continue; }; \
	  echo "$$name: expects $$expect"; \
	  $(LOCKSTEP_RUN) --only "$$run" --expect "$$expect" --out $(LOCKSTEP_DIR)/faults/$$name \
	    $$(cat $(LOCKSTEP_DIR)/faults/$$name/derived/files.f $(LOCKSTEP_DIR)/released/files.f) \
	    compact/lockstep/ccp_lockstep.sv $(LOCKSTEP_BENCH_FILES) || failed=1; \
	done; exit $$failed

.PHONY: lockstep-sources lockstep lockstep-faults
