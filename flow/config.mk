# Flow settings for pfc, by stage

export DESIGN = pfc
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export MACROS = fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64
export NUM_THREADS ?= 4

# Synthesis
export SYNTH_FLOP_VT = L
export SYNTH_LOGIC_VT = L R
export SYNTH_DELAY_PS = 700
export SYNTH_DRIVER = BUFx2_ASAP7_75t_R
export SYNTH_LOAD_FF = 3.9
export SYNTH_TIEHI = TIEHIx1_ASAP7_75t_R H
export SYNTH_TIELO = TIELOx1_ASAP7_75t_R L
export SYNTH_BUFFER = BUFx2_ASAP7_75t_R A Y

# DFFHQx4 has no scan twin, so flops must map to DFFHQN
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT = 4.5
# Core of release 1.1's outline, 435.46 x 100.44 um with the margin
export CORE_WIDTH_UM = 431.136
export CORE_HEIGHT_UM = 96.12
export CORE_MARGIN_UM = 2.16
export WEST_EDGE_UM = 12
export MACRO_HALO_UM = 2
export BANK_CHANNEL_UM = 14
export TAG_CHANNEL_UM = 16
export TAP_DISTANCE_UM = 25
export TAP_CELL = TAPCELL_ASAP7_75t_R

# Pins
export PINS_NORTH = p*
export PINS_SOUTH = axi_*
export PINS_WEST = clk_core clk_mem scan_clk rst_core_n rst_mem_n test_mode scan_en scan_in* scan_out*
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# Scan
export SCAN_FLOP = SDFH
export SCAN_CHAINS = 16
# The clk_mem flops go to these chains (8 must be one) and the rest to clk_core
export SCAN_MEM_CHAINS = 8 9

# Placement
export FLOW_SDC = constraints/flow.sdc
export PLACE_DENSITY = 0.62
export SIGNAL_LAYERS = M2-M7
# The global router keeps clock nets that drive no register (trunks and the tree's upper levels)
# on the clock layers, and leaf nets on the signal layers.
export CLOCK_LAYERS = M6-M7
# Trunk nets take the first wide width of each layer's width table
export CLOCK_TRUNK_WIDTHS = M6 0.16 M7 0.16
export SETUP_MARGIN_PS = 20

# Spare cells
# One group: the synthesized netlist's cell use in 29 cells, about 1% of the block's cells over
# 24 groups (the plan's section on spare cells gives the counts). The kit has no mux, so an AO22
# with one of the group's inverters on its select serves as one.
export SPARE_MIX = SDFHx1_ASAP7_75t_L 6 INVx1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2 \
  BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 \
  OA211x2_ASAP7_75t_R 2 AO21x1_ASAP7_75t_R 2 OA21x2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 \
  AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
# Group spots, name x y in um: eight over the port band under the ports' pins, four in the
# logic's middle band clear of the tag and stride RAMs, four over the fill engine clear of the
# prefetch queue RAM (f2 among the AXI master's clk_mem registers), and two in each of the frame store's four channels, above and below the
# middle trunk row.
export SPARE_GROUPS = p0 130 88 p1 157 88 p2 184 88 p3 211 88 p4 238 88 p5 265 88 p6 292 88 p7 319 88 \
  m0 135 45 m1 160 45 m2 255 45 m3 300 45 \
  f0 150 15 f1 185 15 f2 235 8 f3 295 15 \
  c0s 37.9 25 c0n 37.9 65 c1s 89.3 25 c1n 89.3 65 c2s 358.1 25 c2n 358.1 65 c3s 409.6 25 c3n 409.6 65
export FLOW_CORNERS = ss

# Clock tree and repair
export CLOCK_CONTROLLER_CELLS = u_clock_ctrl_*/u_gate_*/u_icg ICGx2_ASAP7_75t_SL u_clock_ctrl_*/u_or OR2x6_ASAP7_75t_SL
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_TAP_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_LEAF_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_LEAF_GATES = 12
export CLOCK_LEAF_REGISTERS = 16
# Load limits of a tap side's and a branch's buffer, with the wire estimated at this figure
export CLOCK_TAP_LOAD_FF = 40
export CLOCK_BRANCH_LOAD_FF = 60
export CLOCK_WIRE_FF_PER_UM = 0.15
export CLOCK_LOGIC_ROWS = 3
# Units whose clock gates and registers stay under one tap, each index a unit of its own
export CLOCK_UNITS = u_pipeline/g_port
export CLOCK_CLUSTER_DIAMETER_UM = 20
export CLOCK_GATE_FANOUT = 12
export CLOCK_GATE_SPAN_UM = 30
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_MACRO_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_PAD_CELL = BUFx12f_ASAP7_75t_L
# Clock input pins and the buffer each gets at the pin
export CLOCK_PORTS = clk_core clk_mem scan_clk
export CLOCK_PORT_CELL = BUFx12f_ASAP7_75t_SL
# Distance between a tie cell and its load
export TIE_SEPARATION_UM = 1
export CLOCK_PAD_PS = 18
export HOLD_MARGIN_PS = 10
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export CTS_SETUP_MARGIN_PS = 0

# Routing
export ROUTE_ADJUSTMENTS = M2 0.5 M3 0.35 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export DROUTE_END_ITERATION = 64
# A hold margin of 20 ps (run r11) added 11,540 buffers and left setup -15.9 ps, and the three bank
# inputs that missed at 10 ps on run r10 missed at 20 too.
export ECO_HOLD_MARGIN_PS = 10
# The setup repair works on every failing endpoint: at 20% run r20 left one path at -5.68 ps after
# three passes, at 100% its ECO trial e1 closed it in one.
export ECO_REPAIR_TNS_PCT = 100
export ECO_SETUP_MARGIN_PS = 10
export ECO_SLEW_MARGIN_PCT = 10
# Repair, route and extraction rounds of the ECO at most
export ECO_PASSES = 3
# Routes of one ECO pass at most, each after the last stopped on a pin without access point
export ECO_ROUTE_ATTEMPTS = 4
# Clock ECO: delay pads on the paths of clock sinks later than the limit at SS become the faster
# flavour on the routed database (flow/clock_eco.tcl). The limit leaves 4 ps under the
# specification's 350 ps of insertion.
export CLOCK_ECO_LIMIT_PS = 346
export CLOCK_ECO_PAD_CELL = BUFx12f_ASAP7_75t_SL

# Finish
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
