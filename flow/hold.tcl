# Hold repair of the clock tree and ECO stages

# Hold repair puts its buffer at the first driver along the failing path that has a failing load.
# For a port input that driver is the port itself, whose net has only its input buffer as a load,
# so the buffer delayed every register behind the port, long paths included. On run r12 this put
# an HB4xp67 and two BUFx2 (197 ps at SS) ahead of the base adder of port 7 for the short path to
# its skid buffer, and seven adder endpoints missed setup by up to 25.9 ps. With the port nets held,
# the buffer goes behind the input buffer and drives only the loads that fail hold.
proc repair_hold {margin args} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isDoNotTouch]} {
      lappend held [$net getName]
    }
  }
  set_dont_touch [get_nets $held]

  # The kit's hold buffers fall under the dont-use pattern of the thin cells, and without them hold
  # repair strings BUFx2 cells. They are allowed for this step alone; on r10's tree they took 4,830
  # cells where BUFx2 took 10,318, for two thirds of the area.
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $::env(HOLD_CELLS)

  unset_dont_touch [get_nets $held]
  puts "hold repair held [llength $held] input port nets"
}

# Hold on the scan chain links
# repair_timing -hold declines a buffer where the driver's worst setup slack would fall below zero.
# At 909 ps the bank channels' slot registers feed the banks' write data with a few ps of setup,
# and their links to the next slot register's SI fail hold by up to 269 ps at FF: on run r22's first
# tree the repair inserted 53 hold buffers and left hold at -68.8 ps (r21 at 1000 ps: 2,148 and
# +10.0). Allowed to break setup, it mended hold with 3,849 buffers but put some on the port
# inputs' adder paths, and setup fell to -179.3 ps at SS (port 5's head_sum). A link into SI is
# timed only through the scan input, so a delay cell on the SI branch alone delays no functional
# path: each SI endpoint still under the margin gets a hold cell in front of its pin, a round at
# a time, until it meets the margin or has had ROUNDS cells.
proc repair_chain_hold {margin {rounds 4}} {
  set master [lindex $::env(HOLD_CELLS) end]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SI"} continue
      # A pin can end one path per corner
      dict set pins [get_full_name $pin] 1
    }
    if {![dict size $pins]} break
    foreach name [dict keys $pins] {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set buffer chain_hold_[incr inserted]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net $net -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name ${buffer}_net
    }
    estimate_parasitics -placement
    puts "chain hold round [expr {$round + 1}]: [dict size $pins] scan inputs under $margin ps"
  }
  puts "chain hold: $inserted cells of $master on scan inputs"
  return $inserted
}
