# Clock trunks from the controllers to the leaf taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO_UM)

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Floorplan by query
# A bank pair's clock pins face the channel between its banks, so the channel centres are where
# the bank groups want their taps. Trunk cells between the groups' spots stay clear of the halos.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend banks [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    set bank_top [ord::dbu_to_microns [$box yMax]]
  }
}
set banks [lsort -real -index 0 $banks]
if {[llength $banks] != 8} {
  error "expected eight banks, found [llength $banks]"
}
set channels {}
foreach {west east} $banks {
  lappend channels [expr {([lindex $west 1] + [lindex $east 0]) / 2.0}]
}
lassign $channels west_outer west_inner east_inner east_outer
set middle_row [expr {($core_bottom + $core_top) / 2.0}]

# Legal spots
# A trunk cell goes on the nearest free site near its spot, FIRM, so legalisation moves the logic
# around it rather than the trunk. Well taps and other fixed cells hold their sites.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [$box xMin] [$box xMax]
  }
}

# The cell goes on the free site nearest its spot, by Manhattan distance, in any row: rows are
# searched by their distance from the spot, each within 400 sites of the spot or of its nearer end.
# Only the nearest row was searched before, and a delay buffer that found no free site there was
# left overlapping and legalized 38 um away, on trial t31. A cell with no free site within reach
# stops the stage.
proc place_cell {name master x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  move_cell $inst $x $y
  return $inst
}

proc move_cell {inst x y} {
  global rows taken dbu
  set name [$inst getName]
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set best {}
  set best_distance 1e18
  set by_distance [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $target_y)}] $row}]]
  foreach entry $by_distance {
    lassign $entry row_distance row
    if {$row_distance >= $best_distance} break
    lassign $row row_y row_left row_right orient site
    set start_x [expr {min(max($target_x, $row_left + $width / 2.0), $row_right - $width / 2.0)}]
    set column [expr {round(($start_x - $row_left - $width / 2.0) / $site)}]
    for {set step 0} {$step < 400} {incr step} {
      set left [expr {$row_left + ($column + ($step % 2 ? -($step + 1) / 2 : $step / 2)) * $site}]
      set clear [expr {$left >= $row_left && $left + $width <= $row_right}]
      if {$clear && [dict exists $taken $row_y]} {
        foreach {other_left other_right} [dict get $taken $row_y] {
          if {$left < $other_right && $left + $width > $other_left} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        set distance [expr {abs($left + $width / 2.0 - $target_x) + $row_distance}]
        if {$distance < $best_distance} {
          set best [list $row_y $left $orient]
          set best_distance $distance
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site for $name within 400 sites of ($x, $y) in any row"
  }
  lassign $best row_y left orient
  dict lappend taken $row_y $left [expr {$left + $width}]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

# A net takes its driver's name with a suffix, since a netlist simulator refuses an instance and a
# net of one name in the same module.
proc new_clock_net {name driver} {
  global block
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $driver connect $net
  return $net
}

set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set trunk_nets {}

# Trunk builder
# A trunk is a list of nodes {name parent x y}, one buffer each, parents first. Leaves are taps, and
# each tap is a pair of buffers side by side on the tap's input: one for the clock gates of its
# region and one for its ungated registers and macros. No register sits more than one tap buffer
# and one leaf buffer below its branch; the register side is delayed later, by a buffer in front
# of its tap buffer, where its registers are early against the gated ones. In run r13 the register
# side's buffer was driven by the gate side's, and the latest register saw both (24 and 43 ps).
proc trunk_parents {nodes} {
  set parents {}
  foreach node $nodes {
    dict set parents [lindex $node 1] 1
  }
  return $parents
}

proc build_trunk {domain root_net nodes} {
  global trunk_master tap_master trunk_nets
  set parents [trunk_parents $nodes]
  set nets [dict create root $root_net]
  set taps {}
  foreach node $nodes {
    lassign $node name parent x y
    set input [dict get $nets $parent]
    if {[dict exists $parents $name]} {
      set inst [place_cell ${domain}_trunk_$name $trunk_master $x $y]
      [$inst findITerm A] connect $input
      set net [new_clock_net ${domain}_trunk_$name [$inst findITerm Y]]
      dict set nets $name $net
      lappend trunk_nets $net
      continue
    }
    foreach side {gates registers} offset {-1.0 1.0} {
      set inst [place_cell ${domain}_tap${name}_$side $tap_master [expr {$x + $offset}] $y]
      [$inst findITerm A] connect $input
      dict set taps $name $side [new_clock_net ${domain}_tap${name}_$side [$inst findITerm Y]]
    }
    dict set taps $name x $x
    dict set taps $name y $y
  }
  return $taps
}

# Clock gate copies
# A gate should sit among its registers and drive them without a tree of its own: every stage after a
# gate adds to the insertion and comes off the gate's enable path. So a gate's registers are split,
# first by the tap nearest to them (a bank channel's gates also clock the slot's row register in the
# logic region, up to 180 um away, and some slot registers sit in the pair's other channel), and
# then in halves across the longer side until no part has more than CLOCK_GATE_FANOUT registers
# or spans more than CLOCK_GATE_SPAN_UM (width plus height).
# Each part gets its own copy of the gate at its centre, with the same enable and test enable.
proc region_of {x y taps} {
  set nearest 0
  set nearest_distance 1e9
  for {set index 0} {$index < [llength $taps]} {incr index} {
    lassign [lrange [lindex $taps $index] 2 3] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + 0.25 * abs($tap_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  return $nearest
}

proc halves {points limit {span 1e9}} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && $width + $height <= $span || [llength $points] < 2} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set middle [expr {[llength $points] / 2}]
  return [concat [halves [lrange $points 0 [expr {$middle - 1}]] $limit $span] \
    [halves [lrange $points $middle end] $limit $span]]
}

proc split_clock_gates {root_net nodes} {
  # The taps are the nodes that drive no other node.
  set parents [trunk_parents $nodes]
  set taps [lmap node $nodes {expr {[dict exists $parents [lindex $node 0]] ? [continue] : $node}}]
  set copies 0
  foreach iterm [sinks_of $root_net] {
    set gate [$iterm getInst]
    if {![is_clock_gate $gate]} continue
    set regions {}
    foreach sink [sinks_of [[$gate findITerm GCLK] getNet]] {
      lassign [location_of $sink] x y
      dict lappend regions [region_of $x $y $taps] [list $sink $x $y]
    }
    set parts {}
    dict for {region points} $regions {
      lappend parts {*}[halves $points $::env(CLOCK_GATE_FANOUT) $::env(CLOCK_GATE_SPAN_UM)]
    }
    # With CLOCK_GATE_CELL set, every gate and copy takes that cell: an ICGx2 with 9 to 12
    # registers gave up to 75 ps of slew at TT, against the 60 ps that the clock pins may see.
    if {$::env(CLOCK_GATE_CELL) ne ""} {
      $gate swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    }
    set copy $gate
    foreach part $parts {
      set xs [lmap point $part {lindex $point 1}]
      set ys [lmap point $part {lindex $point 2}]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
      if {$copy eq $gate} {
        $gate setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        set copy ""
        continue
      }
      set name "[$gate getName]_[incr copies]"
      set copy [place_cell $name [$gate getMaster] $x $y]
      $copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [new_clock_net $name [$copy findITerm GCLK]]
      foreach point $part {
        set sink [lindex $point 0]
        $sink disconnect
        $sink connect $copy_net
      }
    }
  }
  return $copies
}

# Sinks to taps
# Every sink of the controller output moves to its nearest tap, clock gates to the gate side and the
# rest to the register side. Macro clock pins are parked until the leaves are built, since the tree
# builder would give them a macro tree of their own.
#
# A unit named in CLOCK_UNITS (a prefix; each index, such as u_pipeline/g_port[2], is one unit)
# keeps its ungated registers under one tap: the tap nearest to most of them. On run r21 a port's
# state machine sat on the register sides of taps 5m and 4n, whose clocks came 60 ps apart, and its
# worst path (wait_quarter to state) was the block's worst at 1.0 GHz. Its clock gates stay at their
# nearest taps: moved with their units on run r22, they took tap 5n's gate side from 20 to 36 pins
# and its latest arrival from 338.7 to 350.3 ps before balancing, and the balanced tree from 338.7
# to 352.3 ps.
set parked_macro_pins {}

proc unit_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $::env(CLOCK_UNITS) {
    if {[regexp "^${prefix}\\\[\[0-9\]+\\\]" $name unit]} {
      return $unit
    }
  }
  return ""
}

proc nearest_tap {iterm taps} {
  lassign [location_of $iterm] x y
  set nearest_distance 1e9
  dict for {tap spot} $taps {
    set distance [expr {abs([dict get $spot x] - $x) + 0.25 * abs([dict get $spot y] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $tap
      set nearest_distance $distance
    }
  }
  return $nearest
}

proc attach_sinks {sinks taps} {
  global parked_macro_pins
  set votes {}
  set chosen {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set tap [nearest_tap $iterm $taps]
    dict set chosen $iterm $tap
    set unit [expr {[[$inst getMaster] isBlock] || [is_clock_gate $inst] ? "" : [unit_of $inst]}]
    if {$unit ne ""} {
      dict incr votes $unit,$tap
    }
  }
  set unit_taps {}
  dict for {key count} $votes {
    lassign [split $key ,] unit tap
    if {![dict exists $unit_taps $unit] || $count > [lindex [dict get $unit_taps $unit] 1]} {
      dict set unit_taps $unit [list $tap $count]
    }
  }
  set moved 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set tap [dict get $chosen $iterm]
    set unit [expr {[[$inst getMaster] isBlock] || [is_clock_gate $inst] ? "" : [unit_of $inst]}]
    if {$unit ne "" && [lindex [dict get $unit_taps $unit] 0] ne $tap} {
      set tap [lindex [dict get $unit_taps $unit] 0]
      incr moved
    }
    set nearest [dict get $taps $tap]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
      lappend parked_macro_pins [list $iterm [dict get $nearest gates] [dict get $nearest registers]]
    } elseif {[is_clock_gate $inst]} {
      $iterm connect [dict get $nearest gates]
    } else {
      $iterm connect [dict get $nearest registers]
    }
  }
  dict for {unit entry} $unit_taps {
    puts "Clock unit $unit: registers under tap [lindex $entry 0] ([lindex $entry 1] of them nearest to it)"
  }
  puts "Clock units: $moved registers moved to their unit's tap"
}

# clk_core trunk
# A strong driver beside the controller's OR gate carries the clock east along the middle row, and
# two repeaters carry it on, so that the farthest tap is about 400 um of wire and three trunk stages
# from the OR gate, with no segment much longer than the 150 um at which a repeated M6 wire has its
# least delay per um. The segments carry few loads: the two west bank taps on the driver's wire,
# the second repeater alone on the first repeater's, and the two east bank taps on the second
# repeater's. A tap pin or stub on the trunk delays every tap beyond it; with all the logic taps on
# the last segment, the farthest tap's input saw about 100 ps of slew at SS. The tree balanced at
# the centre on run r10 took about 520 um and four stages to its farthest tap.
#
# The logic branches have a repeater of their own beside the first one, on the driver's wire: one
# branch buffer for the taps of logic columns 3 and 4, and another, beside the second repeater, for
# those of columns 5 and 6. Where a branch's load is cut in parts (see the clock tree stage), its
# copies load this repeater and not the way to the east bank taps; with the copies on the first
# repeater's wire, the east bank taps' inputs came 9 ps later on trial t22.
set core_root [[sta::sta_to_db_pin [get_pins u_clock_ctrl_core/u_or/Y]] getNet]
lassign [location_of [sta::sta_to_db_pin [get_pins u_clock_ctrl_core/u_or/Y]]] root_x root_y
set tap_step [expr {$east_outer - $east_inner}]
set tap_spots {}
for {set tap 1} {$tap <= 4} {incr tap} {
  lappend tap_spots [expr {$west_outer + ($tap - 1) * $tap_step}]
}
for {set tap 5} {$tap <= 8} {incr tap} {
  lappend tap_spots [expr {$east_outer - (8 - $tap) * $tap_step}]
}
lassign $tap_spots tap_1 tap_2 tap_3 tap_4 tap_5 tap_6 tap_7 tap_8
set driver_x [expr {$root_x + 2.0}]
set repeater_west_x [expr {$driver_x + ($tap_8 - $driver_x) / 3.0}]
set repeater_east_x [expr {$driver_x + 2.0 * ($tap_8 - $driver_x) / 3.0}]

set core_nodes [list \
  [list driver root $driver_x $middle_row] \
  [list repeater_west driver $repeater_west_x $middle_row] \
  [list repeater_logic driver $repeater_west_x $middle_row] \
  [list repeater_east repeater_west $repeater_east_x $middle_row] \
  [list logic_west repeater_logic [expr {($tap_3 + $tap_4) / 2.0}] $middle_row] \
  [list logic_east repeater_logic $repeater_east_x $middle_row] \
  [list 1 driver $tap_1 $middle_row] \
  [list 2 driver $tap_2 $middle_row] \
  [list 7 repeater_east $tap_7 $middle_row] \
  [list 8 repeater_east $tap_8 $middle_row]]
# The four logic columns hold five sixths of the registers, so each is cut into CLOCK_LOGIC_ROWS
# taps from south to north (s, m, n for three; numbered from 1 in the south for other counts), and
# every tap drives its leaves directly.
if {![string is integer -strict $::env(CLOCK_LOGIC_ROWS)] || $::env(CLOCK_LOGIC_ROWS) < 1} {
  error "CLOCK_LOGIC_ROWS must be a positive integer, not '$::env(CLOCK_LOGIC_ROWS)'"
}
if {$::env(CLOCK_LOGIC_ROWS) <= 3} {
  set row_names [dict get {1 m 2 {s n} 3 {s m n}} $::env(CLOCK_LOGIC_ROWS)]
} else {
  set row_names {}
  for {set row 1} {$row <= $::env(CLOCK_LOGIC_ROWS)} {incr row} {
    lappend row_names r$row
  }
}
set row_height [expr {($core_top - $core_bottom) / $::env(CLOCK_LOGIC_ROWS)}]
foreach tap {3 4 5 6} parent {logic_west logic_west logic_east logic_east} {
  set x [set tap_$tap]
  foreach row $row_names {
    set y [expr {$core_bottom + ([lsearch $row_names $row] + 0.5) * $row_height}]
    lappend core_nodes [list $tap$row $parent $x $y]
  }
}

split_clock_gates $core_root $core_nodes
set core_sinks [sinks_of $core_root]
set core_taps [build_trunk core $core_root $core_nodes]
attach_sinks $core_sinks $core_taps

# clk_mem trunk
# clk_mem clocks only the south band of the logic region. Its trunk runs from the driver a few rows
# below the clk_core trunk to a repeater just east of the west banks, and on to a split between two
# taps, each at the centre of one half of the sinks. Unrepeated, the 220 um from driver to split
# left about 140 ps of slew at the split.
set mem_root [[sta::sta_to_db_pin [get_pins u_clock_ctrl_mem/u_or/Y]] getNet]
set mem_leaves {}
foreach iterm [sinks_of $mem_root] {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    lappend mem_leaves {*}[sinks_of [[$inst findITerm GCLK] getNet]]
  } else {
    lappend mem_leaves $iterm
  }
}
set points [lsort -real -index 0 [lmap iterm $mem_leaves {location_of $iterm}]]
set half [expr {[llength $points] / 2}]
set mem_spots {}
foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $part {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend mem_spots [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
}
lassign $mem_spots mem_west mem_east
set mem_split_x [expr {([lindex $mem_west 0] + [lindex $mem_east 0]) / 2.0}]
set mem_split_y [expr {([lindex $mem_west 1] + [lindex $mem_east 1]) / 2.0}]
set mem_row [expr {$middle_row - 8.0}]

lassign [location_of [sta::sta_to_db_pin [get_pins u_clock_ctrl_mem/u_or/Y]]] root_x root_y
set mem_nodes [list \
  [list driver root [expr {$root_x + 2.0}] $mem_row] \
  [list repeater driver [expr {[lindex [lindex $banks 3] 1] + $halo + 3.0}] $mem_row] \
  [list split repeater $mem_split_x $mem_split_y] \
  [list 1 split [lindex $mem_west 0] $mem_split_y] \
  [list 2 split [lindex $mem_east 0] $mem_split_y]]

split_clock_gates $mem_root $mem_nodes
set mem_sinks [sinks_of $mem_root]
set mem_taps [build_trunk mem $mem_root $mem_nodes]
attach_sinks $mem_sinks $mem_taps
