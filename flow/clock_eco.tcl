# Clock ECO on the routed database: delay pads on the clock paths of the latest sinks become the
# faster flavour of the same cell.
#
# A flavour of a cell has the same outline and pins, so the swap moves no cell and changes no wire,
# and the stage routes nothing. Each clock sink of clk_core and clk_mem whose late arrival at SS,
# with the derates of func mode and the ECO stage's extracted wires, exceeds CLOCK_ECO_LIMIT_PS
# has its clock path walked back to the controller, and every delay pad of CLOCK_PAD_CELL on it
# becomes CLOCK_ECO_PAD_CELL. On run r22 one such pad (in front of the register taps of column 4n)
# took its latest registers from 351.5 to 346.5 ps at SS and left setup and hold as they were;
# r23's latest registers hung behind pads too (tap 5n's register side, taps 5m and 6m). A sink
# whose path has no pad keeps its arrival, and the stage says how many such sinks stay over the
# limit; the project's clock check judges the result. A faster pad brings its sinks' clock earlier,
# which only helps setup into them and hold out of them can lose: where the worst hold slack at FF
# falls below zero after the swaps, every swap is taken back and the stage says so.

set flow [file dirname [info script]]
source $flow/checks.tcl
read_db $::env(INPUT_DB)
source $flow/libraries.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set pad_master [$db findMaster $::env(CLOCK_PAD_CELL)]
set new_master [$db findMaster $::env(CLOCK_ECO_PAD_CELL)]
if {$pad_master eq "NULL" || $new_master eq "NULL"} {
  error "clock ECO: no master $::env(CLOCK_PAD_CELL) or $::env(CLOCK_ECO_PAD_CELL)"
}
if {[$pad_master getWidth] != [$new_master getWidth] || [$pad_master getHeight] != [$new_master getHeight]} {
  error "clock ECO: $::env(CLOCK_ECO_PAD_CELL) has another outline than $::env(CLOCK_PAD_CELL)"
}
foreach mterm [$pad_master getMTerms] {
  if {[$new_master findMTerm [$mterm getName]] eq "NULL"} {
    error "clock ECO: $::env(CLOCK_ECO_PAD_CELL) has no pin [$mterm getName]"
  }
}

set ::clock_tree_built 1
read_constraints $::env(CLOCK_ECO_SDC) 0
if {![file exists $::env(CLOCK_ECO_SPEF)]} {
  error "clock ECO: no extracted wires in $::env(CLOCK_ECO_SPEF)"
}
foreach corner {ss ff} {
  read_spef -corner $corner $::env(CLOCK_ECO_SPEF)
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Clock sinks: the clock pins of the registers and clock gates of both domains
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![sta::is_clock $pin]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  lappend sinks [list $pin $arrival]
}
if {![llength $sinks]} {
  error "clock ECO: no clock sink has an arrival"
}
proc latest_sink {sinks} {
  set latest 0.0
  set name -
  foreach sink $sinks {
    set arrival [get_property [lindex $sink 0] arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set name [get_full_name [lindex $sink 0]]
    }
  }
  return [list $latest $name]
}

lassign [latest_sink $sinks] before before_name
set hold_before [worst_slack -min]
puts [format "clock ECO: latest clock sink %.1f ps at %s; worst hold %.2f ps" $before $before_name $hold_before]

set pads {}
set late 0
set late_without_pad 0
foreach sink $sinks {
  lassign $sink pin arrival
  if {$arrival <= $::env(CLOCK_ECO_LIMIT_PS)} continue
  incr late
  set found 0
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [driver_of $iterm]
    if {$driver eq "NULL"} break
    if {[[$driver getMaster] getName] eq $::env(CLOCK_PAD_CELL)} {
      dict set pads [$driver getName] $driver
      set found 1
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} break
  }
  if {!$found} {
    incr late_without_pad
  }
}
puts "clock ECO: $late clock sinks over $::env(CLOCK_ECO_LIMIT_PS) ps, $late_without_pad of them with no delay pad on their path"

dict for {name pad} $pads {
  set touch [$pad isDoNotTouch]
  $pad setDoNotTouch 0
  if {![$pad swapMaster $new_master]} {
    error "clock ECO: $name did not take $::env(CLOCK_ECO_PAD_CELL)"
  }
  $pad setDoNotTouch $touch
  puts "clock ECO: $name is now $::env(CLOCK_ECO_PAD_CELL)"
}

lassign [latest_sink $sinks] after after_name
set hold_after [worst_slack -min]
puts [format "clock ECO: %d pads swapped; latest clock sink %.1f ps at %s; worst hold %.2f ps" \
  [dict size $pads] $after $after_name $hold_after]
if {$hold_after < 0 && $hold_after < $hold_before} {
  dict for {name pad} $pads {
    set touch [$pad isDoNotTouch]
    $pad setDoNotTouch 0
    $pad swapMaster $pad_master
    $pad setDoNotTouch $touch
  }
  puts "clock ECO: every swap taken back, since hold at FF fell below zero"
}
# Data slew
# The ECO stage keeps a route with a pin over its slew limit only where every pass left one: on r25
# its later passes' repair_design stopped on RSZ-0074, and place16764/A read 323.4 ps at SS against
# 320 after every route. The driver of each pin over its limit here, on the same wires, takes the
# SLVT flavour of its cell, which has the same outline and pins. Where a pin stays over its limit,
# or hold at FF falls below zero and below its figure before, every such swap is taken back and
# the stage says so; the sign-off's electrical check judges the result.
proc slew_violators {} {
  tee -quiet -variable report {report_check_types -max_slew -violators -digits 2}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "clock ECO: read [llength $pins] slew violators where the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}
set violators [slew_violators]
set swapped {}
set hold_before [worst_slack -min]
foreach pin_name $violators {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set driver [driver_of $iterm]
  if {$driver eq "NULL"} {
    error "clock ECO: no driver for slew violator $pin_name"
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || $flavour eq "SL"} {
    puts "clock ECO: the driver of $pin_name, [$driver getName] ($master), has no faster flavour"
    continue
  }
  set faster [$db findMaster ${stem}SL]
  if {$faster eq "NULL" || [$faster getWidth] != [[$driver getMaster] getWidth]} {
    puts "clock ECO: no SLVT twin of the same outline for $master"
    continue
  }
  dict set swapped [$driver getName] [list $driver [$driver getMaster]]
  $driver swapMaster $faster
  puts "clock ECO: [$driver getName] $master -> ${stem}SL for the slew at $pin_name"
}
if {[dict size $swapped]} {
  set left [slew_violators]
  set hold_after [worst_slack -min]
  puts [format "clock ECO: %d slew drivers swapped; %d pins over their slew limit; worst hold %.2f ps" \
    [dict size $swapped] [llength $left] $hold_after]
  if {[llength $left] || ($hold_after < 0 && $hold_after < $hold_before)} {
    dict for {name entry} $swapped {
      [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    puts "clock ECO: every slew swap taken back"
  }
} else {
  puts "clock ECO: [llength $violators] pins over their slew limit"
}

check_supplies
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
