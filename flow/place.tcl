set flow [file dirname [info script]]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT_DB)
source $flow/libraries.tcl
read_constraints $::env(FLOW_SDC)
source $flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)

# Spare cells
source $flow/spares.tcl

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

check_supplies
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
