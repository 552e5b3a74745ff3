set flow [file dirname [info script]]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT_DB)
source $flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Routing resources
# The lower layers lose part of their tracks to pin access and the upper ones to the grid's straps,
# so the global router sees less of M2 and M3 than of the layers above.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -congestion_iterations 50 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

# Repair on routed wires
# Electrical limits and setup are repaired at the slow corner against the global route's
# parasitics, and moved and new cells are legalized and routed again. Hold was repaired at both
# corners with the tree and is repaired again on the extracted wires in the ECO stage.
# Incremental routing covers the legalization alone, as in the stock flow: at 909 ps on run r22,
# with it open across the repair, the router stopped with GRT-0229 (an edge usage of 65535, an
# underflow of its count), and routing the whole design again after the repair moved the read
# crossbar's long nets off the routes that the repair had timed (-218 ps against +4.4).
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -sequence "unbuffer,sizeup,swap,buffer"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
check_placement

# Timing at global route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

check_supplies
write_guides $::env(STAGE_DIR)/$::env(DESIGN).guide
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
