# Simulations behind the project's own checks in scripts/, included by the Makefile after tools.mk

ifndef SIM
include tools/tools.mk
endif

CHECKS_DIR ?= build/checks
CHECKS_SIM := $(SIM_RUN) -nospecify --threads 1 --build-threads 2 -timescale 1ns/1ps

# The kit ships RVT models only. The LVT and SLVT cells behave alike, so the
# same modules are repeated under their names, without the shared primitives.
# Register and latch outputs get 10 ps, so that behind a clock tree of
# zero-delay buffers no flop can take its neighbour's new value on one edge.
KIT_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS ?= models/fakeram_256x64.sv
CELL_MODELS := $(CHECKS_DIR)/cells.v

$(CELL_MODELS): $(KIT_CELL_MODELS)
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' $^ > $(@D)/cells_rvt.v
	cp $(@D)/cells_rvt.v $@.new
	for vt in L SL; do \
	  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $(@D)/cells_rvt.v \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" >> $@.new; \
	done
	mv $@.new $@

# four-state reset, on the RTL or on XRESET_NETLIST
XRESET_NETLIST ?=
XRESET_LOG ?= $(CHECKS_DIR)/xreset.log
XRESET_SOURCES = $(if $(XRESET_NETLIST),$(XRESET_NETLIST),$(RTL_FILES))

xreset-sim: $(CELL_MODELS)
	mkdir -p $(dir $(XRESET_LOG))
	@test -n "$(strip $(XRESET_SOURCES))" || { echo "xreset-sim: no design sources" > $(XRESET_LOG); exit 1; }
	$(CHECKS_SIM) --top xreset_tb $(CELL_MODELS) $(MACRO_MODELS) $(XRESET_SOURCES) tests/xreset_tb.sv > $(XRESET_LOG) 2>&1

# scan shift through every chain of SCAN_NETLIST; SCAN_PLUSARGS lists each chain's length and polarity
SCAN_NETLIST ?=
SCAN_PLUSARGS ?= $(CHECKS_DIR)/scan_shift.args
SCAN_LOG ?= $(CHECKS_DIR)/scan_shift.log

scan-shift-sim: $(CELL_MODELS)
	mkdir -p $(dir $(SCAN_LOG))
	@test -n "$(SCAN_NETLIST)" || { echo "scan-shift-sim: no netlist" > $(SCAN_LOG); exit 1; }
	$(CHECKS_SIM) --top scan_shift_tb -f $(SCAN_PLUSARGS) $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) \
	  tests/scan_shift_tb.sv > $(SCAN_LOG) 2>&1

.PHONY: xreset-sim scan-shift-sim
