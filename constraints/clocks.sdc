# Clocks for every mode; the mode file sets $mode first

# Core period of the grade
# 1000 ps for the specification's 1.0 GHz grade. A grade's own mode file sets it before sourcing
# the mode, such as func_fast.sdc with 909 ps for the 1.1 GHz grade.
if {![info exists core_period]} {
  set core_period 1000
}

# Port clocks
# clk_mem is fixed by the board memory and scan_clk by the tester, so only clk_core follows the grade.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mem -period 1250 [get_ports clk_mem]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Controller outputs
# Each controller ORs a PLL leg and a scan leg, and since the PLL leg's enable is a flop, case
# analysis never removes it. We put one generated clock per live leg on the OR output and name it
# after its master. They wait for the built tree, because two generated clocks on one pin stop the
# tree builder (CTS-0114).
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  # PLL leg of controller A, live in every mode
  create_generated_clock -name clk_core_pll -source [get_ports clk_core] -master_clock clk_core \
    -combinational -add [get_pins u_clock_ctrl_core/u_or/Y]
  # PLL leg of controller B, live in every mode
  create_generated_clock -name clk_mem_pll -source [get_ports clk_mem] -master_clock clk_mem \
    -combinational -add [get_pins u_clock_ctrl_mem/u_or/Y]
}

if {$tree_built && $mode in {shift flow}} {
  # Scan leg of controller A, opened by test_mode and scan_en
  create_generated_clock -name scan_clk_core -source [get_ports scan_clk] -master_clock scan_clk \
    -combinational -add [get_pins u_clock_ctrl_core/u_or/Y]
  # Scan leg of controller B, opened by test_mode and scan_en
  create_generated_clock -name scan_clk_mem -source [get_ports scan_clk] -master_clock scan_clk \
    -combinational -add [get_pins u_clock_ctrl_mem/u_or/Y]

  # The PLL leg stays shut while the synchronized scan_en is high, and the scan leg opens only in
  # shift, so controller A's output never carries both clocks at once.
  set_clock_groups -physically_exclusive -group [get_clocks clk_core_pll] -group [get_clocks scan_clk_core]
  # Controller B's legs are exclusive for the same reason
  set_clock_groups -physically_exclusive -group [get_clocks clk_mem_pll] -group [get_clocks scan_clk_mem]
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_core*]
set_clock_uncertainty -setup 35 [get_clocks clk_mem*]
set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [all_clocks]
