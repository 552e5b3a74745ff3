# Fall of scan_en at every SE pin against two PLL periods of the pin's domain, capture mode at SS

set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(SCAN_EN_DB)] ? $::env(SCAN_EN_DB) : ""}]
set spef [expr {[info exists ::env(SCAN_EN_SPEF)] ? $::env(SCAN_EN_SPEF) : ""}]
set allow_no_spef [expr {[info exists ::env(SCAN_EN_ALLOW_NO_SPEF)] && $::env(SCAN_EN_ALLOW_NO_SPEF) eq "1"}]
set limits [dict create \
  clk_core [expr {[info exists ::env(SCAN_EN_CORE_LIMIT_PS)] ? $::env(SCAN_EN_CORE_LIMIT_PS) : 1818.0}] \
  clk_mem [expr {[info exists ::env(SCAN_EN_MEM_LIMIT_PS)] ? $::env(SCAN_EN_MEM_LIMIT_PS) : 2500.0}]]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc stop {message} {
  puts "FAIL $message"
  puts "SCAN ENABLE CHECK FAIL: the check could not run"
  exit 1
}

# Inputs
if {$database eq ""} {
  stop "SCAN_EN_DB is not set"
}
if {$spef eq "" && !$allow_no_spef} {
  stop "SCAN_EN_SPEF is not set"
}
set inputs [list $database]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach sdc {capture clocks derates ports crossings} {
  lappend inputs $root/constraints/$sdc.sdc
}
foreach path $inputs {
  if {![file exists $path]} {
    stop "missing $path"
  }
}
foreach variable {PLATFORM_DIR MACROS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set, so the Liberty cannot be found"
  }
}
dict for {domain limit} $limits {
  if {![string is double -strict $limit] || $limit <= 0} {
    stop "bound for $domain is not a positive number of ps: $limit"
  }
}

# Design, the SS corner and the capture mode
# The controllers' generated clocks are declared on every database, so a register's clock names its
# domain before the tree is built as well.
if {[catch {
  read_db $database
  set ::env(FLOW_CORNERS) ss
  source $root/flow/libraries.tcl
  source $root/flow/checks.tcl
  set ::clock_tree_built 1
  read_constraints $root/constraints/capture.sdc 0
} message]} {
  stop "cannot load the design: $message"
}

# Parasitics
if {[catch {
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
  } else {
    source $root/flow/parasitics.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate, no SPEF"
  }
} message]} {
  stop "cannot load the parasitics: $message"
}

# Timing pins by object
# Flat cell names carry escapes that the timer's names don't.
set timing_pins {}
foreach pin [get_pins -of_objects [get_cells *]] {
  dict set timing_pins [sta::sta_to_db_pin $pin] $pin
}

proc timing_name {iterm} {
  return [get_full_name [dict get $::timing_pins $iterm]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Raw controller clocks
# The port clock nets and their buffers reach only the controllers, whose own registers and gates
# are clocked straight from them.
set block [ord::get_db_block]
set raw_nets {}
foreach port {clk_core clk_mem scan_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    dict set raw_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        lappend nets {*}[output_nets [$iterm getInst]]
      }
    }
  }
}

proc is_controller {inst} {
  set clock [$inst findITerm CLK]
  return [expr {$clock ne "NULL" && [dict exists $::raw_nets [$clock getNet]]}]
}

# Registers and gates behind a logic load
proc register_ends {inst} {
  set ends {}
  set seen [dict create $inst 1]
  set insts [list $inst]
  while {[llength $insts]} {
    set inst [lindex $insts end]
    set insts [lrange $insts 0 end-1]
    foreach net [output_nets $inst] {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $seen $load]} continue
        dict set seen $load 1
        if {[$load findITerm CLK] ne "NULL" || [[$load getMaster] isBlock]} {
          lappend ends $load
        } else {
          lappend insts $load
        }
      }
    }
  }
  return $ends
}

# scan_en buffer tree
# Repair buffers scan_en, so we follow it through buffers and inverters to the loads.
set se_pins {}
set controller_loads {}
set other_loads {}
set loads [dict create]
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict set loads $iterm 1
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      lappend nets {*}[output_nets $inst]
    } elseif {[is_controller $inst]} {
      lappend controller_loads "[timing_name $iterm] (own register or gate)"
    } elseif {$pin_name eq "SE" && [$inst findITerm CLK] ne "NULL"} {
      lappend se_pins $iterm
    } elseif {[$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
      set ends [register_ends $inst]
      set outside 0
      foreach end $ends {
        if {![is_controller $end]} {
          incr outside
        }
      }
      if {[llength $ends] && $outside == 0} {
        set names [lsort -unique [lmap end $ends {string map {\\ {}} [$end getName]}]]
        lappend controller_loads "[timing_name $iterm] (to [join $names {, }])"
      } else {
        lappend other_loads [timing_name $iterm]
      }
    } else {
      lappend other_loads [timing_name $iterm]
    }
  }
}
if {[llength $other_loads]} {
  fail "[llength $other_loads] loads of scan_en are neither SE pins nor controller pins, first [lrange $other_loads 0 4]"
}

# SE pins off scan_en
# Spare flops and the controllers' own gates have SE tied low. Any other SE pin would escape the check.
set tied 0
set stray {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [dict exists $loads $iterm]} continue
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    incr tied
  } else {
    lappend stray [timing_name $iterm]
  }
}
if {[llength $stray]} {
  fail "[llength $stray] SE pins are driven neither from scan_en nor by a tie cell, first [lrange $stray 0 4]"
}

# Domains
# A pin's domain is the clock at its cell's CLK pin in the capture mode, with scan_en still held low.
set domain_pins [dict create clk_core {} clk_mem {}]
set unclassified {}
foreach iterm $se_pins {
  set clock_pin [dict get $timing_pins [[$iterm getInst] findITerm CLK]]
  set domains [lsort -unique [lmap clock [get_property $clock_pin clocks] {
    regsub {_pll$} [get_name $clock] {}
  }]]
  if {[llength $domains] == 1 && [dict exists $domain_pins $domains]} {
    dict lappend domain_pins $domains $iterm
  } else {
    lappend unclassified "[timing_name $iterm] ([expr {[llength $domains] ? $domains : {no clock}}])"
  }
}
if {[llength $unclassified]} {
  fail "[llength $unclassified] SE pins have no single capture clock, first [lrange $unclassified 0 4]"
}

# scan_en released
# The capture mode holds scan_en low. We lift that, let its fall leave the pin at 0 ps, and bound it
# per domain, so the worst pin also has a path that report_checks can show. report_checks takes
# the SE pin's setup time off its required time as well, so its slack is smaller than ours by that.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -fall [get_ports scan_en]
dict for {domain iterms} $domain_pins {
  if {[llength $iterms]} {
    set_max_delay [dict get $limits $domain] -ignore_clock_latency -from [get_ports scan_en] \
      -to [lmap iterm $iterms {dict get $timing_pins $iterm}]
  }
}

puts ""
puts "Scan enable check: capture mode, corner SS, $parasitics, fall of scan_en at 0 ps with the SDC's derates"
puts [format "%-10s %8s %8s %8s %12s %12s %12s" domain "SE pins" flops gates "latest (ps)" "bound (ps)" "slack (ps)"]

set worst_pins {}
dict for {domain iterms} $domain_pins {
  set limit [dict get $limits $domain]
  if {[llength $iterms] == 0} {
    fail "$domain: no SE pins found"
    continue
  }

  # Latest fall
  set arrivals {}
  set missing {}
  set gates 0
  foreach iterm $iterms {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
    set pin [dict get $timing_pins $iterm]
    set arrival [get_property $pin arrival_max_fall]
    if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend arrivals [list $arrival $pin]
  }
  if {[llength $missing]} {
    fail "$domain: [llength $missing] SE pins see no fall of scan_en, first [lrange $missing 0 4]"
  }
  if {[llength $arrivals] == 0} continue
  lassign [lindex [lsort -real -index 0 $arrivals] end] latest worst_pin
  set latest_pin [get_full_name $worst_pin]
  set slack [expr {$limit - $latest}]
  dict set worst_pins $domain $worst_pin

  puts [format "%-10s %8d %8d %8d %12.1f %12.1f %12.1f" $domain [llength $iterms] \
    [expr {[llength $iterms] - $gates}] $gates $latest $limit $slack]
  puts "  latest at $latest_pin"

  # Cross-check on the timer's path to the worst pin
  set paths [find_timing_paths -path_delay max -from [get_ports scan_en] -fall_to $worst_pin]
  if {[llength $paths] == 0} {
    fail "$domain: the timer has no path from scan_en to $latest_pin"
  } else {
    set path_arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
    if {abs($path_arrival - $latest) > 0.05} {
      fail [format "%s: path arrival %.1f ps at %s differs from the pin's arrival %.1f ps" \
        $domain $path_arrival $latest_pin $latest]
    }
  }

  if {$slack < 0} {
    fail [format "%s: the fall of scan_en reaches %s at %.1f ps, past the bound of %.1f ps" \
      $domain $latest_pin $latest $limit]
  }
}

puts ""
puts "Not on scan_en: $tied SE pins tied low (spare flops and the controllers' own gates)"
puts "Left out: [llength $controller_loads] loads of scan_en in the clock controllers (u_sync_scan_en, count registers, scan legs)"
foreach load [lsort $controller_loads] {
  puts "  $load"
}

# Worst paths
dict for {domain pin} $worst_pins {
  puts ""
  puts "Worst path, $domain"
  report_checks -path_delay max -from [get_ports scan_en] -fall_to $pin -format full -digits 1 \
    -fields {fanout cap slew}
}

if {[llength $failures]} {
  puts "SCAN ENABLE CHECK FAIL: [llength $failures] failures"
  exit 1
}
puts "SCAN ENABLE CHECK PASS"
