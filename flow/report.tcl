set flow [file dirname [info script]]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT_DB)
source $flow/libraries.tcl
source $flow/parasitics.tcl
estimate_parasitics -placement

# Mode clocks
# We read the constraints as after the tree, so that each mode has its own generated clocks, and
# then keep every clock ideal, as the early sign-off does. Before the tree the raw PLL and scan
# clocks would meet at every register in shift.
set ::clock_tree_built 1
set mode $::env(MODE)
read_constraints constraints/$mode.sdc [string match func* $mode]
# A grade's mode file sources the mode's own file, which sets mode to the plain name, so the
# name is taken from the environment again.
set mode $::env(MODE)
unset_propagated_clock [all_clocks]

set report [open $::env(STAGE_DIR)/$mode.rpt w]
puts $report "Mode $mode, slow corner (SS, 0.63 V, 100 C), placement parasitics, ideal generated clocks"
puts $report "clk_core period [get_property [get_clocks clk_core] period] ps"
puts $report ""

# Setup by clock
# Bounded crossings and reset pins are listed apart from the clocks that capture them.
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set capture [get_property $path endpoint_clock]
  set capture [expr {$capture eq "NULL" ? "pin" : [get_name $capture]}]
  if {[$path is_path_delay]} {
    set launch [get_property $path startpoint_clock]
    set capture "bound [expr {$launch eq "NULL" ? "pin" : [get_name $launch]}] to $capture"
  }
  dict lappend groups $capture [get_property $path slack]
}
puts $report [format "%-34s %9s %9s %10s %12s" group endpoints failing "WNS (ps)" "TNS (ps)"]
foreach group [lsort [dict keys $groups]] {
  set slacks [dict get $groups $group]
  set failing [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
  set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
  puts $report [format "%-34s %9d %9d %10.1f %12.1f" $group [llength $slacks] [llength $failing] \
    [tcl::mathfunc::min {*}$slacks] $total]
}
puts $report ""

# Design figures
# SLVT share counts standard cells without taps, as the specification's cap does.
if {$mode eq "func"} {
  set cells 0
  set flops 0
  set buffers 0
  set slvt 0
  set rvt 0
  set area 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *DFF* $name] || [string match SDF* $name]} { incr flops }
    if {[regexp {^(BUF|INV|HB)} $name]} { incr buffers }
    if {[string match *_SL $name]} { incr slvt }
    if {[string match *_R $name]} { incr rvt }
  }
  puts $report [format "Standard cells %d, flops %d, buffers and inverters %d" $cells $flops $buffers]
  puts $report [format "SLVT %.1f%% of cells, RVT %.1f%%" [expr {100.0 * $slvt / $cells}] [expr {100.0 * $rvt / $cells}]]
  set core [$block getCoreArea]
  puts $report [format "Utilization %.1f%% of the core (cells, taps and macros)" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

  # Clock-path Vt
  set slow {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    if {![sta::is_clock $pin]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match *_R [get_property [get_lib_cells -of_objects [get_cells $cell]] name]]} {
      lappend slow $cell
    }
  }
  puts $report "Clock-path cells in RVT: [llength $slow] [lrange $slow 0 9]"
  puts $report ""
}

close $report

# Worst paths
set paths $::env(STAGE_DIR)/$mode.paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay max -group_path_count 3 -format end -digits 1 >> $paths
if {$mode eq "func" && [llength $slow]} {
  error "clock-path cells must be LVT or SLVT: $slow"
}
