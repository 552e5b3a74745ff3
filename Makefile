include flow/config.mk
-include model/model.mk

SHELL := /bin/bash
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: synth floorplan place reports picture check-floorplan check-floorplan-fault early bench ci FORCE

BUILD := build/$(DESIGN)
export FLOW_HOME ?= /opt/orfs/flow
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS)
CONSTRAINTS := $(wildcard constraints/*.sdc)
OPENROAD_COMMON := flow/checks.tcl flow/libraries.tcl

# Stage inputs
# A stage runs again only when the hash of its inputs changes: scripts, sources, constraints, the
# upstream checkpoint and the values of its settings.
synth_inputs := flow/synth.tcl $(RTL_FILES)
synth_settings := DESIGN MACROS SYNTH_FLOP_VT SYNTH_LOGIC_VT SYNTH_DELAY_PS SYNTH_DRIVER SYNTH_LOAD_FF \
  SYNTH_TIEHI SYNTH_TIELO SYNTH_BUFFER DONT_USE_CELLS
floorplan_inputs := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl $(OPENROAD_COMMON) \
  $(CONSTRAINTS) $(BUILD)/synth/$(DESIGN).v
floorplan_settings := MACROS CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_UM WEST_EDGE_UM MACRO_HALO_UM \
  BANK_CHANNEL_UM TAG_CHANNEL_UM TAP_DISTANCE_UM TAP_CELL PINS_NORTH PINS_SOUTH PINS_WEST \
  PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SCAN_FLOP FLOW_SDC
grid_inputs := flow/grid.tcl flow/checks.tcl $(BUILD)/floorplan/$(DESIGN).odb
grid_settings := MACROS MACRO_HALO_UM
globalplace_inputs := flow/globalplace.tcl flow/parasitics.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) \
  $(BUILD)/grid/$(DESIGN).odb
globalplace_settings := FLOW_SDC DONT_USE_CELLS PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS
place_inputs := flow/place.tcl flow/parasitics.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) \
  $(BUILD)/globalplace/$(DESIGN).odb
place_settings := FLOW_SDC DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN_PS
reports_inputs := flow/report.tcl flow/parasitics.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) \
  $(BUILD)/place/$(DESIGN).odb
reports_settings := SIGNAL_LAYERS CLOCK_LAYERS

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_inputs); printf '%s\n' $(foreach v,$($*_settings),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/grid/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/globalplace/inputs.sha: $(BUILD)/grid/$(DESIGN).odb
$(BUILD)/place/inputs.sha: $(BUILD)/globalplace/$(DESIGN).odb
$(BUILD)/reports/inputs.sha: $(BUILD)/place/$(DESIGN).odb

# Stages
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	STAGE_DIR=$(@D) yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -m1 " cells$$" $(@D)/stat.rpt

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	STAGE_DIR=$(@D) SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN).v \
	  $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD)/grid/$(DESIGN).odb: $(BUILD)/grid/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/floorplan/$(DESIGN).odb \
	  $(OPENROAD) -log $(@D)/grid.log flow/grid.tcl > /dev/null || { tail -20 $(@D)/grid.log; exit 1; }

$(BUILD)/globalplace/$(DESIGN).odb: $(BUILD)/globalplace/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/grid/$(DESIGN).odb \
	  $(OPENROAD) -log $(@D)/globalplace.log flow/globalplace.tcl > /dev/null || { tail -20 $(@D)/globalplace.log; exit 1; }

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/globalplace/$(DESIGN).odb \
	  $(OPENROAD) -log $(@D)/place.log flow/place.tcl > /dev/null || { tail -20 $(@D)/place.log; exit 1; }

$(BUILD)/reports/summary.rpt: $(BUILD)/reports/inputs.sha
	for mode in func shift capture; do \
	  STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/place/$(DESIGN).odb MODE=$$mode \
	    $(OPENROAD) -log $(@D)/$$mode.log flow/report.tcl > /dev/null || { tail -20 $(@D)/$$mode.log; exit 1; }; \
	done
	cat $(@D)/func.rpt $(@D)/shift.rpt $(@D)/capture.rpt > $@
	@cat $@

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/grid/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
reports: $(BUILD)/reports/summary.rpt

# Layout picture for runs/
picture: $(BUILD)/place/$(DESIGN).odb
	LAYOUT_DB=$< LAYOUT_PNG=runs/placed.png LAYOUT_WIDTH_PX=1000 \
	  openroad -python -no_splash -exit scripts/layout_png.py

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_DB=$< FLOW_SETTINGS=flow/config.mk \
	  openroad -python -no_splash -exit scripts/check_floorplan.py

# The AXI pins moved to the north edge in a copy of the settings: the check must refuse it.
check-floorplan-fault: $(BUILD)/place/$(DESIGN).odb
	mkdir -p $(BUILD)/fault
	sed 's/^export PINS_SOUTH = .*/export PINS_SOUTH = p*/; s/^export PINS_NORTH = .*/export PINS_NORTH = axi_*/' \
	  flow/config.mk > $(BUILD)/fault/config.mk
	! FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_DB=$< FLOW_SETTINGS=$(BUILD)/fault/config.mk \
	  openroad -python -no_splash -exit scripts/check_floorplan.py

# Sign-off
early: $(BUILD)/place/$(DESIGN).odb
	$(SIGNOFF) --early $<

bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/$(DESIGN).bench

ci:
	$(MAKE) bench
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
