# Scan chains by clock leaf
#
# Sourced by the clock tree stage once the leaves are built. A chain keeps its flops, its ends and
# its synchronizer pairs, but its flops are put in order of the leaf net that clocks them: a shift
# from one flop to the next on the same leaf sees no skew and needs no hold buffer, so only the
# steps between leaves are left for hold repair. Flops that the placement chain takes on its
# eastward leg stay on that leg, and leaf groups follow each other in the mean order that the
# placement gave their flops, so the chain keeps its serpentine and both ends near the west edge.
#
# Input: CHAINS_IN, the chain list of the stitching stage. Output: chains.txt in the stage folder,
# in the same form.

proc chain_plain {name} {
  string map {\\ {}} $name
}

# A pin's upstream flop: the net is followed back through buffers to a scan flop's QN. Returns the
# flop and the pin whose net that QN drives directly, or {} when something else drives the way.
proc chain_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::env(SCAN_FLOP)x* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list $inst $iterm]
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set iterm [$inst findITerm A]
  }
}

set block [ord::get_db_block]
set insts_by_name {}
foreach inst [$block getInsts] {
  dict set insts_by_name [chain_plain [$inst getName]] $inst
}

# Chain list
set chain_counts {}
set chain_paths {}
set chains_in [open $::env(CHAINS_IN)]
foreach line [split [read $chains_in] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 4} {
    utl::error FLW 20 "unparsed chain list line: $line"
  }
  lassign $line chain position name stage
  if {![dict exists $insts_by_name $name]} {
    utl::error FLW 21 "chain $chain lists $name, which the design does not have"
  }
  switch -- $stage {
    count { dict lappend chain_counts $chain $name }
    scan { dict lappend chain_paths $chain [dict get $insts_by_name $name] }
    default { utl::error FLW 22 "chain list line has stage $stage: $line" }
  }
}
close $chains_in
if {[dict size $chain_paths] != $::env(SCAN_CHAINS)} {
  utl::error FLW 23 "chain list has [dict size $chain_paths] chains, not $::env(SCAN_CHAINS)"
}

# Tails: the pin of the scan_out way that the last flop's QN drives
set chain_tails {}
dict for {chain path} $chain_paths {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer [[$port getNet] getFirstOutput]
  set source [chain_source [[$buffer getInst] findITerm A]]
  if {![llength $source] || [lindex $source 0] ne [lindex $path end]} {
    utl::error FLW 24 "scan_out\[$chain\] is not reached from the last flop of its chain"
  }
  dict set chain_tails $chain [lindex $source 1]
}

# New order
set leaf_steps_before 0
set leaf_steps_after 0
set new_paths {}
dict for {chain path} $chain_paths {
  set units {}
  for {set index 0} {$index < [llength $path]} {incr index} {
    set inst [lindex $path $index]
    set unit [list $inst]
    if {[string match *sync_stage1*_reg [$inst getName]]} {
      incr index
      lappend unit [lindex $path $index]
    }
    lappend units [list $index $unit]
  }
  set half [expr {[llength $path] / 2}]
  set groups {}
  foreach entry $units {
    lassign $entry index unit
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups [list [expr {$index >= $half}] $leaf] $entry
  }
  set ranked {}
  dict for {key members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    lappend ranked [list [lindex $key 0] [expr {$sum / [llength $members]}] $members]
  }
  # Eastward leg first, then by mean position; lsort is stable.
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $ranked]]
  set new_path {}
  foreach group $ordered {
    foreach member [lsort -integer -index 0 [lindex $group 2]] {
      lappend new_path {*}[lindex $member 1]
    }
  }
  if {[lsort $new_path] ne [lsort $path]} {
    utl::error FLW 25 "chain $chain lost or gained flops in reordering"
  }
  foreach list [list $path $new_path] counter {leaf_steps_before leaf_steps_after} {
    foreach inst [lrange $list 0 end-1] next [lrange $list 1 end] {
      if {[[$inst findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }
  dict set new_paths $chain $new_path
}

# Restitching
# The new first flop takes the chain's head, every other scan input moves to its new predecessor's QN,
# and the scan_out way moves to the new last flop. A buffer left driving nothing is removed.
set orphaned {}
dict for {chain path} $new_paths {
  set head [[[lindex [dict get $chain_paths $chain] 0] findITerm SI] getNet]
  set inputs [list $head]
  foreach previous [lrange $path 0 end-1] {
    lappend inputs [[$previous findITerm QN] getNet]
  }
  foreach inst $path input $inputs {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $input
    lappend orphaned [$old getName]
  }
  set tail [dict get $chain_tails $chain]
  lappend orphaned [[$tail getNet] getName]
  $tail disconnect
  $tail connect [[[lindex $path end] findITerm QN] getNet]
}
set removed 0
while {[llength $orphaned]} {
  set orphaned [lassign $orphaned name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set upstream [[[$inst findITerm A] getNet] getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend orphaned $upstream
  incr removed
}

# Checks
# Every chain is traced back from its scan output and must give the new order; a synchronizer's
# first stage still drives its own second stage next.
set problems {}
dict for {chain path} $new_paths {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set pin [[[$port getNet] getFirstOutput] getInst]
  set pin [$pin findITerm A]
  set traced {}
  while {[llength [set source [chain_source $pin]]] && [llength $traced] <= [llength $path]} {
    set inst [lindex $source 0]
    set traced [linsert $traced 0 $inst]
    set pin [$inst findITerm SI]
  }
  if {$traced ne $path} {
    lappend problems "chain $chain does not trace back as reordered"
  }
  set old_path [dict get $chain_paths $chain]
  foreach inst $path next [lrange $path 1 end] {
    if {![string match *sync_stage1*_reg [$inst getName]]} continue
    if {$next ne [lindex $old_path [expr {[lsearch -exact $old_path $inst] + 1}]]} {
      lappend problems "synchronizer [chain_plain [$inst getName]] in chain $chain lost its second stage"
    }
  }
}
foreach problem [lrange $problems 0 19] {
  utl::warn FLW 26 $problem
}
if {[llength $problems]} {
  utl::error FLW 27 "[llength $problems] scan chain faults after reordering"
}

set chains_out [open $::env(STAGE_DIR)/chains.txt w]
puts $chains_out "# Scan chains of $::env(DESIGN), written by flow/scan_reorder.tcl"
puts $chains_out "# chain position instance stage"
dict for {chain path} $new_paths {
  set position 0
  if {[dict exists $chain_counts $chain]} {
    foreach name [dict get $chain_counts $chain] {
      puts $chains_out "$chain $position $name count"
      incr position
    }
  }
  foreach inst $path {
    puts $chains_out "$chain $position [chain_plain [$inst getName]] scan"
    incr position
  }
}
close $chains_out
puts "Scan reorder: steps between clock leaves $leaf_steps_before before, $leaf_steps_after after; $removed buffers removed"
