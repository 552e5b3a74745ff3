# Paths between unrelated clocks, and asynchronous inputs

# Core to memory clock
# clk_core and clk_mem come from separate PLLs with no fixed phase, and every path between them ends
# in a synchronizer or in a FIFO word that is read only after its Gray pointer has crossed. We bound
# them to one core period of the grade (1000 or 909 ps), so a pointer never has two codes in flight
# and a word has settled before its pointer is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core*] -to [get_clocks clk_mem*]
# Hold has no meaning on these asynchronous paths
set_false_path -hold -from [get_clocks clk_core*] -to [get_clocks clk_mem*]

# Memory to core clock
# Same bound the other way, for the fill data FIFO, its pointers and the reset status.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_mem*] -to [get_clocks clk_core*]
# Hold has no meaning on these asynchronous paths
set_false_path -hold -from [get_clocks clk_mem*] -to [get_clocks clk_core*]

# Scan legs against the other PLL leg
# In shift a controller's scan leg meets the other controller's PLL leg, which has no fixed phase
# to scan_clk, across the same FIFOs and synchronizers.
if {$tree_built && $mode in {shift flow}} {
  foreach {scan_leg other_side} {scan_clk_core clk_mem* scan_clk_mem clk_core*} {
    # Bounded like the functional crossings
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $scan_leg] -to [get_clocks $other_side]
    # Hold has no meaning on these asynchronous paths
    set_false_path -hold -from [get_clocks $scan_leg] -to [get_clocks $other_side]
    # Bounded like the functional crossings, the other way
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $other_side] -to [get_clocks $scan_leg]
    # Hold has no meaning on these asynchronous paths
    set_false_path -hold -from [get_clocks $other_side] -to [get_clocks $scan_leg]
  }
}

# Scan legs against each other
# In shift both controllers pass scan_clk, but the chains never leave their controller's tree, so
# every path between the two scan legs is a functional crossing that ends on a scan flop's D pin.
# While scan_en is high a scan flop takes SI and not D; the scan shift simulation asserts this on
# every chain flop of the routed netlist, since a flop that took D would spoil the pattern read at
# scan_out. The timer keeps the D pin's checks under case analysis on scan_en, so the shift mode
# needs these paths cut as much as the repair mode, where scan_en is free.
if {$tree_built && $mode in {shift flow}} {
  set_false_path -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_mem]
  set_false_path -from [get_clocks scan_clk_mem] -to [get_clocks scan_clk_core]
}

# Count registers to pulse counters
# Inside each controller the count register runs on the raw scan clock and the pulse counter on
# the raw PLL clock. The counter loads the count two PLL cycles after scan_en has passed its
# synchronizer, so one core period is enough.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_mem}]
# Hold has no meaning on this asynchronous path
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_mem}]

# Reset pins
# rst_core_n and rst_mem_n assert asynchronously and release through reset synchronizers. We keep
# their nets inside one core period, so a release reaches every synchronizer in the same cycle.
# In the test modes the pins bypass the synchronizers and drive every register's synchronous reset
# directly. The tester changes them only while all clocks are stopped, so there half a scan period
# is enough. The repair mode leaves test_mode free, so it carries the bypass and takes that bound.
set reset_bound [expr {$mode eq "func" ? $core_period : 5000}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n}]
# Hold has no meaning on an asynchronous pin
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]

# Chain heads and ends against the PLL legs
# Once the chains are stitched, scan_in reaches each chain's first register and scan_out follows its
# last one. Those registers also run on a PLL leg, which has no fixed phase to scan_clk, and the
# timer does not drop a scan input when scan_en is held low. In shift the PLL legs stay alive under
# case analysis, since their enables are flops, though the synchronized scan_en holds them shut. The
# tester drives and reads these pins only in shift, on scan_clk, so we bound the paths to one scan
# period in every mode, which leaves half of it beside the pins' external delay.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks {clk_core* clk_mem*}]
# Hold has no meaning against an unrelated tester clock
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks {clk_core* clk_mem*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_core* clk_mem*}] -to [get_ports {scan_out[*]}]
# Hold has no meaning against an unrelated tester clock
set_false_path -hold -from [get_clocks {clk_core* clk_mem*}] -to [get_ports {scan_out[*]}]
