# Incremental detailed route of one ECO pass, in a session of its own
#
# The router keeps every net's wires but those that the pass took off, and routes those from the
# guides of the incremental global route. ECO_REROUTE_PINS names pins that an earlier attempt
# found without an access point in the router's window (DRT-1231); their nets lose their wires
# here too and are routed again from their guides (see eco.tcl).
set flow [file dirname [info script]]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(ECO_ROUTE_DB)
source $flow/libraries.tcl
source $flow/parasitics.tcl

set block [ord::get_db_block]
foreach name $::env(ECO_REROUTE_PINS) {
  set cut [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO route: no instance for the pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO route: no connected pin $name"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO route: net [$net getName] of $name is routed again"
}

# Trunk wires
# ECO_TRUNKS=keep keeps the trunk nets' wires as detailed route laid them. Their wide wires need
# 72 nm from any M6 or M7 metal (the layers' spacing table), but the router lays a wire that it adds
# beside a kept trunk wire at the layer's 32 nm with no marker (run r19, which sign-off's rule check
# found; on r27 two nets of the first pass). So the route runs with fences beside the trunks, and
# is then checked for the trunks' clearance. ECO_TRUNKS=relay takes the trunk nets' wires off and
# routes them again on their corridors' guides with the rest; where the router lays the trunks
# itself, it holds their spacing (r19's ECO pass so routed ended with no wire within 72 nm).
#
# Laid again, the trunks come back different in every route, even on their corridors (run r26:
# the trunk's first net went from 2.06 to 2.91 kOhm in the first pass's route, and clk_core's
# insertion from 350.4 to 360.9 ps at SS). So a pass first keeps the trunks, and eco.tcl routes it
# again with them relaid only where the kept route leaves a shape too near a trunk or a marker.
source $flow/trunk_corridors.tcl
source $flow/trunk_clearance.tcl
set corridors [read_corridors $::env(CORRIDORS)]
if {$::env(ECO_TRUNKS) ni {keep relay}} {
  error "ECO route: ECO_TRUNKS must be keep or relay, not '$::env(ECO_TRUNKS)'"
}
set trunks 0
foreach net [trunk_nets] {
  if {![dict exists $corridors [$net getName]]} {
    error "ECO route: trunk net [$net getName] has no corridor"
  }
  # A trunk net whose wires the pass took off is routed on its corridor in either case.
  if {[$net getWire] eq "NULL"} {
    puts "ECO route: trunk net [$net getName] has no wire and is routed on its corridor"
  } elseif {$::env(ECO_TRUNKS) eq "relay"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr trunks
}
if {$trunks != [dict size $corridors]} {
  error "ECO route: $trunks trunk nets against [dict size $corridors] corridors"
}
# Other nets with a non-default rule, if any, are routed again from their guides as before.
set others 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $corridors [$net getName]]
      && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr others
  }
}
# The trunks get their corridors' guides, whatever guides the database holds: a relaid trunk is
# routed on them, and a kept one needs none.
restore_corridors $corridors
if {$::env(ECO_TRUNKS) eq "relay"} {
  puts "ECO route: $trunks trunk nets are routed again on their corridors, and $others other nets with a non-default rule"
} else {
  puts "ECO route: $trunks trunk nets keep their wires; $others other nets with a non-default rule are routed again"
}

proc route_and_check {} {
  detailed_route -output_drc $::env(STAGE_DIR)/violations.rpt \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
  set channel [open $::env(STAGE_DIR)/violations.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  set faults [trunk_clearance_faults]
  foreach fault [lrange $faults 0 19] {
    puts "ECO route: too near a trunk: [fault_text $fault]"
  }
  return [list $markers $faults]
}
lassign [route_and_check] markers faults
# Where a route with the trunks kept leaves shapes too near them, the nets of those shapes lose
# their wires and are routed again in the same session, with fences (flow/trunk_clearance.tcl)
# beside the trunks within 2 um of each such shape, which come off before the check and the
# database.
if {$::env(ECO_TRUNKS) eq "keep" && [llength $faults]} {
  set nets {}
  set windows {}
  set reach [ord::microns_to_dbu 2.0]
  foreach fault $faults {
    lassign $fault name layer gap box
    dict set nets $name 1
    lassign $box xl yl xh yh
    lappend windows [list $layer [expr {$xl - $reach}] [expr {$yl - $reach}] [expr {$xh + $reach}] [expr {$yh + $reach}]]
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "ECO route: net $name of a shape too near a trunk has no wire"
    }
    odb::dbWire_destroy [$net getWire]
  }
  set fences [trunk_fences $windows]
  puts "ECO route: [dict size $nets] nets with shapes too near a trunk are routed again beside [llength $fences] fences"
  lassign [route_and_check] markers faults
  remove_fences $fences
}
puts "ECO route: [llength $faults] shapes within the trunks' spacing (trunks $::env(ECO_TRUNKS))"
set result [open $::env(ECO_RESULT) w]
puts $result "markers $markers"
puts $result "clearance [llength $faults]"
close $result
write_db $::env(ECO_OUTPUT_DB)
