# ECO stage: repair, incremental route and extraction rounds on the routed database
#
# Each pass is two sessions on checkpoints: eco_pass.tcl extracts the route it is given, reports
# its figures, repairs and legalizes, takes the wires off the nets it touched and gives them guides;
# eco_route.tcl routes those nets again. A last eco_pass.tcl session reports the last route and
# writes the stage's database. This session only runs them and keeps their lines.
#
# The router runs in a session of its own because a route that stops cannot be taken up again in
# the same session. On runs r14 and r15 the first pass's route stopped on DRT-1231: a scan flop
# that the pass had not touched (on r15 neither the flop, its neighbours nor its SE net) had a wire
# ending on its pin in a router window that held none of the pin's access points. Routed again in
# the same session after the error, the router began with 21,493 violations (r14). Here a route
# that stops on DRT-1231 is run again from the pass's checkpoint in a new session, with the named
# pin's net taken off too, so that the router routes it from its guides and its access points.
# Reproduced on r15's pass 1 checkpoint, the route stopped on the same pin; with that pin's net
# routed again it finished (see runs/r16-eco-route.rst). Any other error stops the stage, and so does a
# pin named twice or more than ECO_ROUTE_ATTEMPTS attempts in a pass.
set flow [file dirname [info script]]
set stage $::env(STAGE_DIR)

# Runs one session, keeps its standard output as NAME.out beside its log NAME.log, and copies its
# ECO lines to this session's output. A session that fails shows the end of its output.
proc run_session {name script} {
  global flow stage
  set failed [catch {
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) -log $stage/$name.log \
      $flow/$script > $stage/$name.out 2>@1
  }]
  set text [read [set channel [open $stage/$name.out]]]
  close $channel
  foreach line [split $text "\n"] {
    if {[string match "ECO*" $line]} {
      puts $line
    }
  }
  return [list $failed $text]
}

proc result_of {file key} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key (\\S+)$" $text -> value]} {
    error "ECO: no $key in $file"
  }
  return $value
}

proc fail {name text} {
  puts [join [lrange [split [string trimright $text] "\n"] end-19 end] "\n"]
  error "ECO: session $name failed; see $::stage/$name.out"
}

# Best route
# The stage keeps the best of the routes that its passes made, not the last one. On run r23 the
# third pass changed five cells and took setup at 909 ps from -1.82 to -10.97 ps, and the stage
# kept the third. A route is judged by its worse slack of setup and hold, and only one with no
# slew or capacitance miss and no router marker can be kept; of equal ones the later is kept.
proc route_score {file} {
  if {[result_of $file slew] > 0 || [result_of $file cap] > 0} {
    return -1e9
  }
  return [expr {min([result_of $file setup], [result_of $file hold])}]
}
set best {}

set input $::env(INPUT_DB)
set ::env(ECO_LAST_COUNTS) {- - -}
set ::env(ECO_LAST_MARKERS) -
set ::env(ECO_FINAL_DB) $stage/$::env(DESIGN).odb
file delete -force $::env(ECO_FINAL_DB)
# Resuming by hand
# ECO_RESUME_PASS=N starts at pass N from the routed checkpoint and results that pass N - 1 of an
# earlier run of this stage left in the stage folder, for a pass script changed only after pass
# N - 1. The make target never sets it, so a stage run by make always runs every pass.
set first_pass 1
if {[info exists ::env(ECO_RESUME_PASS)] && $::env(ECO_RESUME_PASS) > 1} {
  set first_pass $::env(ECO_RESUME_PASS)
  set last [expr {$first_pass - 1}]
  set input $stage/routed$last.odb
  if {![file exists $input]} {
    error "ECO: no routed checkpoint of pass $last to resume from"
  }
  set ::env(ECO_LAST_MARKERS) [result_of $stage/route$last.result markers]
  set ::env(ECO_LAST_COUNTS) [list [result_of $stage/pass$last.result cells] \
    [result_of $stage/pass$last.result nets] $::env(ECO_LAST_MARKERS)]
  puts "ECO: resumed at pass $first_pass from $input"
}
for {set pass $first_pass} {$pass <= $::env(ECO_PASSES) + 1} {incr pass} {
  set ::env(ECO_PASS) $pass
  set ::env(ECO_FINAL) [expr {$pass > $::env(ECO_PASSES)}]
  set ::env(ECO_INPUT_DB) $input
  set ::env(ECO_OUTPUT_DB) $stage/pass$pass.odb
  set ::env(ECO_RESULT) $stage/pass$pass.result
  file delete -force $::env(ECO_RESULT)
  lassign [run_session pass$pass eco_pass.tcl] failed text
  # On run r24 the third pass's slew repair stopped on RSZ-0074 (no tree from the global routes of a
  # net that the second pass had cloned and routed). A later pass that stops so ends the passes,
  # and the stage keeps the best route it has.
  if {$failed && $pass > 1 && $best ne {} && [regexp {RSZ-0074} $text]} {
    puts "ECO: pass $pass stopped on RSZ-0074; the passes end here"
    break
  }
  if {$failed} {
    fail pass$pass $text
  }
  if {$pass > 1 && $::env(ECO_LAST_MARKERS) eq "0"} {
    set score [route_score $::env(ECO_RESULT)]
    if {$best eq {} || $score >= [lindex $best 0]} {
      set best [list $score $input $::env(ECO_LAST_COUNTS) [expr {$pass - 1}]]
    }
  }
  if {![catch {result_of $::env(ECO_RESULT) final}]} break

  # Route, again from the pass's checkpoint while it stops on a pin without access point
  set ::env(ECO_ROUTE_DB) $stage/pass$pass.odb
  set ::env(ECO_OUTPUT_DB) $stage/routed$pass.odb
  set ::env(ECO_RESULT) $stage/route$pass.result
  set ::env(ECO_REROUTE_PINS) {}
  # Each pass routes first with the trunks' wires kept, and again with them relaid where that
  # route leaves another net's shape within a trunk's spacing or a router marker (eco_route.tcl). An attempt that
  # relays the trunks does not count against ECO_ROUTE_ATTEMPTS.
  set ::env(ECO_TRUNKS) keep
  set relaid 0
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $::env(ECO_RESULT)
    lassign [run_session route$pass.$attempt eco_route.tcl] failed text
    if {!$failed && $::env(ECO_TRUNKS) eq "keep" && ([result_of $::env(ECO_RESULT) clearance] > 0
        || [result_of $::env(ECO_RESULT) markers] > 0)} {
      puts "ECO: pass $pass route attempt $attempt kept the trunks' wires and left [result_of $::env(ECO_RESULT) clearance] shapes within their spacing and [result_of $::env(ECO_RESULT) markers] markers; routed again with the trunks relaid"
      set ::env(ECO_TRUNKS) relay
      incr relaid
      continue
    }
    if {!$failed} break
    set stopped [regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]
    # A route with the trunks kept that stops on anything else is routed again with them relaid.
    if {!$stopped && $::env(ECO_TRUNKS) eq "keep"} {
      puts "ECO: pass $pass route attempt $attempt with the trunks' wires kept stopped; routed again with the trunks relaid"
      set ::env(ECO_TRUNKS) relay
      incr relaid
      continue
    }
    if {!$stopped} {
      fail route$pass.$attempt $text
    }
    if {$pin in $::env(ECO_REROUTE_PINS) || $attempt - $relaid >= $::env(ECO_ROUTE_ATTEMPTS)} {
      puts "ECO: pin $pin still without access point after $attempt route attempts in pass $pass"
      fail route$pass.$attempt $text
    }
    puts "ECO: pass $pass route attempt $attempt stopped on $pin without access point; its net is routed again"
    lappend ::env(ECO_REROUTE_PINS) $pin
  }
  set ::env(ECO_LAST_MARKERS) [result_of $::env(ECO_RESULT) markers]
  set ::env(ECO_LAST_COUNTS) [list [result_of $stage/pass$pass.result cells] \
    [result_of $stage/pass$pass.result nets] $::env(ECO_LAST_MARKERS)]
  set input $stage/routed$pass.odb
}
# The last session wrote its input; when an earlier pass's route was better, a session of its
# own writes that one as the stage's result.
if {$best ne {} && [lindex $best 1] ne $input} {
  lassign $best score input counts best_pass
  puts [format "ECO: the route of pass %d is kept (worse slack %.2f ps)" $best_pass $score]
  set ::env(ECO_PASS) [expr {$best_pass + 1}]
  set ::env(ECO_FINAL) 1
  set ::env(ECO_INPUT_DB) $input
  set ::env(ECO_LAST_COUNTS) $counts
  set ::env(ECO_LAST_MARKERS) [lindex $counts 2]
  set ::env(ECO_RESULT) $stage/best.result
  file delete -force $::env(ECO_FINAL_DB) $::env(ECO_RESULT)
  lassign [run_session best eco_pass.tcl] failed text
  if {$failed} {
    fail best $text
  }
}
if {![file exists $::env(ECO_FINAL_DB)]} {
  error "ECO: no database written"
}
