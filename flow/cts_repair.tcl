# Clock tree stage, second session: repair on the built tree
#
# The tree is read back from its own database. Read in the session that built it, with the SDC
# sourced again, the same tree showed 5,221 failing setup endpoints at SS and FF where a fresh
# session shows 368, and the repair then worked on the wrong ones for hours.

set flow [file dirname [info script]]
source $flow/checks.tcl
source $flow/hold.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(STAGE_DIR)/tree.odb
source $flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_tns

# Repair
# The trunk keeps its cells and wires. Setup is repaired to zero slack here, which took 13 minutes
# for 531 endpoints on a trial tree; global route repairs with the placement's margin again.
set trunk_nets [get_nets {core_trunk_*_clock mem_trunk_*_clock}]
if {![llength $trunk_nets]} {
  utl::error FLW 30 "no trunk nets in the tree database"
}
set_dont_touch $trunk_nets
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS)
repair_hold $::env(HOLD_MARGIN_PS)
# Scan chain links that the hold repair leaves (see flow/hold.tcl)
unset_dont_use $::env(HOLD_CELLS)
repair_chain_hold $::env(HOLD_MARGIN_PS)
set_dont_use $::env(HOLD_CELLS)

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area
check_supplies

# Figures
estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts [format "Corner %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
report_tns

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
