# Not part of the build or CI. The clock ECO of run r22 by tap name: it ran as flow/clock_eco.tcl at
# commit 72c56df (make final, with CLOCK_ECO_TAPS = core_tap4n_registers_3 in flow/config.mk) and
# is kept here as it was. Main's clock ECO stage (flow/clock_eco.tcl) finds its pads by arrival.
#
# Clock ECO on the routed database: the delay pad in front of each named tap becomes another
# flavour of the same cell.
#
# A flavour of a cell has the same outline and pins, so the swap moves no cell and changes no wire,
# and the stage routes nothing. On run r22 the latest clk_core registers, the pin_frame and
# wait_quarter registers of ports 0 to 3 beside the west bank group, read 351.5 ps at SS against
# the 350 ps insertion limit; they hang at the far end of tap core_tap4n_registers_3, whose branch
# runs through the LVT pad clock_pad_10 that also feeds the other three register taps of column 4n.
# Timed by hand on r22's final database and SPEF, that pad as SLVT took those registers to 346.5 ps
# and left setup at 909 ps (+5.01 ps) and hold at FF (+4.24 ps) in func, shift and capture as they
# were (runs/r22-tree-trials.rst, Clock ECO). A tap named here whose input is not driven by a pad of
# CLOCK_PAD_CELL stops the stage, so a changed tree cannot take the swap on another cell unseen.

set flow [file dirname [info script]]
source $flow/checks.tcl
read_db $::env(INPUT_DB)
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

set swapped {}
foreach tap $::env(CLOCK_ECO_TAPS) {
  set inst [$block findInst $tap]
  if {$inst eq "NULL"} {
    error "clock ECO: no tap $tap"
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "clock ECO: the input of $tap is not on a clock net"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    error "clock ECO: the input net of $tap has [llength $drivers] drivers"
  }
  set pad [lindex $drivers 0]
  set name [$pad getName]
  if {$name in $swapped} continue
  if {[[$pad getMaster] getName] ne $::env(CLOCK_PAD_CELL)} {
    error "clock ECO: $tap is driven by $name, a [[$pad getMaster] getName], not a pad of $::env(CLOCK_PAD_CELL)"
  }
  set touch [$pad isDoNotTouch]
  $pad setDoNotTouch 0
  if {![$pad swapMaster $new_master]} {
    error "clock ECO: $name did not take $::env(CLOCK_ECO_PAD_CELL)"
  }
  $pad setDoNotTouch $touch
  lappend swapped $name
  puts "clock ECO: $name in front of $tap is now $::env(CLOCK_ECO_PAD_CELL)"
}
puts "clock ECO: [llength $swapped] pads swapped"
check_supplies
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
