set flow [file dirname [info script]]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT_DB)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source $flow/pdn.tcl
pdngen
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
