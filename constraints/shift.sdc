# Scan shift on scan_clk

set mode shift
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# Test pins
# test_mode is high in both test modes
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while shifting, which opens both scan legs
set_case_analysis 1 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc

# PLL legs against the scan pins
# Each PLL leg's enable is a flop, so case analysis keeps clk_core_pll and clk_mem_pll alive in this
# mode. In shift the synchronized scan_en holds both PLL legs shut and only the scan legs run, so
# the scan pins, timed on scan_clk, never meet a PLL leg. Paths inside each PLL leg stay timed as in
# the functional mode.
if {$tree_built} {
  set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks {clk_core_pll clk_mem_pll}]
  set_false_path -from [get_clocks {clk_core_pll clk_mem_pll}] -to [get_ports {scan_out[*]}]
}
