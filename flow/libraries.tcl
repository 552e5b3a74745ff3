# Slow-corner Liberty: every Vt flavour in use and the SRAM macros

set libraries $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $libraries/$macro.lib
}
