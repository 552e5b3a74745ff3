# Clearance of the clock trunks' wide wires, sourced by the ECO route
#
# A trunk net's wires on M6 and M7 are 0.16 um wide (the clock_trunk rule), and the layers'
# spacing tables ask 72 nm between such a wire and any other metal of the layer. proc
# trunk_clearance_faults returns one line for every shape of another net's wire on those layers
# that faces a wide trunk shape across a gap smaller than the rule's spacing: the net, the layer,
# the gap in nm and both boxes in um. Boxes that lie corner to corner are left to sign-off's rule
# check, as the spacing table's rule runs along a parallel run.

# The wide shapes of the trunk nets, as a dict of layer name to {net xl yl xh yh} in dbu, and the
# spacing that the rule gives each layer
proc trunk_wide_shapes {trunks} {
  set wide {}
  set spacing {}
  foreach net $trunks {
    set rule [$net getNonDefaultRule]
    foreach {box layer} [wire_boxes $net] {
      set layer_rule [$rule getLayerRule $layer]
      # Only layers where the rule widens the wire (M6 and M7) have wide trunk wires.
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} continue
      lassign $box xl yl xh yh
      if {min($xh - $xl, $yh - $yl) < [$layer_rule getWidth]} continue
      dict lappend wide [$layer getName] [list [$net getName] $xl $yl $xh $yh]
      dict set spacing [$layer getName] [$layer_rule getSpacing]
    }
  }
  if {![dict size $wide]} {
    error "trunk clearance: the trunk nets have no wide wire on their rule's layers"
  }
  return [list $wide $spacing]
}

# Boxes of a net's routed wire, segments and the metal of its vias, as a flat list of
# {xl yl xh yh} and dbTechLayer
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set via_boxes {}
        if {$via ne "NULL"} {
          set via_boxes [$via getBoxes]
        } else {
          set via [$shape getVia]
          if {$via eq "NULL"} {
            error "trunk clearance: a via of [$net getName] has no definition"
          }
          set via_boxes [$via getBoxes]
        }
        # The via's boxes are drawn about its origin; the shape holds the via's outline in place.
        set outline [$via getBBox]
        set ox [expr {[$shape xMin] - [$outline xMin]}]
        set oy [expr {[$shape yMin] - [$outline yMin]}]
        foreach via_box $via_boxes {
          set layer [$via_box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          lappend boxes [list [expr {$ox + [$via_box xMin]}] [expr {$oy + [$via_box yMin]}] \
            [expr {$ox + [$via_box xMax]}] [expr {$oy + [$via_box yMax]}]] $layer
        }
      } else {
        set rect [$shape getBox]
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] [$shape getTechLayer]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $boxes
}

# Gap between two boxes that face each other along a run of either axis, or -1 for boxes that
# lie corner to corner
proc box_gap {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  set dx [expr {max(0, max($bxl - $axh, $axl - $bxh))}]
  set dy [expr {max(0, max($byl - $ayh, $ayl - $byh))}]
  if {$dx > 0 && $dy > 0} {
    return -1
  }
  return [expr {max($dx, $dy)}]
}

# A fault as a line: the net, the layer, the gap in nm and both boxes in um
proc fault_text {fault} {
  lassign $fault net layer gap box trunk trunk_box
  format "%s %s %.0f nm: (%s) against trunk %s (%s)" $net $layer \
    [expr {1000.0 * [ord::dbu_to_microns [expr {round($gap)}]]}] \
    [join [lmap v $box {format %.3f [ord::dbu_to_microns $v]}]] $trunk \
    [join [lmap v $trunk_box {format %.3f [ord::dbu_to_microns $v]}]]
}

proc trunk_clearance_faults {} {
  set block [ord::get_db_block]
  set trunks [trunk_nets]
  lassign [trunk_wide_shapes $trunks] wide spacing
  set trunk_names [lmap net $trunks {$net getName}]
  # Wide shapes binned by 10 um columns, each spread over the columns that its box and spacing reach
  set bin [ord::microns_to_dbu 10.0]
  set bins {}
  dict for {layer shapes} $wide {
    set reach [dict get $spacing $layer]
    foreach shape $shapes {
      lassign $shape name xl yl xh yh
      for {set column [expr {($xl - $reach) / $bin}]} {$column <= ($xh + $reach) / $bin} {incr column} {
        dict lappend bins $layer,$column $shape
      }
    }
  }
  set faults {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net getName] in $trunk_names || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr checked
    foreach {box layer} [wire_boxes $net] {
      set layer_name [$layer getName]
      if {![dict exists $spacing $layer_name]} continue
      set reach [dict get $spacing $layer_name]
      lassign $box xl yl xh yh
      set seen {}
      for {set column [expr {$xl / $bin}]} {$column <= $xh / $bin} {incr column} {
        if {![dict exists $bins $layer_name,$column]} continue
        foreach shape [dict get $bins $layer_name,$column] {
          if {[dict exists $seen $shape]} continue
          dict set seen $shape 1
          set gap [box_gap $box [lrange $shape 1 4]]
          if {$gap >= 0 && $gap < $reach} {
            lappend faults [list [$net getName] $layer_name $gap $box [lindex $shape 0] [lrange $shape 1 4]]
          }
        }
      }
    }
  }
  if {!$checked} {
    error "trunk clearance: no routed signal net to check"
  }
  puts "Trunk clearance: [llength $trunks] trunk nets, $checked routed nets checked, [llength $faults] shapes too near"
  return $faults
}

# Fences
# Where the trunks keep their wires, the router lays the other nets at the layer's 32 nm from them.
# A fence is a routing obstruction, as thin as the rule's spacing less twice the layer's spacing
# (8 nm on M6 and M7), that runs along each side of every wide trunk shape at the layer's spacing
# from it: no wire fits between fence and trunk, and a wire beyond the fence keeps the layer's
# spacing from it and so the rule's from the trunk. A wire that keeps the rule's spacing, as every
# wire of the detailed route does, stays clear of the fences. Each fence leaves out, along its
# length, the reach of every trunk shape of the layer and the layer's spacing around it, so that no
# fence touches a trunk. proc trunk_fences returns the obstructions, only their parts inside the
# given windows where it is given any; they are taken off before the database is written. Fences
# along every trunk held the first pass of run r27 at about 140 markers after ten rounds of the
# router, where the same route without them ended clean in four, so the ECO route puts them only
# where a route without them came too near.
proc cut_interval {pieces lo hi} {
  set out {}
  foreach piece $pieces {
    lassign $piece a b
    if {$hi <= $a || $lo >= $b} {
      lappend out $piece
      continue
    }
    if {$lo > $a} { lappend out [list $a $lo] }
    if {$hi < $b} { lappend out [list $hi $b] }
  }
  return $out
}

proc trunk_fences {{windows {}}} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set trunks [trunk_nets]
  lassign [trunk_wide_shapes $trunks] wide spacing
  # Every shape of the trunk nets by layer, for the cuts
  set all {}
  foreach net $trunks {
    foreach {box layer} [wire_boxes $net] {
      dict lappend all [$layer getName] $box
    }
  }
  set fences {}
  dict for {layer_name shapes} $wide {
    set layer [$tech findLayer $layer_name]
    set near [$layer getSpacing]
    set thickness [expr {[dict get $spacing $layer_name] - 2 * $near}]
    if {$thickness <= 0} {
      error "trunk fences: the rule's spacing on $layer_name is not above twice the layer's"
    }
    foreach shape $shapes {
      lassign $shape name xl yl xh yh
      # Sides: the fence's box across its length, its length's axis and span
      set sides [list \
        [list x $xl $xh [expr {$yh + $near}] [expr {$yh + $near + $thickness}]] \
        [list x $xl $xh [expr {$yl - $near - $thickness}] [expr {$yl - $near}]] \
        [list y $yl $yh [expr {$xh + $near}] [expr {$xh + $near + $thickness}]] \
        [list y $yl $yh [expr {$xl - $near - $thickness}] [expr {$xl - $near}]]]
      foreach side $sides {
        lassign $side axis lo hi across_lo across_hi
        set pieces [list [list $lo $hi]]
        foreach box [dict get $all $layer_name] {
          lassign $box bxl byl bxh byh
          set bxl [expr {$bxl - $near}]
          set byl [expr {$byl - $near}]
          set bxh [expr {$bxh + $near}]
          set byh [expr {$byh + $near}]
          if {$axis eq "x"} {
            if {$byh <= $across_lo || $byl >= $across_hi} continue
            set pieces [cut_interval $pieces $bxl $bxh]
          } else {
            if {$bxh <= $across_lo || $bxl >= $across_hi} continue
            set pieces [cut_interval $pieces $byl $byh]
          }
        }
        foreach piece $pieces {
          lassign $piece a b
          if {$b - $a <= 0} continue
          if {$axis eq "x"} {
            set boxes [list [list $a $across_lo $b $across_hi]]
          } else {
            set boxes [list [list $across_lo $a $across_hi $b]]
          }
          # With windows, only the parts of a fence inside one of them stand.
          if {[llength $windows]} {
            set inside {}
            foreach window $windows {
              lassign $window window_layer wxl wyl wxh wyh
              if {$window_layer ne $layer_name} continue
              lassign [lindex $boxes 0] fxl fyl fxh fyh
              set ixl [expr {max($fxl, $wxl)}]
              set iyl [expr {max($fyl, $wyl)}]
              set ixh [expr {min($fxh, $wxh)}]
              set iyh [expr {min($fyh, $wyh)}]
              if {$ixl < $ixh && $iyl < $iyh} {
                lappend inside [list $ixl $iyl $ixh $iyh]
              }
            }
            set boxes $inside
          }
          foreach box $boxes {
            lappend fences [odb::dbObstruction_create $block $layer {*}$box]
          }
        }
      }
    }
  }
  puts "Trunk fences: [llength $fences] obstructions beside the wide trunk wires"
  return $fences
}

proc remove_fences {fences} {
  foreach fence $fences {
    odb::dbObstruction_destroy $fence
  }
}
