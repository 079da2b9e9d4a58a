# E-stepping metal revision: the syntax bins in the rate, made by rewiring spare cells of the base

E1_DIR ?= build/e1
E1_SRC := $(E1_DIR)/src
E1_PATCHES := $(wildcard eco/e1/rtl.patch eco/e1/model.patch eco/e1/tb.patch)
CONFIG_E1 := signoff/ccp_e1.toml

# The copy is the D-stepping's RTL and the C-stepping's bench and model, each with its E1
# patch, made again only when a patch or a patched source changes in content.
$(E1_SRC)/sources.stamp: $(D_SRC)/patched FORCE
	@mkdir -p $(E1_SRC)
	@sha256sum $(E1_PATCHES) $(D_SRC)/rtl/*.sv $(C_SRC)/tb/*.sv $(C_SRC)/model/*.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E1_SRC)/cases.log: $(E1_SRC)/sources.stamp
	rm -rf $(E1_SRC)/rtl $(E1_SRC)/tb $(E1_SRC)/model $(E1_SRC)/tests
	cp -r $(D_SRC)/rtl $(C_SRC)/tb $(C_SRC)/model $(E1_SRC)/
	for patch in $(E1_PATCHES); do patch -s -p1 -d $(E1_SRC) < $$patch || exit 1; done
	python3 $(E1_SRC)/model/gen_cases.py > $@.new && mv $@.new $@

e1-sources: $(E1_SRC)/cases.log

e1-model-test: e1-sources
	python3 -m pytest -q $(E1_SRC)/model/test_model.py

E1_RTL = $(patsubst rtl/%,$(E1_SRC)/rtl/%,$(RTL_FILES))
E1_SYN_DIR := $(E1_DIR)/syn
E1_VARS = RTL_FILES="$(E1_RTL)" SYN_DIR=$(E1_SYN_DIR) SYN_SDC=eco/func.sdc CONSTRAINT_FILES="$(D_CONSTRAINTS)"

# the patched RTL synthesized at 1.0 GHz: the netlist that the metal revision is proved against
e1-synth: e1-sources
	$(MAKE) synth $(E1_VARS)

# function checks of the sign-off command on the patched sources
e1-bench: e1-sources c-sources
	$(SIGNOFF) run $(CONFIG_E1) --only design,bench --out build/signoff/ccp_e1_bench

.PHONY: e1-sources e1-model-test e1-synth e1-bench

# the patch logic mapped onto the masters of the spare gates
E1_PATCH_DIR := $(E1_DIR)/patch
E1_SPARE_GATES := INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L \
  AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L

$(E1_PATCH_DIR)/patch_cells.tsv: eco/e1/patch.v tools/patch_synth.tcl scripts/patch_table.py
	mkdir -p $(@D)
	PATCH_CELLS="$(E1_SPARE_GATES)" PATCH_TOP=ccp_e1_patch PATCH_FILE=eco/e1/patch.v PATCH_OUT=$(E1_PATCH_DIR)/patch_mapped.v \
	  $(PATCH_SYNTH) > $(E1_PATCH_DIR)/synth.log 2>&1 || (tail -20 $(E1_PATCH_DIR)/synth.log; exit 1)
	python3 scripts/patch_table.py $(E1_PATCH_DIR)/patch_mapped.v --masters $(E1_SPARE_GATES) --out $@

e1-patch: $(E1_PATCH_DIR)/patch_cells.tsv

# connections of the metal revision on the base's routed database
E1_ECO_DIR := $(E1_DIR)/eco
# Loads of the revision's nets whose slew the placement estimate puts above E1_ECO_SLEW_PS take
# a spare buffer, and those of the nets on the lanes' Rice loop (the rate-start muxes' inputs)
# above E1_ECO_LOOP_SLEW_PS. With no buffer on the loop, three such nets that the estimate put at
# 113 to 117 ps read 0.104 to 0.131 ns at sign-off against the limit of 0.1 ns (run r30).
E1_ECO_SLEW_PS ?= 60
E1_ECO_LOOP_SLEW_PS ?= 90
E1_ECO_VARS = PNR_DIR=$(abspath $(E1_ECO_DIR)) PNR_SETTINGS=$(abspath eco/e0/settings.tcl) \
  PNR_SDC=$(abspath $(D_DIR)/syn/ccp.sdc) ECO_SLEW_PS=$(E1_ECO_SLEW_PS) ECO_LOOP_SLEW_PS=$(E1_ECO_LOOP_SLEW_PS) \
  ECO_BASE_DB=$(abspath $(E0_PNR_DIR)/final.odb) ECO_PINS=$(abspath $(E1_PINS)) \
  ECO_CELLS=$(abspath $(E1_PATCH_DIR)/patch_cells.tsv)

# Each tapped signal is the same in the synthesized netlist and in the base's layout, and each
# tap that the table leaves to the layout is resolved there.
E1_TAP_CHECK = python3 scripts/tap_check.py --synth $(D_DIR)/syn/$(TOP).v --layout $(E0_PNR_DIR)/final.v
E1_PINS := $(E1_ECO_DIR)/pins.tsv

$(E1_PINS): eco/e1/patch_pins.tsv scripts/tap_check.py $(E0_PNR_DIR)/final.v $(D_DIR)/syn/$(TOP).v
	@mkdir -p $(@D)
	$(E1_TAP_CHECK) --pins eco/e1/patch_pins.tsv --resolved $@.new && mv $@.new $@

$(E1_ECO_DIR)/patched.stamp: $(E0_PNR_DIR)/final.odb $(E1_PATCH_DIR)/patch_cells.tsv $(E1_PINS) FORCE
	@mkdir -p $(@D)
	@{ echo "ECO_SLEW_PS=$(E1_ECO_SLEW_PS) ECO_LOOP_SLEW_PS=$(E1_ECO_LOOP_SLEW_PS)"; \
	  sha256sum flow/eco_e1.tcl $(PNR_COMMON) $(E0_SETTINGS) $(E1_PINS) $(E1_PATCH_DIR)/patch_cells.tsv $<; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E1_ECO_DIR)/patched.def: $(E1_ECO_DIR)/patched.stamp
	@echo "layout: eco_e1 connections"
	@$(E1_ECO_VARS) $(PNR_RUN) -threads $(PNR_THREADS) -log $(E1_ECO_DIR)/eco_e1.log flow/eco_e1.tcl > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(E1_ECO_DIR)/eco_e1.log; exit 1; }
	@grep -E '^eco' $(E1_ECO_DIR)/eco_e1.log

e1-connect: $(E1_ECO_DIR)/patched.def

# The tap check must fail on the resolved table with the two polarities of one lane's
# first-beat flag swapped in the layout, on the table with a moved pin that carries no
# input signal (a gate's output named in its place), and on the table whose two rewire_copy rows
# name other pins of their gates.
e1-tap-check-faults: $(E1_PINS)
	@mkdir -p build/checks/e1_taps
	@python3 tests/cases/tap_swapped/make_case.py $(E1_PINS) build/checks/e1_taps/swapped.tsv
	@$(E1_TAP_CHECK) --pins build/checks/e1_taps/swapped.tsv > build/checks/e1_taps/swapped.out; status=$$?; \
	  cat build/checks/e1_taps/swapped.out; test $$status -ne 0 && grep -q "FAIL, 2 of" build/checks/e1_taps/swapped.out
	@python3 tests/cases/tap_swapped/make_case.py $(E1_PINS) build/checks/e1_taps/output_pin.tsv --moved-output
	@$(E1_TAP_CHECK) --pins build/checks/e1_taps/output_pin.tsv > build/checks/e1_taps/output_pin.out; status=$$?; \
	  cat build/checks/e1_taps/output_pin.out; test $$status -ne 0 && grep -q "FAIL, 1 of" build/checks/e1_taps/output_pin.out
	@python3 tests/cases/tap_swapped/make_case.py $(E1_PINS) build/checks/e1_taps/copy_pin.tsv --copy-other-pin
	@$(E1_TAP_CHECK) --pins build/checks/e1_taps/copy_pin.tsv > build/checks/e1_taps/copy_pin.out; status=$$?; \
	  cat build/checks/e1_taps/copy_pin.out; test $$status -ne 0 && grep -q "FAIL, 2 of" build/checks/e1_taps/copy_pin.out

.PHONY: e1-patch e1-connect e1-tap-check-faults

# The revision's netlist: the D-stepping's synthesized netlist with the patch applied at the
# netlist level, each new register a flip-flop of its own. It is the reference of the final
# netlist's comparison, and it is proved equal to the patched RTL with the synthesis stages of
# both the D-stepping and the patched RTL as hints. A full synthesis of the patched RTL differs
# from the base in every cone, as in the C-stepping.
E1_NETLIST := $(E1_DIR)/netlist/$(TOP).v

$(E1_NETLIST): $(E1_PATCH_DIR)/patch_cells.tsv eco/e1/patch_pins.tsv scripts/patch_netlist.py $(D_DIR)/syn/$(TOP).v
	mkdir -p $(@D)
	python3 scripts/patch_netlist.py --netlist $(D_DIR)/syn/$(TOP).v --pins eco/e1/patch_pins.tsv \
	  --cells $(E1_PATCH_DIR)/patch_cells.tsv --flop DFFHQNx1_ASAP7_75t_L --clock clk --out $@

e1-netlist: $(E1_NETLIST)

e1-equiv: $(E1_NETLIST) e1-synth
	$(MAKE) equiv $(E1_VARS) EQUIV_NETLIST=$(E1_NETLIST) EQUIV_STAGES=$(D_DIR)/syn/stages \
	  EQUIV_EXTRA_STAGES=$(E1_SYN_DIR)/stages EQUIV_BUDGET=1200 EQUIV_DIR=build/equiv/e1_netlist

.PHONY: e1-netlist e1-equiv

# Routing of the revision: every net keeps its wiring, a net that loses a pin loses its stub, a
# net that gains one gets a branch, new nets are routed whole, all on M1 to M4. The tie nets of
# the clusters in use are routed again whole, because their wires cover the spare pins. So is
# lane 0's first-beat flag (_001569_), whose cut stub to a tied pin ended within the end-of-line
# spacing of a neighbour on M2.
E1_ROUTE = python3 scripts/eco_route.py route --base $(E0_PNR_DIR)/final.def --patched $(E1_ECO_DIR)/patched.def \
  --out $(E1_ECO_DIR)/routed.def --work $(E1_ECO_DIR)/route --router "$(PNR_RUN)" --threads 4 \
  --reroute 'spare_*_low' --reroute 'spare_*_high' --reroute '_001569_'

$(E1_ECO_DIR)/routed.def: $(E1_ECO_DIR)/patched.def scripts/eco_route.py flow/eco_route.tcl
	rm -rf $(E1_ECO_DIR)/route
	mkdir -p $(E1_ECO_DIR)/route
	$(E1_ROUTE) > $(E1_ECO_DIR)/route.log 2>&1 || { tail -20 $(E1_ECO_DIR)/route.log; exit 1; }
	grep -E '^eco_route: (routed|held|reroute|stub|only)' $(E1_ECO_DIR)/route.log || true

# the routed revision read back, checked, and written with its GDS
$(E1_ECO_DIR)/final.odb: $(E1_ECO_DIR)/routed.def flow/eco_e1_finish.tcl
	@echo "layout: eco_e1 finish"
	@PNR_DIR=$(abspath $(E1_ECO_DIR)) PNR_SETTINGS=$(abspath eco/e0/settings.tcl) PNR_SDC=$(abspath $(D_DIR)/syn/ccp.sdc) \
	  ECO_ROUTED_DEF=$(abspath $(E1_ECO_DIR)/routed.def) \
	  $(PNR_RUN) -threads $(PNR_THREADS) -log $(E1_ECO_DIR)/finish.log flow/eco_e1_finish.tcl > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(E1_ECO_DIR)/finish.log; exit 1; }
	@grep -E '^(drc|vt|hold cells)' $(E1_ECO_DIR)/finish.log

e1-final: $(E1_ECO_DIR)/final.odb

# layers of the base and the revision compared: only M1 to M4 and V1 to V3 may differ
e1-layers: e1-final
	python3 scripts/eco_route.py compare $(E0_PNR_DIR)/final.def $(E1_ECO_DIR)/final.def \
	  --allow M1 M2 M3 M4 V1 V2 V3 | tee $(E1_ECO_DIR)/layers.txt

# setup and hold of the changed paths, on the base and on the revision
e1-paths: e1-final
	for side in base revision; do \
	  if [ $$side = base ]; then def=$(abspath $(E0_PNR_DIR)/final.def); else def=$(abspath $(E1_ECO_DIR)/final.def); fi; \
	  mkdir -p $(E1_DIR)/paths_$$side; \
	  PNR_DIR=$(abspath $(E1_DIR))/paths_$$side PNR_SETTINGS=$(abspath eco/e0/settings.tcl) \
	    PNR_SDC=$(abspath $(D_DIR)/syn/ccp.sdc) PNR_SHIFT_SDC=$(abspath eco/shift.sdc) ECO_PATHS_DEF=$$def \
	    ECO_SPARE_TABLE=$(abspath $(E1_ECO_DIR)/spare_use.tsv) ECO_PATHS_REPORT=$(abspath $(E1_DIR))/paths_$$side/paths.tsv \
	    $(PNR_RUN) -threads 4 -log $(E1_DIR)/paths_$$side/paths.log flow/eco_e1_paths.tcl > /dev/null \
	    || { grep -E '^(Error|\[ERROR)' $(E1_DIR)/paths_$$side/paths.log; exit 1; }; \
	  echo "$$side:"; column -t $(E1_DIR)/paths_$$side/paths.tsv; \
	done

# the project's own checks on the revision's final layout
own-checks-e1: e1-final $(E1_ECO_DIR)/final.v
	$(MAKE) e1-tap-check-faults
	$(MAKE) e1-layers
	python3 scripts/check_layout.py $(E1_ECO_DIR)/final.def --override eco/e0/settings.tcl --checks chains,spares
	scripts/xreset_sim --netlist $(E1_ECO_DIR)/final.v
	scripts/scan_shift --netlist $(E1_ECO_DIR)/final.v --chains $(E1_ECO_DIR)/scan_chains.txt
	LAYOUT_DEF=$(E1_ECO_DIR)/final.def LAYOUT_STEPPING=E1 openroad -no_splash -exit scripts/layout_figures.tcl
	$(MAKE) e1-paths
	$(MAKE) views VIEWS_REVISION=$(E1_ECO_DIR) VIEWS_SDC=eco/func.sdc VIEWS_SHIFT_SDC=eco/shift.sdc
	$(MAKE) lef-check LEF_CHECK_VIEWS=$(E1_ECO_DIR)/views LEF_CHECK_DEF=$(E1_ECO_DIR)/final.def PNR_SETTINGS=eco/e0/settings.tcl
	$(MAKE) reset-paths RESET_NETLIST=$(E1_ECO_DIR)/final.v RESET_SDC=eco/func.sdc RESET_PATHS_LOG=$(E1_ECO_DIR)/reset_paths.log
	$(MAKE) clock-figures CLOCK_VIEWS=$(E1_ECO_DIR)/views CLOCK_SDC=eco/func.sdc CLOCK_SRAM_GATES=1

.PHONY: e1-final e1-layers e1-paths own-checks-e1

# small picture of the metal revision's routed block for the README
doc/images/ccp_e1_routed.png: $(E1_ECO_DIR)/final.odb flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PNR_IMAGE_DEF=$(E1_ECO_DIR)/final.def PNR_IMAGE=$@ PNR_IMAGE_RESOLUTION=0.35 \
	  openroad -no_splash -exit flow/image.tcl > $(E1_ECO_DIR)/doc_image.log 2>&1
