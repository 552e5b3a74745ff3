# Scan chains by placement

set flow [file dirname [info script]]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT_DB)
source $flow/libraries.tcl

set block [ord::get_db_block]

# Chains per controller domain
# SCAN_MEM_CHAINS names the clk_mem chains and every other chain takes clk_core. The lowest chain
# of each domain continues from its controller's count register, which the RTL wires to chains 0
# and 8, so the split must keep 0 with clk_core and 8 with clk_mem.
set domain_chains {core {} mem {}}
set mem_chains $::env(SCAN_MEM_CHAINS)
foreach chain $mem_chains {
  if {![string is digit -strict $chain] || $chain >= $::env(SCAN_CHAINS) ||
      [llength [lsearch -all -exact $mem_chains $chain]] > 1} {
    utl::error FLW 1 "SCAN_MEM_CHAINS holds '$chain', not a distinct chain below $::env(SCAN_CHAINS)"
  }
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  dict lappend domain_chains [expr {$chain in $mem_chains ? "mem" : "core"}] $chain
}
dict for {domain numbers} $domain_chains {
  if {![llength $numbers]} {
    utl::error FLW 1 "SCAN_MEM_CHAINS '$mem_chains' leaves domain $domain without a chain"
  }
}

proc plain {name} {
  string map {\\ {}} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Controller outputs
set roots {}
set controllers {}
foreach {controller domain} {u_clock_ctrl_core core u_clock_ctrl_mem mem} {
  set gate [$block findInst "$controller\\/u_or"]
  if {$gate eq "NULL"} {
    utl::error FLW 2 "clock controller output $controller/u_or not found"
  }
  dict set roots [[$gate findITerm Y] getNet] $domain
  dict set controllers $domain $controller
}

# Clock domain of a net
# We walk back from a flop's clock net through clock gates, buffers and inverters to a
# controller output. Anything else on the way leaves the net without a domain.
set domain_of_net $roots
proc clock_domain {net} {
  global domain_of_net
  if {[dict exists $domain_of_net $net]} {
    return [dict get $domain_of_net $net]
  }
  set domain none
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input A
    }
    if {$input ne ""} {
      set upstream [[$inst findITerm $input] getNet]
      if {$upstream ne "NULL"} {
        set domain [clock_domain $upstream]
      }
    }
  }
  dict set domain_of_net $net $domain
  return $domain
}

# Scan flops by domain
set flops {core {} mem {}}
set orphans {}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP)x* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 3 "[plain [$inst getName]]/SI is already connected, so the design is stitched"
  }
  set clock [[$inst findITerm CLK] getNet]
  set domain [expr {$clock eq "NULL" ? "none" : [clock_domain $clock]}]
  if {$domain eq "none"} {
    lappend orphans [plain [$inst getName]]
    continue
  }
  dict lappend flops $domain $inst
}
if {[llength $orphans]} {
  utl::error FLW 4 "[llength $orphans] scan flops have a clock from neither controller, first [lrange $orphans 0 9]"
}

# Synchronizer pairs
# A synchronizer's first stage enters a chain only with its own second stage right behind it,
# so its possibly metastable output never reaches another flop's scan input. Synthesis names
# the second stage after the net it drives, so we find it through the first stage's fanout.
proc stage_loads {first} {
  set loads {}
  set nets [list [[$first findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      lappend loads PORT
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set target [$load getInst]
      if {[regexp {^(BUF|INV)} [[$target getMaster] getName]]} {
        lappend nets [[$target findITerm Y] getNet]
      } else {
        lappend loads $target
      }
    }
  }
  lsort -unique $loads
}

proc second_stage {first} {
  set loads [stage_loads $first]
  set second [lindex $loads 0]
  if {[llength $loads] != 1 || $second eq "PORT" || ![string match $::env(SCAN_FLOP)x* [[$second getMaster] getName]]} {
    utl::error FLW 5 "synchronizer first stage [plain [$first getName]] drives more than one scan flop"
  }
  return $second
}

set units {core {} mem {}}
dict for {domain members} $flops {
  set second_stages {}
  foreach inst $members {
    if {[string match *sync_stage1*_reg [$inst getName]]} {
      dict set second_stages [second_stage $inst] $inst
    }
  }
  foreach inst $members {
    if {[dict exists $second_stages $inst]} continue
    set unit [list $inst]
    if {[string match *sync_stage1*_reg [$inst getName]]} {
      lappend unit [second_stage $inst]
      if {[lindex $unit 1] ni $members} {
        utl::error FLW 6 "synchronizer [plain [$inst getName]] has its second stage in another domain"
      }
    }
    dict lappend units $domain [concat [center $inst] [list $unit]]
  }
}

# Split check
# The longest chain sets the shift time, so we warn when moving chains between the domains would
# shorten it, as it may after the flop counts change.
proc longest_chain {core_chains mem_chains} {
  global flops
  set longest 0
  foreach domain {core mem} count [list $core_chains $mem_chains] {
    set total [llength [dict get $flops $domain]]
    set longest [expr {max($longest, ($total + $count - 1) / $count)}]
  }
  return $longest
}
set mem_count [llength [dict get $domain_chains mem]]
set longest [longest_chain [expr {$::env(SCAN_CHAINS) - $mem_count}] $mem_count]
set best_count $mem_count
set best $longest
for {set count 1} {$count < $::env(SCAN_CHAINS)} {incr count} {
  set other [longest_chain [expr {$::env(SCAN_CHAINS) - $count}] $count]
  if {$other < $best} {
    set best_count $count
    set best $other
  }
}
if {$best < $longest} {
  utl::warn FLW 15 "$best_count clk_mem chains would give a longest chain of $best flops, not $longest"
}

# Regions
# Each domain is cut into horizontal bands of equal flop count, one per chain, lowest band
# first. A chain runs east along the lower half of its band and back west along the upper
# half, so both of its ends sit near the scan pins at the west edge.
proc serpentine {units westward} {
  if {![llength $units]} {
    return {}
  }
  set low [lindex [lsort -integer -index 1 $units] 0 1]
  set high [lindex [lsort -integer -index 1 $units] end 1]
  set west [lindex [lsort -integer -index 0 $units] 0 0]
  set east [lindex [lsort -integer -index 0 $units] end 0]

  # Columns as wide as the mean spacing of the flops gave about a third less chain wire than
  # columns as wide as the half band is high.
  set width [expr {max(int(sqrt(double($east - $west) * ($high - $low) / [llength $units])), 500)}]
  set columns {}
  foreach unit $units {
    dict lappend columns [expr {([lindex $unit 0] - $west) / $width}] $unit
  }
  set order [lsort -integer [dict keys $columns]]
  if {$westward} {
    set order [lreverse $order]
  }
  set path {}
  set upward 1
  foreach column $order {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach unit [lsort -integer $direction -index 1 [dict get $columns $column]] {
      lappend path {*}[lindex $unit 2]
    }
    set upward [expr {!$upward}]
  }
  return $path
}

set chains {}
foreach domain {core mem} {
  set pending [lsort -integer -index 1 [dict get $units $domain]]
  set total [llength [dict get $flops $domain]]
  set numbers [dict get $domain_chains $domain]
  set short [expr {$total / [llength $numbers]}]
  set long_chains [expr {$total % [llength $numbers]}]
  for {set band 0} {$band < [llength $numbers]} {incr band} {
    set chain [lindex $numbers $band]
    set length [expr {$short + ($band < $long_chains)}]
    set members {}
    set count 0
    while {$count < $length} {
      if {![llength $pending]} {
        utl::error FLW 7 "domain $domain ran out of flops filling chain $chain"
      }
      set next 0
      if {$count + [llength [lindex $pending 0 2]] > $length} {
        # A pair would overrun the chain, so we take the nearest single flop instead.
        set next [lsearch -index 2 -regexp $pending {^\S+$}]
        if {$next < 0} {
          utl::error FLW 8 "domain $domain has no single flop to close chain $chain"
        }
      }
      set unit [lindex $pending $next]
      set pending [lreplace $pending $next $next]
      lappend members $unit
      incr count [llength [lindex $unit 2]]
    }
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set path [serpentine [lrange $members 0 [expr {$half - 1}]] 0]
    lappend path {*}[serpentine [lrange $members $half end] 1]
    dict set chains $chain $path
  }
}
set chains [lsort -integer -stride 2 -index 0 $chains]

# Port buffers
# The flow gives every switching port its own buffer, so the new scan ports get the same
# cell as the count register's output port, placed at the pin for legalization to move.
set core_area [$block getCoreArea]
proc port_buffer {port name input output} {
  global block buffer_master core_area
  set inst [odb::dbInst_create $block $buffer_master $name]
  set pin [$port getBBox]
  $inst setLocation [$core_area xMin] [expr {max([$pin yMin], [$core_area yMin])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Clock nets
# A clock pin's net, traced back through buffers such as the one at each clock input pin.
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

# Chain ends
# The first chain of each domain continues from its controller's count register, whose output
# went straight to the scan_out port buffer until now. The other scan outputs hang on the tie
# cell, and their scan inputs are still unread.
proc count_register {head} {
  global block
  set net $head
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 9 "no count register drives [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  set scan_clock [[$block findBTerm scan_clk] getNet]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [clock_source [$clock getNet]] ne $scan_clock} {
    utl::error FLW 10 "[plain [$inst getName]] drives [$head getName] but is not a count register flop on scan_clk"
  }

  # The first flop feeds the last one's D through the shift mux.
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set upstream {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      set clock [$cell findITerm CLK]
      if {$clock ne "NULL"} {
        if {$cell ne $inst && [clock_source [$clock getNet]] eq $scan_clock} {
          return [list $cell $inst]
        }
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend upstream [$input getNet]
        }
      }
    }
    set nets $upstream
  }
  utl::error FLW 11 "no first count register flop feeds [plain [$inst getName]]"
}

set heads {}
set tails {}
set count_flops {}
dict for {domain numbers} $domain_chains {
  set chain [lindex $numbers 0]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port_out getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 12 "scan_out\[$chain\] is not driven by a port buffer after the count register"
  }
  set buffer [$driver getInst]
  set buffer_master [$buffer getMaster]
  set head [[$buffer findITerm A] getNet]
  dict set heads $chain $head
  dict set count_flops $chain [count_register $head]
  set first [plain [[lindex [dict get $count_flops $chain] 0] getName]]
  if {![string match "[dict get $controllers $domain]/*" $first]} {
    utl::error FLW 16 "chain $chain is the first $domain chain but begins with $first"
  }
  [$buffer findITerm A] disconnect
  dict set tails $chain [$buffer findITerm A]
}
foreach chain [dict keys $chains] {
  if {[dict exists $count_flops $chain]} continue
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set head [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer $port_in "scan_in_buffer_$chain" [$port_in getNet] $head
  dict set heads $chain $head
  $port_out disconnect
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $port_out connect $out_net
  set tail_net [odb::dbNet_create $block "scan_out_unbuffered_$chain"]
  set buffer [port_buffer $port_out "scan_out_buffer_$chain" $tail_net $out_net]
  [$buffer findITerm A] disconnect
  dict set tails $chain [$buffer findITerm A]
}

# Stitching
set new_nets 0
foreach {chain path} $chains {
  set net [dict get $heads $chain]
  foreach inst $path {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[incr new_nets]"]
      [$inst findITerm QN] connect $net
    }
  }
  [dict get $tails $chain] connect $net
}

# Checks
# Every chain is traced back from its scan output, independent of how it was built.
set problems {}
set seen {}
foreach {chain path} $chains {
  set buffer [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  set net [[[$buffer getInst] findITerm A] getNet]
  set traced {}
  while {$net ne [dict get $heads $chain]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN" || [llength $traced] > [llength $path]} {
      lappend problems "chain $chain breaks at net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set traced [linsert $traced 0 $inst]
    dict incr seen $inst
    set net [[$inst findITerm SI] getNet]
  }
  if {$traced ne $path} {
    lappend problems "chain $chain does not trace back as stitched"
  }
}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP)x* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend problems "[plain [$inst getName]]/SI is unconnected"
  } elseif {![dict exists $seen $inst]} {
    lappend problems "[plain [$inst getName]] is in no chain"
  } elseif {[dict get $seen $inst] != 1} {
    lappend problems "[plain [$inst getName]] is in more than one chain"
  }
}

# A first stage may reach, through buffers and inverters, only pins of its own second stage.
foreach {chain path} $chains {
  foreach inst $path next [lrange $path 1 end] {
    if {![string match *sync_stage1*_reg [$inst getName]]} continue
    set loads [stage_loads $inst]
    if {[llength $loads] != 1 || [lindex $loads 0] ne $next} {
      lappend problems "[plain [$inst getName]] in chain $chain drives more than the next flop, its second stage"
    }
  }
  if {[string match *sync_stage1*_reg [[lindex $path end] getName]]} {
    lappend problems "chain $chain ends on a synchronizer first stage"
  }
}

dict for {domain numbers} $domain_chains {
  set lengths {}
  foreach chain $numbers {
    lappend lengths [llength [dict get $chains $chain]]
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "chains of domain $domain are unbalanced: $lengths"
  }
}
foreach problem [lrange $problems 0 19] {
  utl::warn FLW 14 $problem
}
if {[llength $problems]} {
  utl::error FLW 13 "[llength $problems] scan chain faults"
}

# Chain report
# The first chain of each domain begins with the two count register flops of its controller,
# which do not invert as a pair. Every scan flop inverts.
set chains_file [open $::env(STAGE_DIR)/chains.txt w]
puts $chains_file "# Scan chains of $::env(DESIGN), written by flow/scan_stitch.tcl"
puts $chains_file "# chain position instance stage"
set wire_total 0
set longest_stages 0
foreach {chain path} $chains {
  set domain [expr {$chain in [dict get $domain_chains mem] ? "clk_mem" : "clk_core"}]
  set position 0
  foreach inst [expr {[dict exists $count_flops $chain] ? [dict get $count_flops $chain] : {}}] {
    puts $chains_file "$chain $position [plain [$inst getName]] count"
    incr position
  }
  set wire 0
  set previous {}
  foreach inst $path {
    puts $chains_file "$chain $position [plain [$inst getName]] scan"
    incr position
    set here [center $inst]
    if {[llength $previous]} {
      incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  set wire_total [expr {$wire_total + $wire}]
  set longest_stages [expr {max($longest_stages, $position)}]
  puts [format "Scan chain %2d: %-8s %5d flops, %5d stages, %6.0f um between flops" $chain $domain [llength $path] \
    $position [expr {$wire / 1000.0}]]
}
close $chains_file
puts [format "Scan chains: %d flops in %d chains, longest %d stages, %.0f um between flops" [dict size $seen] \
  [dict size $chains] $longest_stages [expr {$wire_total / 1000.0}]]

read_constraints $::env(FLOW_SDC)
check_supplies
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
