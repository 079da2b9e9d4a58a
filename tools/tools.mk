# Synthesis, layout, simulation and equivalence tools, included by the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

TOP := ccp
LANES ?= 3

# RTL in compile order, from design.json or else from rtl/files.f
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
else
RTL_FILES ?= $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f)
endif

# synthesis
SYN_DIR ?= build/syn
SYN_SDC ?= constraints/func.sdc

synth: $(SYN_DIR)/$(TOP).v $(SYN_DIR)/$(TOP).sdc

# Synthesis reruns only when the content of its inputs changes.
$(SYN_DIR)/synth.stamp: FORCE
	@mkdir -p $(SYN_DIR)
	@{ echo "LANES=$(LANES)"; sha256sum $(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYN_DIR)/$(TOP).v: $(SYN_DIR)/synth.stamp
	mkdir -p $(SYN_DIR)
	SYN_TOP=$(TOP) SYN_OUT=$(SYN_DIR) SYN_SDC=$(SYN_SDC) SYN_PARAMS="LANES=$(LANES)" SYN_FILES="$(RTL_FILES)" \
	  $(SYNTH) tools/synth.tcl > $(SYN_DIR)/synth.log 2>&1 || (tail -20 $(SYN_DIR)/synth.log; exit 1)
	grep -E '^(Warning|Error|Note: \[FLOW-04)' $(SYN_DIR)/synth.log || true

# The layout reads the mode files from the checkout, wherever it runs.
$(SYN_DIR)/$(TOP).sdc: $(SYN_SDC)
	mkdir -p $(SYN_DIR)
	echo "source $(abspath $(SYN_SDC))" > $@

# layout
PNR_THREADS ?= 8
PNR_RUN := $(PNR) -no_splash -exit
export PNR_HOOKS := $(abspath tools/layout_hooks.tcl)

# simulation
SIM_RUN := $(SIM) sim
SIM_VERILATE := $(SIM) verilate

# Equivalence of a netlist with the RTL. The checker refuses paths through links and inputs
# in its own folder, so it runs in the resolved build folder with its inputs one level down.
# Scan is held off and the scan outputs, which only the layout drives, are left out.
EQUIV_NETLIST ?= $(SYN_DIR)/$(TOP).v
EQUIV_DIR ?= build/equiv/$(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_STAGES ?= $(SYN_DIR)/stages
# wall-clock budget of one proof, in seconds
EQUIV_BUDGET ?= 600
# A second synthesis's stages as further hints, for a netlist that mixes two syntheses. The checker
# takes each middle netlist's name once over all hints, so the second set's names get a prefix.
EQUIV_EXTRA_STAGES ?=
EQUIV_HINTS = 'in/stages'$(if $(EQUIV_EXTRA_STAGES),$(comma) 'in/stages_extra')
comma := ,
EQUIV_LIBS := $(foreach vt,L SL R,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# reference, netlist copy, synthesis stages and job for netlist $(1) in folder $(2)
define equiv_inputs
rm -rf $(2)
mkdir -p $(2)/in
$(SYNTH) ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 || (cat $(2)/ref.log; exit 1)
perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput\s*\[15:0\]\s*scan_out\s*;/wire [15:0] scan_out;/' \
  $(1) > $(2)/in/netlist.v
cp -r $(EQUIV_STAGES) $(2)/in/stages
$(if $(EQUIV_EXTRA_STAGES),cp -r $(EQUIV_EXTRA_STAGES) $(2)/in/stages_extra)
$(if $(EQUIV_EXTRA_STAGES),perl -pi -e 's/^middle (\S+)/middle extra_$$1/; s/(?<= )(\S+)/extra_$$1/g if /^guide /' $(2)/in/stages_extra/hints.lec)
sed -e "s|@TOP@|$(TOP)|g" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@HINTS@|$(EQUIV_HINTS)|" -e "s|@LIBS@|$(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))|" \
  tools/eqcheck.yaml > $(2)/job.yaml
endef

equiv: $(EQUIV_NETLIST) $(SYN_DIR)/$(TOP).v
	$(call equiv_inputs,$(EQUIV_NETLIST),$(EQUIV_DIR))
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml

# The layout's netlist at any stage, written from its database for the check.
%.v: %.odb
	echo "write_verilog $(abspath $@)" | $(PNR) -no_splash -exit -threads 1 -db $< /dev/stdin > $*_netlist.log 2>&1 \
	  || (cat $*_netlist.log; exit 1)

# The check must find one gate of the synthesized netlist changed from AND to OR.
EQUIV_FAULT_DIR ?= build/equiv/changed_gate

equiv-fault: $(SYN_DIR)/$(TOP).v
	mkdir -p $(EQUIV_FAULT_DIR)
	python3 tests/cases/equiv_changed_gate/make_case.py $< $(EQUIV_FAULT_DIR).v
	$(call equiv_inputs,$(EQUIV_FAULT_DIR).v,$(EQUIV_FAULT_DIR))
	cd "$$(realpath $(EQUIV_FAULT_DIR))" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Found difference|Verdict' run.log; test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' run.log; }

.PHONY: synth equiv equiv-fault

# A metal revision's patch logic mapped onto the spare gates' masters (PATCH_CELLS).
PATCH_SYNTH = $(SYNTH) tools/patch_synth.tcl

# Each unit's cells, registers and area, from a synthesis of AREA_RTL that keeps the hierarchy.
AREA_DIR ?= build/area/e1
AREA_RTL ?= $(RTL_FILES)

area-by-unit:
	mkdir -p $(AREA_DIR)
	SYN_TOP=$(TOP) SYN_OUT=$(AREA_DIR) SYN_SDC=$(SYN_SDC) SYN_PARAMS="LANES=$(LANES)" SYN_FILES="$(AREA_RTL)" \
	  $(SYNTH) tools/area_by_unit.tcl > $(AREA_DIR)/synth.log 2>&1 || (tail -20 $(AREA_DIR)/synth.log; exit 1)
	python3 scripts/area_table.py $(AREA_DIR)/units.rpt > $(AREA_DIR)/units.tsv
	column -t -s "$$(printf "\t")" $(AREA_DIR)/units.tsv

.PHONY: area-by-unit
