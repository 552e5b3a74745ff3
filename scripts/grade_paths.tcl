# Failing setup paths of one mode at the slow corner, one line per endpoint, for the speed record
#
# Run by openroad with:
#   PATHS_DB     a placed or routed database
#   PATHS_SPEF   its extracted parasitics; when empty, placement estimates and ideal clocks are
#                used, as in the placement reports
#   PATHS_SDC    a mode file, such as constraints/func_fast.sdc
#   PATHS_OUT    the table to write
#   PATHS_LIMIT_PS  endpoints with less slack than this are listed (default 0)
# In the functional mode it also writes OUT.macros.tsv, the clock arrival at each SRAM.
# Each line: slack in ps, endpoint, startpoint, launch clock, capture clock, 1 for a bounded
# path (set_max_delay), the largest fanout on the path with its net, the cells on the path, and
# the startpoint's cell master. scripts/grade_record.py groups the lines into classes.

# Times are in the Liberty's unit, ps.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
set ::env(FLOW_CORNERS) ss
read_db $::env(PATHS_DB)
source $root/flow/libraries.tcl
source $root/flow/parasitics.tcl
set placed [expr {$::env(PATHS_SPEF) eq ""}]
set ::clock_tree_built 1
read_constraints $::env(PATHS_SDC) 0
if {$placed} {
  estimate_parasitics -placement
  unset_propagated_clock [all_clocks]
} else {
  read_spef $::env(PATHS_SPEF)
}
set limit [expr {[info exists ::env(PATHS_LIMIT_PS)] ? $::env(PATHS_LIMIT_PS) : 0}]

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

set out [open $::env(PATHS_OUT) w]
puts $out [join {slack_ps endpoint startpoint launch capture bound fanout fanout_net cells start_master} \t]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $limit] {
  set slack [get_property $path_end slack]
  set path [$path_end path]
  # The path lists its pins from the endpoint back through the launch clock's network; the data
  # part ends at the startpoint.
  set start_pin [get_property $path_end startpoint]
  set fanout 0
  set fanout_net ""
  set cells {}
  foreach pin [$path pins] {
    if {$pin eq $start_pin} break
    if {[get_property $pin direction] ne "output"} continue
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$loads > $fanout} {
      set fanout $loads
      set fanout_net [get_full_name $net]
    }
  }
  set start_master port
  if {![$start_pin is_top_level_port]} {
    set start_master [get_property [get_lib_cells -of_objects [get_cells -of_objects $start_pin]] name]
  }
  puts $out [join [list [format %.1f $slack] [get_full_name [get_property $path_end endpoint]] \
    [get_full_name $start_pin] [clock_name [get_property $path_end startpoint_clock]] \
    [clock_name [get_property $path_end endpoint_clock]] [$path_end is_path_delay] $fanout $fanout_net \
    [dict size $cells] $start_master] \t]
  incr count
}
close $out
puts "grade_paths: $count endpoints under $limit ps in [file tail $::env(PATHS_SDC)]"

# Clock arrival at each SRAM's clock pin, in the functional mode only
# The arrival is read from the worst path that each macro launches, with the clock expanded.
if {![string match func* [file tail $::env(PATHS_SDC)]]} return
set arrivals [open [file rootname $::env(PATHS_OUT)].macros.tsv w]
puts $arrivals [join {macro master clock_arrival_ps} \t]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  # The banks have one clock pin, clk; the register files launch their read data from rclk.
  set pin [expr {[$inst findITerm clk] ne "NULL" ? "clk" : "rclk"}]
  tee -quiet -variable report [list report_checks -from [get_pins $name/$pin] -path_delay max \
    -format full_clock_expanded]
  # The launch clock's arrival is the time on the line of the macro's own clock pin.
  set pattern "(-?\[0-9.\]+) \[\\^v\] [string map {[ \\[ ] \\] . \\.} $name/$pin] \\("
  if {![regexp $pattern $report -> latency]} {
    error "no clock arrival found for $name/$pin"
  }
  puts $arrivals [join [list $name [[$inst getMaster] getName] $latency] \t]
}
close $arrivals
