set flow [file dirname [info script]]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT_DB)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
# Rails on M1 with M2 follow-pins, fine M5 and M6 straps, and an M7 to M9 mesh whose M9 straps are
# the block's supply pins. pdngen spaces its stacked vias tighter than the deck allows on V6 and
# on V8, so those connections get an explicit cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 43.2 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The RAMs bring VDD and VSS as M4 rails across their whole width, which the M5 straps above
# pick up. The halo keeps the straps' vias clear of the pins on the macro's edge.
set halo $::env(MACRO_HALO_UM)
define_pdn_grid -name rams -macro -cells $::env(MACROS) -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
