set flow [file dirname [info script]]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT_DB)
source $flow/libraries.tcl
read_constraints $::env(FLOW_SDC)
source $flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Controller cells
# The pin buffer, the PLL-side clock gate and the OR gate that merges the PLL and scan clocks sit on
# every clock path of their domain, so they take SLVT cells (CLOCK_CONTROLLER_CELLS).
foreach {pattern master} $::env(CLOCK_CONTROLLER_CELLS) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

# Trunks
source $flow/clock_trunk.tcl

# Trunk wires
# Trunk nets run on M6 and M7, whose resistance is the lowest below the grid's layers (about 12
# ohm/um against 19 to 20 on M4 and M5); on run r9 they took M2 to M5 and about 60 ps a segment.
# They take the first wide width of the layers' width tables (CLOCK_TRUNK_WIDTHS) at double the
# layer's spacing, or the spacing table's figure for that width where it is larger. The extraction
# rules hold one width a layer, so the wide wire's lower resistance does not show in the extracted
# figures. A width outside the tables, such as double width, left RECTONLY router markers and
# width-rule DRC errors in run r8. The tree builder's own rule stays off for the leaves, since
# repair after the tree can stop on it (ODB-0445).
#
# The router takes a rule's spacing as given. On run r12 the rule asked for 64 nm beside a 160 nm
# wire where the M6 table asks for 72 nm, so two leaf wires sat 64 nm from the trunk with no
# router marker, and sign-off's rule check found both.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach {layer width} $::env(CLOCK_TRUNK_WIDTHS) {
  set tech_layer [$tech findLayer $layer]
  set table_spacing [$tech_layer getSpacing [ord::microns_to_dbu $width]]
  set spacing [expr {max(2 * [$tech_layer getSpacing], $table_spacing)}]
  lappend widths $layer $width
  lappend spacings $layer [ord::dbu_to_microns $spacing]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Leaves
# Below each tap side the sinks are cut in halves across the longer side until a part has at most
# CLOCK_LEAF_GATES clock gates or CLOCK_LEAF_REGISTERS registers within CLOCK_CLUSTER_DIAMETER_UM
# (a gate's clock pin is 2.2 fF, a register's 0.6 fF), and each part gets a leaf buffer at its
# centre. A side with more than CLOCK_TAP_FANOUT leaves gets one more level, so that a tap drives
# at most that many buffers. The tree builder's own trees had three levels below each tap on run
# r10 (about 80 ps at SS), where one or two serve.
proc clock_points {iterms} {
  lmap iterm $iterms {concat [list $iterm] [location_of $iterm]}
}

proc part_centre {part} {
  set xs [lmap point $part {lindex $point 1}]
  set ys [lmap point $part {lindex $point 2}]
  list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
}

proc drive_parts {net parts master prefix} {
  global clock_buffers
  set inputs {}
  foreach part $parts {
    lassign [part_centre $part] x y
    set name ${prefix}_[incr clock_buffers]
    set buffer [place_cell $name $master $x $y]
    $buffer setPlacementStatus PLACED
    set part_net [new_clock_net $name [$buffer findITerm Y]]
    foreach point $part {
      set sink [lindex $point 0]
      $sink disconnect
      $sink connect $part_net
    }
    [$buffer findITerm A] connect $net
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set clock_buffers 0
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]
set group_master [[ord::get_db] findMaster $::env(CLOCK_GROUP_CELL)]
set leaf_count 0
set group_count 0
foreach taps [list $core_taps $mem_taps] {
  dict for {tap spot} $taps {
    # Both sides of a tap get the same depth, so the register side needs delay only for a gate.
    set sides {}
    set grouped 0
    set register_tap [[[dict get $spot registers] getFirstOutput] getInst]
    foreach side {gates registers} {
      set net [dict get $spot $side]
      set sinks [lsearch -all -inline -not [sinks_of $net] [$register_tap findITerm A]]
      if {![llength $sinks]} continue
      set fanout [expr {$side eq "gates" ? $::env(CLOCK_LEAF_GATES) : $::env(CLOCK_LEAF_REGISTERS)}]
      set parts [halves [clock_points $sinks] $fanout $::env(CLOCK_CLUSTER_DIAMETER_UM)]
      set leaf_inputs [drive_parts $net $parts $leaf_master clock_leaf]
      incr leaf_count [llength $leaf_inputs]
      lappend sides $net $leaf_inputs
      if {[llength $leaf_inputs] > $::env(CLOCK_TAP_FANOUT)} {
        set grouped 1
      }
    }
    if {!$grouped} continue
    foreach {net leaf_inputs} $sides {
      set groups [halves [clock_points $leaf_inputs] $::env(CLOCK_TAP_FANOUT)]
      incr group_count [llength [drive_parts $net $groups $group_master clock_group]]
    }
  }
}
puts "Clock leaves: $leaf_count leaf buffers, $group_count group buffers"

# Macro clock pins
# Each macro gets a buffer of its own beside its clock pins of one domain, driven from its tap's gate
# side, since the buffer and the 25 fF pins take about as long as a leaf buffer and a clock gate. A clock pin of the SRAM
# views is 25 fF, and two of them on a leaf net that drove a dozen clock gates gave up to 167 ps
# of slew at TT on run r7. A register file's read and write clocks may come from different domains,
# so pins are grouped by macro and by tap, which belongs to one domain.
set macro_buffer_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_CELL)]
set macro_pins {}
foreach parked $parked_macro_pins {
  dict lappend macro_pins [list [[lindex $parked 0] getInst] [lindex $parked 1]] [lindex $parked 0]
}
set macro_buffers 0
dict for {macro pins} $macro_pins {
  set gates [lindex $macro 1]
  lassign [location_of [lindex $pins 0]] pin_x pin_y
  # The buffer goes just outside the halo on the pin's side, since no row runs over the macro.
  set box [[lindex $macro 0] getBBox]
  set west_edge [ord::dbu_to_microns [$box xMin]]
  set east_edge [ord::dbu_to_microns [$box xMax]]
  if {$pin_x - $west_edge < $east_edge - $pin_x} {
    set pin_x [expr {$west_edge - $halo - 1.0}]
  } else {
    set pin_x [expr {$east_edge + $halo + 1.0}]
  }
  set buffer [place_cell clock_macro_[incr macro_buffers] $macro_buffer_master $pin_x $pin_y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gates
  set macro_net [new_clock_net clock_macro_$macro_buffers [$buffer findITerm Y]]
  foreach pin $pins {
    $pin connect $macro_net
  }
}
puts "Macro clock buffers: $macro_buffers"

# Arrivals
# Mean arrivals below a net are read at the slow corner with the leaves' placement parasitics,
# estimated again after every round of delay buffers, since the estimate of an edited net is not. Flat
# cell names carry escapes that the timer's names don't, so sinks are matched to their timing pins
# by object.
# The trunks and the nets between tree levels run on M6 and M7, so clock wires are estimated at M6
# here: at the flow's M5 figure the long trunk segments read twice their routed delay, and taps
# were padded against a trunk that the route does not give.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -placement
set timing_pins {}
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[sta::is_clock $pin]} {
    dict set timing_pins [sta::sta_to_db_pin $pin] $pin
  }
}

proc mean_arrival {net} {
  global timing_pins
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [sinks_of $net] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_clock_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[dict exists $timing_pins $iterm]} {
        set sum [expr {$sum + [get_property [dict get $timing_pins $iterm] arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc insert_pad {net loads} {
  global pad_master pads
  lassign [location_of [lindex $loads 0]] x y
  set pad [place_cell clock_pad_[incr pads] $pad_master $x $y]
  $pad setPlacementStatus PLACED
  set padded_net [new_clock_net clock_pad_$pads [$pad findITerm Y]]
  foreach load $loads {
    $load disconnect
    $load connect $padded_net
  }
  [$pad findITerm A] connect $net
}

set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set pads 0

# Register sides
# Gated registers sit a clock gate deeper than the ungated ones of their tap. A register side whose
# mean arrival is more than half a delay buffer ahead of its tap's gated registers gets a delay
# buffer in front of its tap buffer, where it drives one pin, and we measure again.
foreach taps [list $core_taps $mem_taps] {
  dict for {tap spot} $taps {
    set registers [dict get $spot registers]
    set tap_input [[[$registers getFirstOutput] getInst] findITerm A]
    for {set round 1} {$round <= 6} {incr round} {
      estimate_parasitics -placement
      set gated [mean_arrival [dict get $spot gates]]
      set ungated [mean_arrival $registers]
      if {$gated eq "" || $ungated eq "" || $gated - $ungated < $::env(CLOCK_PAD_PS) / 2.0} break
      insert_pad [$tap_input getNet] [list $tap_input]
    }
  }
}

# Tap balancing
# Taps differ in their distance along the trunk and in the depth and load of their trees. Every tap
# whose gated registers are more than three quarters of a delay buffer ahead of the domain's latest
# tap, as measured before any delay, gets a delay buffer in front of it, and we measure again. The
# target stays fixed, so that a tap that ends a little late does not raise the others, and a tap
# may end up to a quarter of a buffer late, which adds to the insertion, or three quarters early,
# which adds only to the skew.
foreach taps [list $core_taps $mem_taps] {
  set latest ""
  for {set round 1} {$round <= 12} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {tap spot} $taps {
      set mean [mean_arrival [dict get $spot gates]]
      if {$mean eq ""} {
        set mean [mean_arrival [dict get $spot registers]]
      }
      dict set means $tap $mean
    }
    puts "Tap means, round $round: [dict map {tap mean} $means {format %.1f $mean}]"
    if {$latest eq ""} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    set padded 0
    dict for {tap mean} $means {
      if {$latest - $mean < 0.75 * $::env(CLOCK_PAD_PS)} continue
      set tap_input [[[[dict get $taps $tap gates] getFirstOutput] getInst] findITerm A]
      insert_pad [$tap_input getNet] [list $tap_input]
      incr padded
    }
    if {!$padded} break
  }
}
puts "Clock pads: $pads"
detailed_placement

# Scan order by leaf
source $flow/scan_reorder.tcl

check_supplies
write_db $::env(STAGE_DIR)/tree.odb
