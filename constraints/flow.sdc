# Repair mode for the flow from clock tree synthesis on

# The flow repairs setup and hold in one session, so this mode leaves test_mode and scan_en free and
# carries both legs of each controller. Shift paths along the chains then get hold repair beside the
# functional ones. Sign-off reads the three mode files instead.
set mode flow
set constraints [file dirname [info script]]

# Grade
# One layout is signed off at the specification's 1.0 GHz and at the 1.1 GHz grade, so the flow
# builds it for the faster one: clk_core at 909 ps, and every bound that stands for one core
# period at 909 ps too. Paths that meet 909 ps meet 1000 ps with the same clock tree.
set core_period 909

source $constraints/clocks.sdc

# Port clocks before the tree
# Until the controllers' generated clocks exist, clk_core, clk_mem and scan_clk all reach the
# registers through the controllers' OR gates. A register takes only one of them at a time, so
# paths between the scan clock and a PLL clock are not timed here.
if {!$tree_built} {
  set_clock_groups -logically_exclusive -group [get_clocks {clk_core clk_mem}] -group [get_clocks scan_clk]
}

source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc

# Test pins
# Sign-off times each mode with test_mode and scan_en fixed. Here both are left free for the repairs.
# test_mode holds still while any clock runs, so it gets half a scan period to reach every pin.
# scan_en falls with the PLL clocks running at the start of a capture, and the first pulse comes
# three PLL cycles after the fall has passed u_sync_scan_en, so the fall must reach every SE pin
# within two core periods (the shorter PLL period). The scan_en check measures it on the final layout.
set_input_delay 0 -clock scan_clk [get_ports {test_mode scan_en}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports test_mode]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports scan_en]
# Hold cannot bind on either pin: test_mode changes only with every clock stopped, and scan_en
# changes only while the flops and gates that it reaches get no edge (the clock controllers pass
# their first pulse three PLL cycles after the fall, and the tester raises it after the last pulse).
set_false_path -hold -from [get_ports {test_mode scan_en}]

# Grade
# The period is taken afresh by every mode file, so that a later file read in the same session
# starts from the specification's grade again.
unset core_period
