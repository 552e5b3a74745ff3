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
# every clock path of their domain, so they take SLVT cells (CLOCK_CONTROLLER_CELLS). The OR gate
# is an OR2x6: at SS it takes 18.8 ps into the trunk driver against the OR2x2's 22.2, with 12 ps of
# output slew against 20 (the Liberty tables at 8 ps of input slew and 3 fF), for 0.5 fF more on the
# clock gate that drives it.
foreach {pattern master} $::env(CLOCK_CONTROLLER_CELLS) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

# Trunks
source $flow/clock_trunk.tcl

# Leaves
# Below each tap side the sinks are cut in halves across the longer side until a part has at most
# CLOCK_LEAF_GATES clock gates or CLOCK_LEAF_REGISTERS registers within CLOCK_CLUSTER_DIAMETER_UM
# (a gate's clock pin is 2.2 fF, a register's 0.6 fF), and each part gets a leaf buffer at its
# centre. A register leaf of 16 within 20 um is about 10 fF of pins and 5 fF of wire; on run r13 a
# leaf of 18 registers took 39 ps and on r12 one of 27 took 52 ps, most of it in the leaf net's wire.
# Leaf nets drive registers and so route on the signal layers, mostly M2 and M3: a net of 20 um
# gains nothing from the clock layers' lower resistance and would pay two via stacks of about
# 125 ohm to reach them.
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
set leaf_count 0
# Taps without sinks
# A tap that is nearest to no sink, as a fourth row of taps can be, is removed with its buffers, and
# the log says so. On such a tap the balancing below had no arrival to compare and the stage
# stopped.
foreach taps_name {core_taps mem_taps} {
  dict for {tap spot} [set $taps_name] {
    set gate_buffer [[[dict get $spot gates] getFirstOutput] getInst]
    set register_buffer [[[dict get $spot registers] getFirstOutput] getInst]
    if {[llength [sinks_of [dict get $spot gates]]] || [llength [sinks_of [dict get $spot registers]]]} continue
    puts "Tap $tap of [string map {_taps {}} $taps_name] has no clock sinks and is removed"
    foreach side {gates registers} {
      odb::dbNet_destroy [dict get $spot $side]
    }
    odb::dbInst_destroy $gate_buffer
    odb::dbInst_destroy $register_buffer
    dict unset $taps_name $tap
  }
}

# A register side that fits one leaf hangs from its gate side's buffer, as the gate's stand-in, and
# its buffer drives the registers itself, as a leaf buffer would: its registers are then a tap buffer
# and a buffer below the branch, like the gated ones, and the branch or trunk sees one pin less. Each
# bank tap has one or two ungated registers, and their own tap buffer on the trunk's last segment
# slowed both bank taps there.
set small_sides 0
foreach taps [list $core_taps $mem_taps] {
  dict for {tap spot} $taps {
    set register_input [[[[dict get $spot registers] getFirstOutput] getInst] findITerm A]
    set small [expr {[llength [sinks_of [dict get $spot registers]]] <= $::env(CLOCK_LEAF_REGISTERS)}]
    if {$small} {
      $register_input disconnect
      $register_input connect [dict get $spot gates]
      incr small_sides
    }
    foreach side {gates registers} {
      if {$side eq "registers" && $small} continue
      set net [dict get $spot $side]
      set sinks [lsearch -all -inline -not [sinks_of $net] $register_input]
      if {![llength $sinks]} continue
      set fanout [expr {$side eq "gates" ? $::env(CLOCK_LEAF_GATES) : $::env(CLOCK_LEAF_REGISTERS)}]
      set parts [halves [clock_points $sinks] $fanout $::env(CLOCK_CLUSTER_DIAMETER_UM)]
      incr leaf_count [llength [drive_parts $net $parts $leaf_master clock_leaf]]
    }
  }
}
puts "Clock leaves: $leaf_count leaf buffers; register sides behind their gate side: $small_sides"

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

# Tap and branch loads
# A BUFx24 SLVT's delay grows by 0.23 ps per fF of load at SS, but its output slew by 1.2 ps per fF,
# and each ps of slew at the next buffer's input costs that buffer 0.16 to 0.22 ps, so every fF on a
# tap or branch net costs about 0.45 ps before its wire. r12 and t18 each lost about 40 ps in tap
# nets of 60 to 72 fF, and t18's branch lost 67 ps on 10 loads. A tap side or branch whose load,
# its pins' capacitance and the wire of a rectilinear spanning tree at CLOCK_WIRE_FF_PER_UM,
# exceeds CLOCK_TAP_LOAD_FF or CLOCK_BRANCH_LOAD_FF is cut in halves across its longer side until
# each part is within it, and each part gets a buffer of its own on the same input: a branch's
# beside the first, a tap side's at its part spot (below). So a logic third may have two or three
# tap buffers, each one stage below its branch, where r13 put a second in series.
set pin_capacitances {}
proc pin_capacitance {iterm} {
  global pin_capacitances
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $pin_capacitances $key]} {
    set lib_pins [get_lib_pins -quiet $key]
    if {![llength $lib_pins]} {
      error "no Liberty pin $key for a clock load"
    }
    dict set pin_capacitances $key [get_property [lindex $lib_pins 0] capacitance]
  }
  return [dict get $pin_capacitances $key]
}

# Prim's spanning tree over the driver and the loads, in um of Manhattan distance
proc spanning_length {xys} {
  set length 0.0
  set tree [list [lindex $xys 0]]
  set rest [lrange $xys 1 end]
  set distances [lmap xy $rest {expr {abs([lindex $xy 0] - [lindex $tree 0 0]) + abs([lindex $xy 1] - [lindex $tree 0 1])}}]
  while {[llength $rest]} {
    set best [lsearch -exact -real $distances [tcl::mathfunc::min {*}$distances]]
    set length [expr {$length + [lindex $distances $best]}]
    set added [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    set distances [lreplace $distances $best $best]
    set distances [lmap xy $rest distance $distances {
      expr {min($distance, abs([lindex $xy 0] - [lindex $added 0]) + abs([lindex $xy 1] - [lindex $added 1]))}
    }]
  }
  return $length
}

proc part_load {driver_xy part} {
  set load [expr {$::env(CLOCK_WIRE_FF_PER_UM) * [spanning_length [concat [list $driver_xy] [lmap point $part {lrange $point 1 2}]]]}]
  foreach point $part {
    set load [expr {$load + [pin_capacitance [lindex $point 0]]}]
  }
  return $load
}

proc load_halves {driver_xy points limit} {
  if {[llength $points] < 2 || [part_load $driver_xy $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set middle [expr {[llength $points] / 2}]
  return [concat [load_halves $driver_xy [lrange $points 0 [expr {$middle - 1}]] $limit] \
    [load_halves $driver_xy [lrange $points $middle end] $limit]]
}

# Part spots
# A tap side's parts start at the tap's spot, and each moves toward the centre of its own loads on
# each axis where that also brings it nearer its source, the buffer that drives the tap: there
# both the wire from the source and the part's own net get shorter. On other axes it stays, since
# moving there only trades one wire for the other, and half way across (trial t46) cost the
# latest tap 6 ps on the placement estimate. On run r19 the copies of taps 5m and 5n stood at the
# tap column west of their leaves, with the branch that feeds them east of both, so their wires
# ran out and back: 16.8 ps of wire from tap 5m's copy to the latest register's leaf.
#
# Only one part a side stays at the side's spot. On r19 tap 4m had six BUFx24 side by side there,
# and sign-off read 3.04% of static drop on VDD and 3.27% on VSS against 2.5% (r13, with two:
# 2.37% and 2.39%). A further part that would stay, or move less than 2 um, goes half way toward its
# loads' centre across its source's direction, so the wire from the source grows little: half way on
# both axes (trial t49) lengthened tap 4m's branch until it was cut in three, and the latest tap
# came 1.4 ps later on the placement estimate.
proc stays {spot moved} {
  expr {abs([lindex $moved 0] - [lindex $spot 0]) + abs([lindex $moved 1] - [lindex $spot 1]) < 2.0}
}

proc part_spot {spot source part {crowded 0}} {
  if {![llength $part]} {
    return $spot
  }
  set centre [part_centre $part]
  set moved [lmap t $spot s $source c $centre {
    expr {($c - $t) * ($s - $t) > 0 ? $t + ($c > $t ? 1 : -1) * min(abs($c - $t), abs($s - $t)) : $t}
  }]
  if {$crowded && [stays $spot $moved]} {
    set axis [expr {abs([lindex $source 0] - [lindex $spot 0]) >= abs([lindex $source 1] - [lindex $spot 1]) ? 1 : 0}]
    lset moved $axis [expr {([lindex $spot $axis] + [lindex $centre $axis]) / 2.0}]
  }
  return $moved
}

# Returns the output nets of the driver and of its new copies; with move set, every part's buffer,
# the driver's own too, goes to its part spot.
proc split_driver {driver limit prefix {move 0}} {
  set net [[$driver findITerm Y] getNet]
  set driver_xy [location_of [$driver findITerm Y]]
  set points [clock_points [sinks_of $net]]
  set parts [load_halves $driver_xy $points $limit]
  puts [format "Load of %s: %.1f fF on %d pins, %d part(s)" [$driver getName] [part_load $driver_xy $points] [llength $points] [llength $parts]]
  set nets [list $net]
  set input [[$driver findITerm A] getNet]
  set source_xy [location_of [$input getFirstOutput]]
  set crowded 0
  if {$move} {
    set spot [part_spot $driver_xy $source_xy [lindex $parts 0]]
    if {$spot ne $driver_xy} {
      move_cell $driver {*}$spot
    }
    set crowded [stays $driver_xy $spot]
  }
  set copy 0
  foreach part [lrange $parts 1 end] {
    set name ${prefix}_[incr copy]
    set spot $driver_xy
    if {$move} {
      set spot [part_spot $driver_xy $source_xy $part $crowded]
      if {[stays $driver_xy $spot]} {
        set crowded 1
      }
    }
    set buffer [place_cell $name [$driver getMaster] {*}$spot]
    [$buffer findITerm A] connect $input
    set part_net [new_clock_net $name [$buffer findITerm Y]]
    foreach point $part {
      set sink [lindex $point 0]
      $sink disconnect
      $sink connect $part_net
    }
    lappend nets $part_net
  }
  return $nets
}

# Each tap keeps its sides' nets and the input pins by which it hangs on its branch.
set tap_sides {}
set split_taps 0
foreach domain {core mem} taps [list $core_taps $mem_taps] {
  dict for {tap spot} $taps {
    foreach side {gates registers} {
      set driver [[[dict get $spot $side] getFirstOutput] getInst]
      set nets [split_driver $driver $::env(CLOCK_TAP_LOAD_FF) ${domain}_tap${tap}_$side 1]
      incr split_taps [expr {[llength $nets] - 1}]
      dict set tap_sides $domain $tap $side $nets
    }
  }
}
set split_branches 0
foreach domain {core mem} nodes [list $core_nodes $mem_nodes] {
  set parents [trunk_parents $nodes]
  foreach node $nodes {
    set name [lindex $node 0]
    if {![dict exists $parents $name]} continue
    set children [lmap child $nodes {expr {[lindex $child 1] eq $name ? [lindex $child 0] : [continue]}}]
    if {[llength [lmap child $children {expr {[dict exists $parents $child] ? $child : [continue]}}]]} continue
    set driver [[ord::get_db_block] findInst ${domain}_trunk_$name]
    set nets [split_driver $driver $::env(CLOCK_BRANCH_LOAD_FF) ${domain}_trunk_$name]
    incr split_branches [expr {[llength $nets] - 1}]
    lappend trunk_nets {*}[lrange $nets 1 end]
  }
}
puts "Tap buffers added by load: $split_taps; branch buffers added by load: $split_branches"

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

# Arrivals
# Arrivals below a net are read at the slow corner with the leaves' placement parasitics,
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

# Arrivals at every timing sink below the given nets, through buffers and clock gates
proc arrivals {nets} {
  global timing_pins
  set found {}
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
        lappend found [get_property [dict get $timing_pins $iterm] arrival_max_rise]
      }
    }
  }
  return $found
}

proc latest {nets} {
  set found [arrivals $nets]
  return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : ""}]
}

# A delay buffer beside the first of the loads, driving them all
proc insert_pad {loads} {
  global pad_master pads
  set net [[lindex $loads 0] getNet]
  lassign [location_of [lindex $loads 0]] x y
  # A delay buffer stays FIRM, like the trunk, so that legalization keeps it where it was measured.
  set pad [place_cell clock_pad_[incr pads] $pad_master $x $y]
  set padded_net [new_clock_net clock_pad_$pads [$pad findITerm Y]]
  foreach load $loads {
    $load disconnect
    $load connect $padded_net
  }
  [$pad findITerm A] connect $net
  return [$pad findITerm A]
}

proc input_pins {nets} {
  lmap net $nets {[[$net getFirstOutput] getInst] findITerm A}
}

set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set pads 0

# Balancing
# Delay buffers go only where the latest sink below them is early, since any on the domain's
# latest path counts in full. On run r13 taps were levelled by the mean arrival of their gated
# registers, and tap 4m, early by its mean but slow below its tap, got a delay buffer of 37 ps onto
# the latest register's path. Every comparison here is of latest sinks, measured again after each
# round of delay buffers.
#
# Register sides: gated registers sit a clock gate deeper than the ungated ones of their tap. A
# register side whose latest sink is more than a delay buffer (CLOCK_PAD_PS) ahead of its gate
# side's gets a delay buffer in front of its tap buffers. A delay buffer in front of two to four tap
# buffers takes 16 to 22 ps, so a side padded at three quarters of a buffer, as in r13, could end
# 8 ps late.
set entries {}
foreach domain {core mem} {
  dict for {tap sides} [dict get $tap_sides $domain] {
    set gate_entries [input_pins [dict get $sides gates]]
    set register_entries [input_pins [dict get $sides registers]]
    for {set round 1} {$round <= 6} {incr round} {
      estimate_parasitics -placement
      set gated [latest [dict get $sides gates]]
      set ungated [latest [dict get $sides registers]]
      if {$gated eq "" || $ungated eq "" || $gated - $ungated < $::env(CLOCK_PAD_PS)} break
      set register_entries [list [insert_pad $register_entries]]
    }
    # The tap hangs on its branch by the pins that share the gate side's input net.
    set tap_input [[lindex $gate_entries 0] getNet]
    dict set entries $domain $tap [lmap pin [concat $gate_entries $register_entries] {
      expr {[$pin getNet] eq $tap_input ? $pin : [continue]}
    }]
  }
}

# Taps: each tap's latest sink is compared with the domain's latest, as measured before any tap is
# delayed. A tap whose latest sink is more than a delay buffer ahead gets a delay buffer in front of
# all its tap buffers, and we measure again. The target stays fixed, so that a tap that ends a
# little late does not raise the others; a tap may end a few ps late, which adds to the insertion,
# or up to a buffer early, which adds only to the skew.
foreach domain {core mem} {
  set target ""
  for {set round 1} {$round <= 12} {incr round} {
    estimate_parasitics -placement
    set latests {}
    dict for {tap sides} [dict get $tap_sides $domain] {
      dict set latests $tap [latest [concat [dict get $sides gates] [dict get $sides registers]]]
    }
    puts "$domain tap latest arrivals, round $round: [dict map {tap arrival} $latests {format %.1f $arrival}]"
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $latests]]
    }
    set padded 0
    dict for {tap arrival} $latests {
      if {$target - $arrival < $::env(CLOCK_PAD_PS)} continue
      dict set entries $domain $tap [list [insert_pad [dict get $entries $domain $tap]]]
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
