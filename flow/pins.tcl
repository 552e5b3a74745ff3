# Pin placement
# Ports 0 to 7 go west to east on the north edge and the AXI master on the south edge, both over
# the logic region, so each port's registers can sit under its own pins. Clocks, resets and test
# pins enter at the west end beside the clock controllers.

set block [ord::get_db_block]
set all_pins [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]

# Pins whose names match one of the patterns, in the order of the patterns
proc pins_matching {patterns} {
  global all_pins
  set found {}
  foreach pattern $patterns {
    foreach name [lsearch -all -inline -glob $all_pins $pattern] {
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

set north [pins_matching $::env(PINS_NORTH)]
set south [pins_matching $::env(PINS_SOUTH)]
set west [pins_matching $::env(PINS_WEST)]
set missing [lmap name $all_pins { expr {$name in [concat $north $south $west] ? [continue] : $name} }]
if {[llength $missing]} {
  error "pins without a side: $missing"
}

# Memory ports, north
set slice [expr {($logic_right - $logic_left) / 8}]
for {set port 0} {$port < 8} {incr port} {
  set order {}
  foreach signal {req_valid req_ready req_op req_addr req_wdata req_wstrb rsp_valid rsp_rdata stall} {
    lappend order p${port}_$signal "p${port}_${signal}\\\[*"
  }
  set names [lmap name [pins_matching $order] { expr {$name in $north ? $name : [continue]} }]
  set from [expr {$logic_left + $port * $slice}]
  set_io_pin_constraint -pin_names $names -region top:$from-[expr {$from + $slice}] -group -order
}

# AXI master, south
set names [lmap name [pins_matching {axi_ar* axi_r* axi_aw* axi_w* axi_b*}] { expr {$name in $south ? $name : [continue]} }]
set_io_pin_constraint -pin_names $names -region bottom:$logic_left-$logic_right -group -order

# Clocks, resets and test, west
# Clocks first, nearest the controllers in the middle of the edge.
set names [lmap name [pins_matching {clk_core clk_mem scan_clk rst_* test_mode scan_en scan_in* scan_out*}] {
  expr {$name in $west ? $name : [continue]}
}]
set middle [expr {($core_bottom + $core_top) / 2}]
set_io_pin_constraint -pin_names $names -region left:[expr {$middle - 20}]-[expr {$middle + 20}] -group -order

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
