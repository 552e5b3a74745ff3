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

# Clock port buffers
# buffer_ports leaves clock inputs alone, so each clock pin gets its own clock buffer here, ahead of
# the controller: the outside drive then stops at the pin like every other input's.
foreach port $::env(CLOCK_PORTS) {
  insert_buffer -net [get_nets $port] -buffer_cell $::env(CLOCK_PORT_CELL) \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Tie cells
# Synthesis leaves one tie cell per constant, and its net crosses the die to every pin that takes
# it. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation $::env(TIE_SEPARATION_UM) [lindex $::env(SYNTH_TIELO) 0]/[lindex $::env(SYNTH_TIELO) 1]
repair_tie_fanout -separation $::env(TIE_SEPARATION_UM) [lindex $::env(SYNTH_TIEHI) 0]/[lindex $::env(SYNTH_TIEHI) 1]

# Electrical repair
estimate_parasitics -placement
repair_design
report_design_area

check_supplies
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
