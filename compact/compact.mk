# Compact derivative: the E-stepping metal revision's function with less cell area, laid out
# on a smaller die. Its RTL is the E1 patched copy with the units of compact/rtl/ in place of
# the released ones; the bench and the model are the E1 patched copies, unchanged.

COMPACT_DIR ?= build/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_UNITS ?= $(sort $(wildcard compact/rtl/*.sv))
CONFIG_COMPACT := signoff/ccp_compact.toml
COMPACT_RTL = $(shell python3 -c 'import json; print(*json.load(open("compact/design.json"))["files"])')

# The copy is made again only when a unit or an E1 source changes in content.
$(COMPACT_SRC)/sources.stamp: $(E1_SRC)/cases.log FORCE
	@mkdir -p $(COMPACT_SRC)
	@sha256sum $(COMPACT_UNITS) $(E1_SRC)/rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_SRC)/copied: $(COMPACT_SRC)/sources.stamp
	rm -rf $(COMPACT_SRC)/rtl
	cp -r $(E1_SRC)/rtl $(COMPACT_SRC)/
	$(if $(COMPACT_UNITS),cp $(COMPACT_UNITS) $(COMPACT_SRC)/rtl/)
	touch $@

compact-sources: $(COMPACT_SRC)/copied

# function checks of the sign-off command on the derivative's sources; its RTL is new, so its
# coverage and mutants are judged too
compact-bench: compact-sources e1-sources
	$(SIGNOFF) run $(CONFIG_COMPACT) --only design,bench,coverage,mutants --out build/signoff/ccp_compact_bench

# the derivative's synthesized netlist proved equal to its RTL
compact-equiv: compact-sources
	$(MAKE) equiv RTL_FILES="$(COMPACT_RTL)" SYN_DIR=$(COMPACT_DIR)/syn SYN_SDC=eco/func.sdc \
	  CONSTRAINT_FILES="$(D_CONSTRAINTS)" EQUIV_DIR=build/equiv/compact_syn

# the lanes, whose rewrite holds for every input at their ports, proved equal to the released lane
compact-lane-equiv: compact-sources e1-sources
	$(MAKE) unit-equiv UNIT=ccp_lane UNIT_EQUIV_BUDGET=900

# each unit's area in the E1 sources and in the derivative's
area-e1: e1-sources
	$(MAKE) area-by-unit AREA_DIR=build/area/e1 AREA_RTL="$(E1_RTL)" SYN_SDC=eco/func.sdc

area-compact: compact-sources
	$(MAKE) area-by-unit AREA_DIR=build/area/compact AREA_RTL="$(COMPACT_RTL)" SYN_SDC=eco/func.sdc

.PHONY: compact-sources compact-bench compact-equiv compact-lane-equiv area-e1 area-compact
