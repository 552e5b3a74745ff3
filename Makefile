include flow/config.mk
-include model/model.mk

SHELL := /bin/bash
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
PYTHON_EXE ?= python3
.PHONY: synth floorplan place reports cts groute droute eco clock_eco final picture pictures check-cells check-cells-fault clock-check clock-check-fault scan-en-check scan-en-check-fault trunk-clearance trunk-clearance-fault scan-sim scan-sim-fault pulse-sim pulse-sim-fault reset-sim reset-sim-fault rtl-sim rtl-sim-fault check-floorplan check-floorplan-fault hold-report hold-report-fault handoff handoff-fault check-pins check-pins-fault early bench signoff ci ci-bench ci-layout FORCE

BUILD := build/$(DESIGN)
export FLOW_HOME ?= /opt/orfs/flow
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# OpenROAD writes a Tcl error to its standard output and not to its log, so every session keeps its
# standard output beside its log, as NAME.out, and a failing stage shows the end of it. With the
# output thrown away, the clock tree stage with four taps per logic column stopped after the macro
# buffers with no message.
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
# make signoff SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)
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
floorplan_settings := MACROS CORE_UTILIZATION CORE_ASPECT CORE_WIDTH_UM CORE_HEIGHT_UM CORE_MARGIN_UM WEST_EDGE_UM MACRO_HALO_UM \
  BANK_CHANNEL_UM TAG_CHANNEL_UM TAP_DISTANCE_UM TAP_CELL PINS_NORTH PINS_SOUTH PINS_WEST \
  PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SCAN_FLOP FLOW_SDC
grid_inputs := flow/grid.tcl flow/pdn.tcl flow/checks.tcl $(BUILD)/floorplan/$(DESIGN).odb
grid_settings := MACROS MACRO_HALO_UM
globalplace_inputs := flow/globalplace.tcl flow/parasitics.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) \
  $(BUILD)/grid/$(DESIGN).odb
globalplace_settings := FLOW_SDC DONT_USE_CELLS PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS CLOCK_PORTS CLOCK_PORT_CELL TIE_SEPARATION_UM SYNTH_TIELO SYNTH_TIEHI
stitch_inputs := flow/scan_stitch.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) $(BUILD)/globalplace/$(DESIGN).odb
stitch_settings := FLOW_SDC SCAN_FLOP SCAN_CHAINS SCAN_MEM_CHAINS
place_inputs := flow/place.tcl flow/spares.tcl flow/parasitics.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) \
  $(BUILD)/stitch/$(DESIGN).odb
place_settings := FLOW_SDC DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN_PS SPARE_GROUPS SPARE_MIX SYNTH_TIELO
reports_inputs := flow/report.tcl flow/parasitics.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) \
  $(BUILD)/place/$(DESIGN).odb
reports_settings := SIGNAL_LAYERS CLOCK_LAYERS
cts_inputs := flow/cts.tcl flow/cts_repair.tcl flow/hold.tcl flow/clock_trunk.tcl flow/scan_reorder.tcl flow/parasitics.tcl $(OPENROAD_COMMON) \
  $(CONSTRAINTS) $(BUILD)/place/$(DESIGN).odb $(BUILD)/stitch/chains.txt
cts_settings := FLOW_SDC DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS CLOCK_TRUNK_WIDTHS CTS_SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS CLOCK_CONTROLLER_CELLS CLOCK_TRUNK_CELL CLOCK_TAP_CELL \
  CLOCK_LEAF_CELL CLOCK_LEAF_GATES CLOCK_LEAF_REGISTERS CLOCK_UNITS CLOCK_TAP_LOAD_FF CLOCK_BRANCH_LOAD_FF CLOCK_WIRE_FF_PER_UM CLOCK_LOGIC_ROWS CLOCK_CLUSTER_DIAMETER_UM CLOCK_GATE_FANOUT CLOCK_GATE_SPAN_UM CLOCK_GATE_CELL CLOCK_MACRO_CELL CLOCK_PAD_CELL CLOCK_PAD_PS SCAN_FLOP SCAN_CHAINS
groute_inputs := flow/groute.tcl flow/trunk_route.tcl flow/trunk_corridors.tcl flow/parasitics.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) $(BUILD)/cts/$(DESIGN).odb
groute_settings := FLOW_SDC DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENTS SETUP_MARGIN_PS
droute_inputs := flow/droute.tcl flow/parasitics.tcl $(OPENROAD_COMMON) $(BUILD)/groute/$(DESIGN).odb
droute_settings := DROUTE_END_ITERATION
eco_inputs := flow/eco.tcl flow/eco_pass.tcl flow/eco_route.tcl flow/trunk_corridors.tcl flow/trunk_clearance.tcl flow/extract.tcl flow/hold.tcl flow/parasitics.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) $(BUILD)/droute/$(DESIGN).odb $(BUILD)/groute/corridors.txt
eco_settings := FLOW_SDC DONT_USE_CELLS ROUTE_ADJUSTMENTS HOLD_CELLS ECO_HOLD_MARGIN_PS ECO_REPAIR_TNS_PCT ECO_SETUP_MARGIN_PS ECO_SLEW_MARGIN_PCT ECO_PASSES ECO_ROUTE_ATTEMPTS DROUTE_END_ITERATION
clock_eco_inputs := flow/clock_eco.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) $(BUILD)/eco/$(DESIGN).odb \
  $(BUILD)/eco/routed.spef
clock_eco_settings := CLOCK_PAD_CELL CLOCK_ECO_LIMIT_PS CLOCK_ECO_PAD_CELL
final_inputs := flow/finish.tcl scripts/stream_gds.py $(OPENROAD_COMMON) $(BUILD)/clock_eco/$(DESIGN).odb
final_settings := FILL_CELLS TAP_CELL MACROS

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_inputs); printf '%s\n' $(foreach v,$($*_settings),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/grid/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/globalplace/inputs.sha: $(BUILD)/grid/$(DESIGN).odb
$(BUILD)/stitch/inputs.sha: $(BUILD)/globalplace/$(DESIGN).odb
$(BUILD)/place/inputs.sha: $(BUILD)/stitch/$(DESIGN).odb
$(BUILD)/reports/inputs.sha: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb $(BUILD)/stitch/chains.txt
$(BUILD)/groute/inputs.sha: $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/droute/inputs.sha: $(BUILD)/groute/$(DESIGN).odb
$(BUILD)/eco/inputs.sha: $(BUILD)/droute/$(DESIGN).odb
$(BUILD)/clock_eco/inputs.sha: $(BUILD)/eco/$(DESIGN).odb
$(BUILD)/final/inputs.sha: $(BUILD)/clock_eco/$(DESIGN).odb

# Stages
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	STAGE_DIR=$(@D) yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -m1 " cells$$" $(@D)/stat.rpt

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	STAGE_DIR=$(@D) SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN).v \
	  $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl > $(@D)/floorplan.out 2>&1 || { tail -20 $(@D)/floorplan.out; exit 1; }

$(BUILD)/grid/$(DESIGN).odb: $(BUILD)/grid/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/floorplan/$(DESIGN).odb \
	  $(OPENROAD) -log $(@D)/grid.log flow/grid.tcl > $(@D)/grid.out 2>&1 || { tail -20 $(@D)/grid.out; exit 1; }

$(BUILD)/globalplace/$(DESIGN).odb: $(BUILD)/globalplace/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/grid/$(DESIGN).odb \
	  $(OPENROAD) -log $(@D)/globalplace.log flow/globalplace.tcl > $(@D)/globalplace.out 2>&1 || { tail -20 $(@D)/globalplace.out; exit 1; }

$(BUILD)/stitch/$(DESIGN).odb: $(BUILD)/stitch/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/globalplace/$(DESIGN).odb \
	  $(OPENROAD) -log $(@D)/stitch.log flow/scan_stitch.tcl > $(@D)/stitch.out 2>&1 || { tail -20 $(@D)/stitch.out; exit 1; }

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/stitch/$(DESIGN).odb \
	  $(OPENROAD) -log $(@D)/place.log flow/place.tcl > $(@D)/place.out 2>&1 || { tail -20 $(@D)/place.out; exit 1; }

# Each mode at both grades: the specification's 1.0 GHz and the 1.1 GHz grade (MODE_fast)
REPORT_MODES := func shift capture func_fast shift_fast capture_fast
$(BUILD)/reports/summary.rpt: $(BUILD)/reports/inputs.sha
	for mode in $(REPORT_MODES); do \
	  STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/place/$(DESIGN).odb MODE=$$mode \
	    $(OPENROAD) -log $(@D)/$$mode.log flow/report.tcl > $(@D)/$$mode.out 2>&1 || { tail -20 $(@D)/$$mode.out; exit 1; }; \
	done
	cat $(foreach mode,$(REPORT_MODES),$(@D)/$(mode).rpt) > $@
	@cat $@

# The clock tree, built in one session and repaired at both corners in a second one that reads it
# back. Global route repairs setup at the slow corner alone, which keeps its repair to minutes.
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/place/$(DESIGN).odb CHAINS_IN=$(BUILD)/stitch/chains.txt FLOW_CORNERS="ss ff" \
	  $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl > $(@D)/cts.out 2>&1 || { tail -20 $(@D)/cts.out; exit 1; }
	STAGE_DIR=$(@D) FLOW_CORNERS="ss ff" \
	  $(OPENROAD) -log $(@D)/cts_repair.log flow/cts_repair.tcl > $(@D)/cts_repair.out 2>&1 || { tail -20 $(@D)/cts_repair.out; exit 1; }

# The clock trunks are routed alone first, and their corridors kept from the signals in the second
# session.
$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/cts/$(DESIGN).odb FLOW_CORNERS=ss \
	  $(OPENROAD) -log $(@D)/trunk_route.log flow/trunk_route.tcl > $(@D)/trunk_route.out 2>&1 || { tail -20 $(@D)/trunk_route.out; exit 1; }
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/cts/$(DESIGN).odb FLOW_CORNERS=ss \
	  $(OPENROAD) -log $(@D)/groute.log flow/groute.tcl > $(@D)/groute.out 2>&1 || { tail -20 $(@D)/groute.out; exit 1; }

$(BUILD)/droute/$(DESIGN).odb: $(BUILD)/droute/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/groute/$(DESIGN).odb FLOW_CORNERS=ss \
	  $(OPENROAD) -log $(@D)/droute.log flow/droute.tcl > $(@D)/droute.out 2>&1 || { tail -20 $(@D)/droute.out; exit 1; }

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/droute/$(DESIGN).odb FLOW_CORNERS="ss ff" CORRIDORS=$(BUILD)/groute/corridors.txt \
	  $(OPENROAD) -log $(@D)/eco.log flow/eco.tcl > $(@D)/eco.out 2>&1 || { tail -20 $(@D)/eco.out; exit 1; }

# The clock ECO swaps cells for flavours of the same outline and routes nothing.
$(BUILD)/clock_eco/$(DESIGN).odb: $(BUILD)/clock_eco/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/eco/$(DESIGN).odb FLOW_CORNERS="ss ff" CLOCK_ECO_SDC=constraints/func.sdc \
	  CLOCK_ECO_SPEF=$(BUILD)/eco/routed.spef $(OPENROAD) -log $(@D)/clock_eco.log flow/clock_eco.tcl > $(@D)/clock_eco.out 2>&1 || { tail -20 $(@D)/clock_eco.out; exit 1; }

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/clock_eco/$(DESIGN).odb FLOW_CORNERS=ss \
	  $(OPENROAD) -log $(@D)/final.log flow/finish.tcl > $(@D)/final.out 2>&1 || { tail -20 $(@D)/final.out; exit 1; }
	$(PYTHON_EXE) scripts/stream_gds.py $(@D)/$(DESIGN).def $@

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/grid/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
reports: $(BUILD)/reports/summary.rpt
cts: $(BUILD)/cts/$(DESIGN).odb
groute: $(BUILD)/groute/$(DESIGN).odb
droute: $(BUILD)/droute/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
clock_eco: $(BUILD)/clock_eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).gds

# Layout picture for runs/
picture: $(BUILD)/place/$(DESIGN).odb
	LAYOUT_DB=$< LAYOUT_PNG=runs/placed.png LAYOUT_WIDTH_PX=1000 \
	  openroad -python -no_splash -exit scripts/layout_png.py

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_DB=$< FLOW_SETTINGS=flow/config.mk \
	  openroad -python -no_splash -exit scripts/check_floorplan.py

# Three copies of the settings that the check must refuse: one with the AXI pins moved to the north
# edge, one that gives clk_mem a third chain, 11, and one that asks for a seventh spare
# flop in every group. A fourth run, with the floorplan rows taken out of the pending list, must
# fail on the misses that those rows carry.
check-floorplan-fault: $(BUILD)/place/$(DESIGN).odb
	mkdir -p $(BUILD)/fault
	sed 's/^export PINS_SOUTH = .*/export PINS_SOUTH = p*/; s/^export PINS_NORTH = .*/export PINS_NORTH = axi_*/' \
	  flow/config.mk > $(BUILD)/fault/config.mk
	! FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_DB=$< FLOW_SETTINGS=$(BUILD)/fault/config.mk \
	  openroad -python -no_splash -exit scripts/check_floorplan.py
	sed 's/^export SCAN_MEM_CHAINS = .*/export SCAN_MEM_CHAINS = 8 9 11/' flow/config.mk > $(BUILD)/fault/chains.mk
	! FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_DB=$< FLOW_SETTINGS=$(BUILD)/fault/chains.mk \
	  openroad -python -no_splash -exit scripts/check_floorplan.py
	sed 's/^export SPARE_MIX = SDFHx1_ASAP7_75t_L 6 /export SPARE_MIX = SDFHx1_ASAP7_75t_L 7 /' flow/config.mk > $(BUILD)/fault/spares.mk
	! grep -q 'SDFHx1_ASAP7_75t_L 6 ' $(BUILD)/fault/spares.mk
	! FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_DB=$< FLOW_SETTINGS=$(BUILD)/fault/spares.mk \
	  openroad -python -no_splash -exit scripts/check_floorplan.py
	grep -v '^floorplan-' tb/pending > $(BUILD)/fault/pending || true
	! FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_DB=$< FLOW_SETTINGS=flow/config.mk \
	  PENDING_LIST=$(BUILD)/fault/pending openroad -python -no_splash -exit scripts/check_floorplan.py

# SLVT share, clock-path flavours and utilization of the final layout
check-cells: $(BUILD)/final/$(DESIGN).gds
	FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb FINAL_DB=$(BUILD)/final/$(DESIGN).odb \
	  openroad -python -no_splash -exit scripts/check_cells.py

# Every RVT cell swapped to SLVT in a copy: the check must refuse it.
check-cells-fault: $(BUILD)/final/$(DESIGN).gds
	mkdir -p $(BUILD)/fault
	SOURCE_DB=$(BUILD)/final/$(DESIGN).odb TARGET_DB=$(BUILD)/fault/slvt.odb \
	  openroad -python -no_splash -exit scripts/swap_to_slvt.py
	! FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb FINAL_DB=$(BUILD)/fault/slvt.odb \
	  openroad -python -no_splash -exit scripts/check_cells.py

# Clock insertion, skew and clock-path slew on the routed layout, per mode and corner
# The limits bind at SS; FF and TT are reported.
clock-check: $(BUILD)/final/$(DESIGN).gds
	set -o pipefail; status=0; \
	for mode in func capture; do for corner in SS FF TT; do \
	  CLOCK_CHECK_DB=$(BUILD)/final/$(DESIGN).odb CLOCK_CHECK_SPEF=$(BUILD)/final/$(DESIGN).spef \
	  CLOCK_CHECK_MODE=$$mode CLOCK_CHECK_CORNER=$$corner openroad -no_init -no_splash -exit scripts/clock_tree_check.tcl \
	    | tee $(BUILD)/final/clock_$${mode}_$${corner}.rpt | grep -E "^(FAIL|CLOCK|domain|clk_)" || status=1; \
	done; done; exit $$status

# The same check against a limit that no tree of this block can meet must fail.
clock-check-fault: $(BUILD)/final/$(DESIGN).gds
	! CLOCK_CHECK_DB=$(BUILD)/final/$(DESIGN).odb CLOCK_CHECK_SPEF=$(BUILD)/final/$(DESIGN).spef CLOCK_CHECK_MODE=func \
	  CLOCK_CHECK_CORNER=SS CLOCK_INSERTION_LIMIT_PS=50 openroad -no_init -no_splash -exit scripts/clock_tree_check.tcl

# No M6 or M7 shape of another net within the trunk rule's 72 nm of a clock trunk's wide wire on the
# routed layout, which the ECO route checks after every route that kept the trunks' wires
trunk-clearance: $(BUILD)/final/$(DESIGN).gds
	CLEARANCE_DB=$(BUILD)/final/$(DESIGN).odb openroad -no_init -no_splash -exit scripts/trunk_clearance_check.tcl

# A signal wire drawn 50 nm beside the longest trunk wire in a copy: the check must refuse it.
trunk-clearance-fault: $(BUILD)/final/$(DESIGN).gds
	! CLEARANCE_DB=$(BUILD)/final/$(DESIGN).odb CLEARANCE_FAULT_NM=50 \
	  openroad -no_init -no_splash -exit scripts/trunk_clearance_check.tcl

# Fall of scan_en at every SE pin on the routed layout at SS, against two PLL periods of the pin's
# domain at the faster grade
scan-en-check: $(BUILD)/final/$(DESIGN).gds
	set -o pipefail; \
	SCAN_EN_DB=$(BUILD)/final/$(DESIGN).odb SCAN_EN_SPEF=$(BUILD)/final/$(DESIGN).spef \
	  openroad -no_init -no_splash -exit scripts/scan_en_check.tcl \
	  | tee $(BUILD)/final/scan_en.rpt | grep -E "^(FAIL|SCAN|domain|clk_|  latest)"

# The same check against a clk_core bound of 50 ps, which no scan_en tree of this block meets, must fail.
scan-en-check-fault: $(BUILD)/final/$(DESIGN).gds
	! SCAN_EN_DB=$(BUILD)/final/$(DESIGN).odb SCAN_EN_SPEF=$(BUILD)/final/$(DESIGN).spef SCAN_EN_CORE_LIMIT_PS=50 \
	  openroad -no_init -no_splash -exit scripts/scan_en_check.tcl

# Hold buffers by class and the worst hold endpoints, at FF, in the repair's mode and each sign-off mode.
# HOLD_DB and HOLD_SPEF may name another layout, such as a routed one with its SPEF.
HOLD_DB ?= $(BUILD)/cts/$(DESIGN).odb
HOLD_SPEF ?=
HOLD_WORK := $(BUILD)/hold
hold-report: $(HOLD_DB)
	mkdir -p $(HOLD_WORK)
	for mode in flow func shift capture; do \
	  HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_MODE=$$mode HOLD_WORK=$(HOLD_WORK) \
	    $(OPENROAD) -log $(HOLD_WORK)/$$mode.log scripts/hold_report.tcl > $(HOLD_WORK)/$$mode.out 2>&1 || { tail -20 $(HOLD_WORK)/$$mode.out; exit 1; }; \
	  sed -n '/^Hold report/,$$p' $(HOLD_WORK)/$$mode.log; \
	done

# The first chain cut from its loads in memory: the report must stop on it.
hold-report-fault: $(HOLD_DB)
	mkdir -p $(HOLD_WORK)
	! HOLD_DB=$(HOLD_DB) HOLD_MODE=flow HOLD_WORK=$(HOLD_WORK) HOLD_FAULT=open-chain \
	  $(OPENROAD) -log $(HOLD_WORK)/fault.log scripts/hold_report.tcl > /dev/null
	grep FLW-0041 $(HOLD_WORK)/fault.log

# Gate-level simulations of the routed netlist
# Cell models are generated from the platform's Verilog into the build folder. Each simulation also
# runs once on a corrupted copy of the netlist, which it must refuse.
CELL_MODELS := $(BUILD)/cells/asap7_cells.v
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v
SIMS := $(BUILD)/sims

$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py $@

scan-sim: $(CELL_MODELS) $(BUILD)/final/$(DESIGN).gds
	python3 scripts/scan_shift.py $(FINAL_NETLIST) $(BUILD)/cts/chains.txt $(SIMS)/scan

scan-sim-fault: $(CELL_MODELS) $(BUILD)/final/$(DESIGN).gds
	! python3 scripts/scan_shift.py $(FINAL_NETLIST) $(BUILD)/cts/chains.txt $(SIMS)/scan-fault --break-chain 5

# The simulation's result is a file of its own, so that the hand-off can depend on it without
# the stage chain.
PULSE_RESULT := $(SIMS)/pulse/result.log
$(PULSE_RESULT): $(CELL_MODELS) $(FINAL_NETLIST) scripts/pulse_sim.py $(wildcard sim/pulse/*.v) $(wildcard sim/macros/*.v)
	mkdir -p $(@D)
	set -o pipefail; python3 scripts/pulse_sim.py $(FINAL_NETLIST) --cells $(CELL_MODELS) --work $(@D) | tee $@.new
	mv $@.new $@

pulse-sim: $(CELL_MODELS) $(BUILD)/final/$(DESIGN).gds
	$(MAKE) --no-print-directory $(PULSE_RESULT)

pulse-sim-fault: $(CELL_MODELS) $(BUILD)/final/$(DESIGN).gds
	! python3 scripts/pulse_sim.py $(FINAL_NETLIST) --cells $(CELL_MODELS) --work $(SIMS)/pulse-fault --fault tie-count

# scan_out carries an unreset data register in the functional modes, so it is left out there.
reset-sim: $(CELL_MODELS) $(BUILD)/final/$(DESIGN).gds
	python3 scripts/reset_sim.py $(FINAL_NETLIST) --cells $(CELL_MODELS) --work $(SIMS)/reset --no-scan-out

reset-sim-fault: $(CELL_MODELS) $(BUILD)/final/$(DESIGN).gds
	! python3 scripts/reset_sim.py $(FINAL_NETLIST) --cells $(CELL_MODELS) --work $(SIMS)/reset-fault --no-scan-out \
	  --fault hold-stall

# The RTL and the routed netlist side by side in functional mode, compared at every clock edge
rtl-sim: $(CELL_MODELS) $(BUILD)/final/$(DESIGN).gds
	python3 scripts/rtl_cosim.py $(FINAL_NETLIST) --cells $(CELL_MODELS) --work $(SIMS)/rtl

rtl-sim-fault: $(CELL_MODELS) $(BUILD)/final/$(DESIGN).gds
	! python3 scripts/rtl_cosim.py $(FINAL_NETLIST) --cells $(CELL_MODELS) --work $(SIMS)/rtl-fault --fault tracker-frame

# Hand-off views
# Everything is made from the final stage's results alone, without its hash chain, so a copy of
# another run's build/pfc/final serves as well. Each timing view is an OpenROAD run of its own
# with one corner's Liberty loaded. They run single-threaded, two at a time with make -j2.
FINAL := $(BUILD)/final
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib))
# Constraints come at both grades (MODE and MODE_fast); the timing views serve both.
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES) $(addsuffix _fast,$(HANDOFF_MODES)),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_BENCH := $(addprefix $(HANDOFF)/pulse/,$(notdir $(wildcard sim/pulse/*.v)) result.log simulation.log)
HANDOFF_FILES := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v \
  $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_BENCH)
VIEW_RUN := FINAL_DB=$(FINAL)/$(DESIGN).odb FINAL_SPEF=$(FINAL)/$(DESIGN).spef VIEW_DIR=$(HANDOFF) NUM_THREADS=1 \
  openroad -no_init -no_splash -exit -threads 1

# The final stage writes its GDS after its database. Naming the GDS itself would pull in the stage
# chain, whose rule makes it.
$(HANDOFF)/$(DESIGN).gds: $(FINAL)/$(DESIGN).odb
	mkdir -p $(@D)
	cp $(FINAL)/$(DESIGN).gds $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v &: $(FINAL)/$(DESIGN).odb flow/abstract.tcl
	mkdir -p $(HANDOFF)/logs
	@start=$$(date +%s); \
	SUPPLY_PIN_LAYER=M9 $(VIEW_RUN) -log $(HANDOFF)/logs/abstract.log flow/abstract.tcl > $(HANDOFF)/logs/abstract.out 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/abstract.out; exit 1; }; \
	echo "abstract and netlists: $$(( $$(date +%s) - start )) s"

# pfc_func_ss.lib and the like, with library names to match
$(HANDOFF)/$(DESIGN)_%.lib: $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).spef flow/timing_view.tcl $(CONSTRAINTS)
	mkdir -p $(HANDOFF)/logs
	@start=$$(date +%s); \
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(VIEW_RUN) -log $(HANDOFF)/logs/$*.log flow/timing_view.tcl > $(HANDOFF)/logs/$*.out 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$*.out; exit 1; }; \
	echo "timing view $(DESIGN)_$*: $$(( $$(date +%s) - start )) s"

$(HANDOFF_SDCS): $(HANDOFF)/$(DESIGN)_%.sdc: $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).spef flow/mode_sdc.tcl $(CONSTRAINTS)
	mkdir -p $(HANDOFF)/logs
	@start=$$(date +%s); \
	VIEW_MODE=$* $(VIEW_RUN) -log $(HANDOFF)/logs/sdc_$*.log flow/mode_sdc.tcl > $(HANDOFF)/logs/sdc_$*.out 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/sdc_$*.out; exit 1; }; \
	echo "constraints $(DESIGN)_$*: $$(( $$(date +%s) - start )) s"

# The flow extracts once, with the kit's single set of rules, so every corner gets the same SPEF
# under its own name.
$(HANDOFF_SPEFS): $(FINAL)/$(DESIGN).spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pulse/%.v: sim/pulse/%.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pulse/result.log: $(PULSE_RESULT)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pulse/simulation.log: $(PULSE_RESULT)
	mkdir -p $(@D)
	cp $(<D)/simulation.log $@

handoff: $(HANDOFF_FILES)
	$(PYTHON_EXE) scripts/check_views.py $(HANDOFF)

# The check on a copy of the abstract with p3_stall renamed and axi_rlast moved 2 um east must fail
# on both.
handoff-fault: $(HANDOFF_FILES)
	mkdir -p $(BUILD)/fault
	sed -e 's/^\(  PIN\|  END\) p3_stall$$/\1 p3_stalled/' $(HANDOFF)/$(DESIGN).lef \
	  | awk '/^  PIN axi_rlast$$/ {moving = 1} moving && $$1 == "RECT" {$$2 += 2; $$4 += 2; moving = 0; print "        " $$0; next} {print}' \
	  > $(BUILD)/fault/$(DESIGN).lef
	! $(PYTHON_EXE) scripts/check_views.py $(HANDOFF) --lef $(BUILD)/fault/$(DESIGN).lef > $(BUILD)/fault/views.log
	grep -H "p3_stall" $(BUILD)/fault/views.log | head -5
	grep -H "axi_rlast" $(BUILD)/fault/views.log | head -5
	grep -q "p3_stalled" $(BUILD)/fault/views.log
	grep -q "axi_rlast" $(BUILD)/fault/views.log

# Pins where release 1.1's abstract has them: every pin shape of the new abstract, and the die
# size, equal the list written from release 1.1's abstract by scripts/pin_list.py.
RELEASE_PINS := signoff/release-1.1-pins.txt
check-pins: $(HANDOFF)/$(DESIGN).lef
	python3 scripts/pin_list.py --compare $(RELEASE_PINS) $<

# The same comparison with axi_rlast moved 2 um east in a copy of the list must fail.
check-pins-fault: $(HANDOFF)/$(DESIGN).lef
	mkdir -p $(BUILD)/fault
	awk '$$1 == "axi_rlast" {$$5 += 2; $$7 += 2} {print}' $(RELEASE_PINS) > $(BUILD)/fault/pins.txt
	! cmp -s $(RELEASE_PINS) $(BUILD)/fault/pins.txt
	! python3 scripts/pin_list.py --compare $(BUILD)/fault/pins.txt $<

# Pictures of the routed layout and of the global router's congestion
pictures: $(BUILD)/final/$(DESIGN).gds
	mkdir -p $(BUILD)/gui
	LAYOUT_DB=$(BUILD)/final/$(DESIGN).odb LAYOUT_DEF=$(BUILD)/final/$(DESIGN).def LAYOUT_PNG=runs/layout.png \
	  LAYOUT_WIDTH_PX=1000 openroad -python -no_splash -exit scripts/layout_png.py
	$(PYTHON_EXE) scripts/gds_png.py $< runs/routed.png 1000
	INPUT_DB=$(BUILD)/groute/$(DESIGN).odb HEATMAP_CSV=$(BUILD)/groute/congestion.csv QT_QPA_PLATFORM=offscreen \
	  XDG_RUNTIME_DIR=$(BUILD)/gui openroad -no_init -no_splash -threads $(NUM_THREADS) -gui scripts/congestion.tcl > /dev/null
	python3 scripts/congestion_png.py $(BUILD)/groute/congestion.csv runs/congestion.png 1000

# Sign-off
early: $(BUILD)/place/$(DESIGN).odb
	$(SIGNOFF) --early $<

bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/$(DESIGN).bench

# Whole sign-off
# Every result is rebuilt from the committed files up to GDS, then the command runs, and then the
# project's own checks, NUM_THREADS at a time, with the hand-off views built and checked. All of
# them run, and the target fails if any failed.
SIGNOFF_CHECKS := check-floorplan check-floorplan-fault check-cells check-cells-fault clock-check clock-check-fault \
  scan-en-check scan-en-check-fault trunk-clearance trunk-clearance-fault scan-sim scan-sim-fault pulse-sim pulse-sim-fault reset-sim reset-sim-fault rtl-sim rtl-sim-fault handoff handoff-fault check-pins check-pins-fault
#
# Both grades sign off the one layout: signoff/pfc.toml at 1.0 GHz and signoff/pfc_fast.toml at 1.1 GHz.
# They run side by side, each on NUM_THREADS, with their output in build/signoff/NAME.log; with
# --record they run one after the other, since both write runs/signoff.csv.
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_fast
signoff: $(BUILD)/final/$(DESIGN).gds
	status=0; mkdir -p build/signoff; \
	if [[ " $(SIGNOFF_FLAGS) " == *" --record "* ]]; then \
	  for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/$$config.log; \
	    [[ $${PIPESTATUS[0]} -eq 0 ]] || status=1; \
	  done; \
	else \
	  pids=(); \
	  for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) > build/signoff/$$config.log 2>&1 & pids+=($$!); \
	  done; \
	  for pid in $${pids[@]}; do wait $$pid || status=1; done; \
	  for config in $(SIGNOFF_CONFIGS); do echo "== signoff/$$config.toml"; cat build/signoff/$$config.log; done; \
	fi; \
	$(MAKE) --no-print-directory -k -j$(NUM_THREADS) $(SIGNOFF_CHECKS) || { echo "own checks: at least one failed (make's errors above name each)"; status=1; }; \
	exit $$status

# The bench, mutant and coverage run needs no layout, so it runs beside synthesis, placement and
# the early run, each on NUM_THREADS; one after the other they took 23 minutes.
ci:
	$(MAKE) -j2 ci-bench ci-layout
	$(MAKE) check-floorplan

ci-bench:
	$(MAKE) bench

ci-layout:
	$(MAKE) place
	$(MAKE) early
