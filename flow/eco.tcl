set flow [file dirname [info script]]
source $flow/checks.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT_DB)
source $flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Extracted timing
# The routed wires are extracted with the platform's rules, which hold for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_DIR)/routed.spef
}
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cell snapshot
# Every cell's master and place before the repairs, to find what they touched.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repairs
# Hold is repaired first with a small margin, then the worst share of the setup misses, both
# against the extracted wires. Setup repair on a routed block is slow, so a stage that leaves many
# misses for the ECO has a placement or tree to fix instead. The incremental global route gives new
# and moved cells their guides.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -allow_setup_violations
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer" -repair_tns $::env(ECO_REPAIR_TNS_PCT)
detailed_placement
check_placement

# Touched nets
# A net loses its wires when one of its cells is new, resized or moved, and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets touched"

# Clock trunk rule
# The trunk's rule doubles width and spacing, but no routing layer's width table holds a double
# width, and the router leaves RECTONLY markers where such wires join (67 on M4 and M5 in the
# clean-checkout run r8). Every layer of a non-default rule keeps its double spacing and takes the
# layer's own width, and the nets under the rule are routed again.
set narrowed 0
foreach rule [$block getNonDefaultRules] {
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
      $layer_rule setWidth [$layer getWidth]
      incr narrowed
    }
  }
}
if {$narrowed} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: $narrowed rule layers narrowed, [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

if {[dict size $touched]} {
  detailed_route -output_drc $::env(STAGE_DIR)/violations.rpt \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
  set markers [regexp -all -line {^violation type} [read [open $::env(STAGE_DIR)/violations.rpt]]]
  puts "Router violations: $markers"
}

check_supplies
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
