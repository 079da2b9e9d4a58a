# Layout stages, included by the Makefile after the tool settings

PNR_DIR ?= build/pnr
PNR_NETLIST ?= $(SYN_DIR)/$(TOP).v
PNR_SDC ?= $(SYN_DIR)/$(TOP).sdc
PNR_RTL ?= $(RTL_FILES)
PNR_STAGES := floorplan grid scan place
PNR_COMMON := flow/settings.tcl flow/lib.tcl

export PNR_DIR := $(abspath $(PNR_DIR))
export PNR_NETLIST := $(abspath $(PNR_NETLIST))
export PNR_SDC := $(abspath $(PNR_SDC))
export PNR_RTL := $(abspath $(PNR_RTL))
export PNR_THREADS PNR_SETTINGS

# What each stage reads besides its script and the database of the stage before
PNR_INPUTS_floorplan := $(PNR_NETLIST) $(PNR_SDC) $(wildcard constraints/*.sdc)
PNR_INPUTS_grid := $(wildcard constraints/*.sdc)
PNR_INPUTS_scan := $(PNR_RTL) $(wildcard constraints/*.sdc)
PNR_INPUTS_place := $(wildcard constraints/*.sdc)
PNR_BEFORE_grid := floorplan
PNR_BEFORE_scan := grid
PNR_BEFORE_place := scan

# A stage reruns only when the content of its inputs changes: its stamp holds
# their checksums and is rewritten only when these differ.
define pnr_stage
$(PNR_DIR)/$(1).stamp: $(if $(PNR_BEFORE_$(1)),$(PNR_DIR)/$(PNR_BEFORE_$(1)).odb) FORCE
	@mkdir -p $$(@D)
	@sha256sum flow/$(1).tcl $(PNR_COMMON) $(PNR_INPUTS_$(1)) $$(filter %.odb,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).stamp
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	  $(PNR_RUN) -threads $(PNR_THREADS) -log $(PNR_DIR)/$(1).log flow/$(1).tcl > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(PNR_DIR)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(PNR_DIR)/$(1).time
	@grep -E '^(utilization|grid|scan: chain|vt|worst slack|tns)' $(PNR_DIR)/$(1).log || true

$(1): $(PNR_DIR)/$(1).odb
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

# floorplan and scan targets on the placed design
layout-check: $(PNR_DIR)/place.odb
	python3 scripts/check_layout.py $(PNR_DIR)/place.def --utilization-def $(PNR_DIR)/scan.def \
	  $(if $(PNR_SETTINGS),--override $(PNR_SETTINGS))

# The checker must refuse a macro that is turned the wrong way.
layout-check-test:
	! python3 scripts/check_layout.py tests/cases/layout_macro_flipped.def --checks macros

# picture of the placed block, drawn by OpenROAD from the DEF
layout-image: $(PNR_DIR)/place.png
$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen PNR_IMAGE_DEF=$(PNR_DIR)/place.def PNR_IMAGE=$@ \
	  openroad -no_splash -exit flow/image.tcl > $(PNR_DIR)/image.log 2>&1

.PHONY: $(PNR_STAGES) layout-check layout-check-test layout-image FORCE
FORCE:
