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

# Placement
export FLOW_SDC = constraints/func.sdc
export PLACE_DENSITY = 0.62
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export SETUP_MARGIN_PS = 20
