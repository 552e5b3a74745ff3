# Hold buffers and hold endpoints by class, in one mode at the fast corner

set flow [file join [file dirname [info script]] .. flow]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(HOLD_DB)

# Liberty at the fast corner
# Each clock gate's falling clock arc carries the condition ENA + !ENA*SE. Under the shift mode's
# case analysis (scan_en high) OpenSTA then disables every clock arc of the gate, and the registers
# behind the gates go unclocked, so we read copies of the sequential libraries without it, written
# to HOLD_WORK.
define_corners ff
set libraries $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
file mkdir $::env(HOLD_WORK)
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_FF_nldm_220122.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz AO_%s_FF_nldm_211120.lib.gz
      OA_%s_FF_nldm_211120.lib.gz} {
    read_liberty -corner ff $libraries/asap7sc7p5t_[format $group $vt]
  }
  set name asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  set source [open $libraries/$name]
  set text [read $source]
  close $source
  set condition {when : "(ENA) + (!ENA * SE)";}
  if {[string first $condition $text] < 0} {
    utl::error FLW 42 "$name has no clock gate arc under the condition $condition"
  }
  set copy [open $::env(HOLD_WORK)/$name w]
  puts -nonewline $copy [string map [list $condition {}] $text]
  close $copy
  read_liberty -corner ff $::env(HOLD_WORK)/$name
}
foreach macro $::env(MACROS) {
  read_liberty -corner ff $libraries/$macro.lib
}

# Constraints
# The flow mode is the repair's own, in which every buffer chain must be classified.
set ::clock_tree_built 1
set mode $::env(HOLD_MODE)
if {$mode eq "flow"} {
  read_constraints $::env(FLOW_SDC)
} else {
  read_constraints constraints/$mode.sdc [expr {$mode eq "func"}]
}

# Parasitics
# A routed layout comes with its SPEF. A placed one gets the flow's placement estimate.
source $flow/parasitics.tcl
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}
set endpoint_limit [expr {[info exists ::env(HOLD_ENDPOINTS)] ? $::env(HOLD_ENDPOINTS) : 300}]

# Buffer chains
# repair_timing names its hold buffers hold<N>. A chain is a tree of them below one root, the
# buffer whose input is driven by anything else.
set block [ord::get_db_block]
proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return $driver
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

set roots {}
set root_of {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq "" || ![string match *dbITerm $driver] || ![is_hold_buffer [$driver getInst]]} {
    lappend roots $inst
  }
}

# A check of this script: the first chain loses its loads, which must stop the report.
if {[info exists ::env(HOLD_FAULT)] && $::env(HOLD_FAULT) eq "open-chain" && [llength $roots]} {
  [[lindex $roots 0] findITerm Y] disconnect
}

# Members, driver and loads of each chain
# The driver and the loads are found through plain buffers as well, which repair_design and
# synthesis put on many of these nets. A hold buffer below a plain buffer roots a chain of its own.
proc chain_loads {inst members_name {buffered 0}} {
  upvar $members_name members
  if {!$buffered} {
    lappend members $inst
  }
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      lappend loads {*}[chain_loads $load members $buffered]
    } elseif {[string match BUF* [[$load getMaster] getName]]} {
      lappend loads {*}[chain_loads $load members 1]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set problems {}
set chains {}
foreach root $roots {
  set members {}
  set loads [chain_loads $root members]
  set driver [net_driver [[$root findITerm A] getNet]]
  while {$driver ne "" && [string match *dbITerm $driver] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq ""} {
    lappend problems "chain at [$root getName] has no driver"
    continue
  }
  if {![llength $loads]} {
    lappend problems "chain at [$root getName] has no load"
    continue
  }
  foreach member $members {
    dict set root_of [$member getName] [$root getName]
  }
  dict set chains [$root getName] [dict create members $members driver $driver loads $loads]
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    utl::warn FLW 40 $problem
  }
  utl::error FLW 41 "[llength $problems] hold buffer chains could not be classified"
}

# Path classes
# A path is classed by its endpoint, its startpoint and the source clock of each side.
proc clock_source {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  set name [get_name $clock]
  foreach source {scan_clk clk_core clk_mem} {
    if {[string match $source* $name]} {
      return $source
    }
  }
  return $name
}

proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[$start is_top_level_port]} {
    switch -glob -- [get_full_name $start] {
      rst_* { return "other: reset pin" }
      test_mode - scan_en { return "other: test pin" }
      scan_in* { return "other: scan_in port" }
      axi_* { return "other: AXI input port" }
      default { return "other: memory port input" }
    }
  }
  if {[$end is_top_level_port]} {
    return "other: output port"
  }
  set launch [clock_source [get_property $path_end startpoint_clock]]
  set capture [clock_source [get_property $path_end endpoint_clock]]
  if {$launch ne $capture} {
    return "clock crossing"
  }
  set end_pin [sta::sta_to_db_pin $end]
  set end_inst [$end_pin getInst]
  set pin_name [[$end_pin getMTerm] getName]
  if {[[$end_inst getMaster] isBlock]} {
    return "macro input"
  }
  set start_inst [[sta::sta_to_db_pin $start] getInst]
  if {$pin_name eq "SI"} {
    set start_clock [$start_inst findITerm CLK]
    if {$start_clock ne "NULL" && [$start_clock getNet] eq [[$end_inst findITerm CLK] getNet]} {
      return "scan step, same leaf"
    }
    return "scan step, between leaves"
  }
  switch -- $pin_name {
    D { return "register to register" }
    SE { return "other: scan enable" }
    RESETN - SETN { return "other: reset pin" }
    ENA { return "other: clock gate enable" }
  }
  return "other: [[$end_inst getMaster] getName]/$pin_name"
}

# Worst hold paths of every endpoint
# Paths are taken worst first, a few to each endpoint, and each chain is claimed by the first path
# that passes it. Slacks are in ps.
set claims {}
set endpoint_classes {}
set endpoints {}
set failing 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 4 \
    -unique_paths_to_endpoint -sort_by_slack] {
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set class ""
  set buffered 0
  foreach pin [[$path_end path] pins] {
    set name [get_name [$pin instance]]
    if {![dict exists $root_of $name]} continue
    set buffered 1
    set root [dict get $root_of $name]
    if {[dict exists $claims $root]} continue
    if {$class eq ""} {
      set class [path_class $path_end]
    }
    dict set claims $root $class
  }
  if {[dict exists $endpoints $endpoint]} continue
  dict set endpoints $endpoint $slack
  if {$slack < 0} {
    incr failing
  }
  if {[dict size $endpoints] <= $endpoint_limit} {
    if {$class eq ""} {
      set class [path_class $path_end]
    }
    dict lappend endpoint_classes $class [list $slack $buffered]
  }
}

# Chains on no worst path
# In the repair's mode each of them gets its own worst path through its root; a chain without one
# was put there for no path that these constraints time, and stops the report.
set unclaimed [lmap root [dict keys $chains] { expr {[dict exists $claims $root] ? [continue] : $root} }]
if {$mode eq "flow"} {
  foreach root $unclaimed {
    set path_end [lindex [find_timing_paths -through [get_pins $root/Y] -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} {
      lappend problems "chain at $root is on no timed hold path"
      continue
    }
    dict set claims $root [path_class $path_end]
  }
}

# Buffer table
set total_area 0.0
set rows {}
dict for {root chain} $chains {
  set class [expr {[dict exists $claims $root] ? [dict get $claims $root] : "on no worst path"}]
  set area 0.0
  foreach member [dict get $chain members] {
    set master [$member getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set total_area [expr {$total_area + $area}]
  dict incr rows "$class\tchains"
  dict incr rows "$class\tbuffers" [llength [dict get $chain members]]
  dict set rows "$class\tarea" [expr {([dict exists $rows "$class\tarea"] ? [dict get $rows "$class\tarea"] : 0.0) + $area}]
}

puts ""
puts "Hold report, mode $mode, fast corner, [file tail $::env(HOLD_DB)]"
puts [format "Hold buffers: %d in %d chains, %.1f um2" [dict size $root_of] [dict size $chains] $total_area]
puts [format "%-34s %7s %8s %10s" class chains buffers "area um2"]
foreach class [lsort -unique [lmap key [dict keys $rows] { lindex [split $key \t] 0 }]] {
  puts [format "%-34s %7d %8d %10.1f" $class [dict get $rows "$class\tchains"] [dict get $rows "$class\tbuffers"] \
    [dict get $rows "$class\tarea"]]
}

# Endpoint table
set worst [expr {[dict size $endpoints] ? [lindex [dict values $endpoints] 0] : 0.0}]
puts ""
puts [format "Hold endpoints: %d timed, %d failing, worst slack %.1f ps" [dict size $endpoints] $failing $worst]
puts "Worst [expr {min($endpoint_limit, [dict size $endpoints])}] endpoints by class:"
puts [format "%-34s %9s %15s %14s" class endpoints "worst slack ps" "with buffers"]
dict for {class entries} $endpoint_classes {
  set slacks [lmap entry $entries { lindex $entry 0 }]
  set buffered [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]]
  puts [format "%-34s %9d %15.1f %14d" $class [llength $entries] [tcl::mathfunc::min {*}$slacks] $buffered]
}

foreach problem [lrange $problems 0 19] {
  utl::warn FLW 40 $problem
}
if {[llength $problems]} {
  utl::error FLW 41 "[llength $problems] hold buffer chains could not be classified"
}
