set flow [file dirname [info script]]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)

# Technology, cells and macros
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
source $flow/libraries.tcl

# Netlist
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)

source $flow/scan_swap.tcl

# Outline
# The outline was fixed at RTL freeze from the scan netlist's cells and macros at the target
# utilization and aspect ratio, and the pins stand where release 1.1's abstract has them, so the
# core keeps that size and the utilization follows from the netlist.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
set margin $::env(CORE_MARGIN_UM)
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.3f x %.2f um, %.1f%% utilization" $cell_area $macro_area \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

source $flow/macros.tcl
source $flow/pins.tcl

# Well taps
# Rows are cut around each macro by its halo, so no cell can sit in a halo.
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_UM) \
  -halo_width_y $::env(MACRO_HALO_UM)

read_constraints $::env(FLOW_SDC)
report_design_area
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
