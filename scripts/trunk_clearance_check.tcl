# Clearance of the clock trunks' wide wires on a routed layout
#
# Fails when any M6 or M7 shape of another net faces a trunk net's wide wire across less than the
# trunk rule's spacing (flow/trunk_clearance.tcl). CLEARANCE_DB names the layout. With
# CLEARANCE_FAULT_NM set, a signal wire is first drawn that far beside the longest wide trunk
# shape, and the check must then fail.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/trunk_corridors.tcl
source $root/flow/trunk_clearance.tcl
read_db $::env(CLEARANCE_DB)
set block [ord::get_db_block]

if {[info exists ::env(CLEARANCE_FAULT_NM)]} {
  lassign [trunk_wide_shapes [trunk_nets]] wide spacing
  set longest {}
  dict for {layer shapes} $wide {
    foreach shape $shapes {
      lassign $shape name xl yl xh yh
      set length [expr {max($xh - $xl, $yh - $yl)}]
      if {$longest eq {} || $length > [lindex $longest 0]} {
        set longest [list $length $layer {*}$shape]
      }
    }
  }
  lassign $longest length layer_name name xl yl xh yh
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set gap [ord::microns_to_dbu [expr {$::env(CLEARANCE_FAULT_NM) / 1000.0}]]
  # A net with no wire of its own gets a 2 um wire along the trunk, beside its middle.
  set victim NULL
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] eq "NULL" && [$net getWire] eq "NULL"} {
      set victim $net
      break
    }
  }
  if {$victim eq "NULL"} {
    error "trunk clearance fault: no unrouted signal net to draw"
  }
  set step [ord::microns_to_dbu 1.0]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set middle [expr {($xl + $xh) / 2}]
    set centre [expr {$yh + $gap + $width / 2}]
    set points [list [expr {$middle - $step}] $centre [expr {$middle + $step}] $centre]
  } else {
    set middle [expr {($yl + $yh) / 2}]
    set centre [expr {$xh + $gap + $width / 2}]
    set points [list $centre [expr {$middle - $step}] $centre [expr {$middle + $step}]]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $victim]
  $encoder newPath $layer ROUTED
  $encoder addPoint [lindex $points 0] [lindex $points 1]
  $encoder addPoint [lindex $points 2] [lindex $points 3]
  $encoder end
  puts "Trunk clearance fault: [$victim getName] drawn on $layer_name $::env(CLEARANCE_FAULT_NM) nm beside $name"
}

set faults [trunk_clearance_faults]
foreach fault $faults {
  puts "FAIL too near a trunk: [fault_text $fault]"
}
if {[llength $faults]} {
  puts "TRUNK CLEARANCE FAIL: [llength $faults] shapes"
  exit 1
}
puts "TRUNK CLEARANCE PASS"
