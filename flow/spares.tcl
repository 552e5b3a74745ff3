# Spare cells for metal-only changes
#
# Sourced by the placement stage ahead of legalisation, so the spares are placed before the clock
# tree and every later repair works around them. SPARE_GROUPS gives each group a name and a spot in
# um, and SPARE_MIX the masters of one group with their counts; the plan derives both. Each group
# gets one tie-low cell at its spot, and every input of its cells is tied through it:
# - combinational spares have all inputs tied and their outputs open, and are dont_touch, so that
#   no repair or buffer removal takes them;
# - spare flops have D, SI and SE tied and QN open, and their clock pin joins the ungated root net
#   of the domain that most of the 16 nearest functional registers belong to. The tree stage then
#   takes them as sinks of that domain's nearest tap and leaf, so they are timed, clocked
#   registers. They stay free of dont_touch, which would stop the tree builder from moving their
#   clock pin (ODB-0370).
# Instances are named spare_GROUP_N_CELL and their nets spare_GROUP_*, so every later check can
# find them by name.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 60 "spare master $name not found"
  }
  return $master
}

# Ungated clock roots
# Functional registers clocked straight from a controller's output net tell the domain by place.
set spare_roots {}
foreach {controller domain} {u_clock_ctrl_core core u_clock_ctrl_mem mem} {
  set gate [$spare_block findInst "$controller\\/u_or"]
  if {$gate eq "NULL"} {
    utl::error FLW 61 "clock controller output $controller/u_or not found"
  }
  dict set spare_roots $domain [[$gate findITerm Y] getNet]
}
set spare_registers {}
dict for {domain net} $spare_roots {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} continue
    lassign [$iterm getAvgXY] found x y
    lappend spare_registers [list $x $y $domain]
  }
}
if {![llength $spare_registers]} {
  utl::error FLW 62 "no register on a controller's root net to take a spare flop's domain from"
}

# The domain that most of the 16 registers nearest to a spot belong to
proc spare_domain {x y} {
  global spare_registers
  set by_distance [lsort -real -index 0 [lmap register $spare_registers {
    lassign $register rx ry domain
    list [expr {abs($rx - $x) + abs($ry - $y)}] $domain
  }]]
  set votes {core 0 mem 0}
  foreach entry [lrange $by_distance 0 15] {
    dict incr votes [lindex $entry 1]
  }
  expr {[dict get $votes mem] > [dict get $votes core] ? "mem" : "core"}
}

# Groups
# A group's cells are set down in a square about its spot, and legalisation then moves each to
# the nearest free site.
set spare_tie_master [spare_master [lindex $::env(SYNTH_TIELO) 0]]
set spare_tie_pin [lindex $::env(SYNTH_TIELO) 1]
set spare_per_group 0
foreach {name count} $::env(SPARE_MIX) {
  spare_master $name
  incr spare_per_group $count
}
set spare_side [expr {int(ceil(sqrt($spare_per_group + 1)))}]
set spare_pitch_um 1.5
set spare_count 0
set spare_flops {core 0 mem 0}
set spare_held {}
foreach {group x_um y_um} $::env(SPARE_GROUPS) {
  set x [expr {round($x_um * $spare_dbu)}]
  set y [expr {round($y_um * $spare_dbu)}]
  set tie [odb::dbInst_create $spare_block $spare_tie_master spare_${group}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $spare_block spare_${group}_low]
  [$tie findITerm $spare_tie_pin] connect $tie_net
  lappend spare_held [$tie getName]
  set slot 1
  set index 0
  foreach {name count} $::env(SPARE_MIX) {
    set master [spare_master $name]
    regsub {_ASAP7.*$} $name {} kind
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $spare_block $master spare_${group}_[incr index]_[string tolower $kind]]
      set dx [expr {($slot % $spare_side - $spare_side / 2) * $spare_pitch_um}]
      set dy [expr {($slot / $spare_side - $spare_side / 2) * 0.27 * 2}]
      $inst setLocation [expr {$x + round($dx * $spare_dbu)}] [expr {$y + round($dy * $spare_dbu)}]
      $inst setPlacementStatus PLACED
      incr slot
      incr spare_count
      if {[$master isSequential]} {
        foreach pin {D SI SE} {
          [$inst findITerm $pin] connect $tie_net
        }
        set domain [spare_domain $x $y]
        [$inst findITerm CLK] connect [dict get $spare_roots $domain]
        dict incr spare_flops $domain
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend spare_held [$inst getName]
      }
    }
  }
}
# Supplies first: global_connect skips a cell that is dont_touch
global_connect
set_dont_touch [get_cells $spare_held]
puts [format "Spare cells: %d in %d groups of %d, with %d tie cells; spare flops %d on clk_core, %d on clk_mem" \
  $spare_count [expr {[llength $::env(SPARE_GROUPS)] / 3}] $spare_per_group [expr {[llength $::env(SPARE_GROUPS)] / 3}] \
  [dict get $spare_flops core] [dict get $spare_flops mem]]
