set flow [file dirname [info script]]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT_DB)
source $flow/libraries.tcl
read_constraints $::env(FLOW_SDC)
source $flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Synthesis buffers
# ABC's buffers only guess at distances, so we take them out and let repair buffer by placement.
remove_buffers

# Port buffers
# Every switching port gets its own buffer, so the outside load and drive stop at the pin.
buffer_ports

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Electrical repair
estimate_parasitics -placement
repair_design
report_design_area

check_supplies
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
