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
