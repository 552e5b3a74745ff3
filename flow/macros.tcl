# Macro placement
# Banks 0 to 3 form the west group and banks 4 to 7 the east group, each as two facing pairs. The
# RAM pins are all on the west edge of the master, so we turn the west bank of a pair R180 and
# mirror the east one MX. Their pins then face the channel between them, with rd_out on the north
# half.
# Tag, stream and prefetch RAMs sit in the logic region between the groups.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO_UM)

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc place_ram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] [snap $y 0.27]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Macros by role
set banks {}
set tags {}
set stream {}
set prefetch {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeram_256x128" && [regexp {bank\[(\d+)\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeregfile_32x46" && [regexp {tag_pipe.*\[(\d+)\]} $name -> index]} {
    dict set tags $index $inst
  } elseif {$master eq "fakeregfile_64x64" && [string match *stride* $name]} {
    set stream $inst
  } elseif {$master eq "fakeregfile_32x46" && [string match *prefetch* $name]} {
    set prefetch $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $banks] != 8 || [dict size $tags] != 4 || $stream eq "" || $prefetch eq ""} {
  error "expected 8 banks, 4 tag RAMs, a stream RAM and a prefetch RAM, found [dict size $banks], [dict size $tags], [llength $stream] and [llength $prefetch]"
}

# Bank groups
# Back-to-back banks keep one halo each, which leaves room for the grid and no rows. Steps are
# rounded up to whole sites, so no gap comes out below its width.
lassign [size_of [dict get $banks 0]] bank_width bank_height
set steps [list [expr {$bank_width + $::env(BANK_CHANNEL_UM)}] [expr {$bank_width + 2 * $halo}] \
  [expr {$bank_width + $::env(BANK_CHANNEL_UM)}] $bank_width]
set group_width 0.0
foreach step $steps {
  set group_width [expr {$group_width + [snap_up $step 0.054]}]
}
set west_group [snap [expr {$core_left + $::env(WEST_EDGE_UM)}] 0.054]
set east_group [snap_down [expr {$core_right - $group_width}] 0.054]
foreach {group first} [list $west_group 0 $east_group 4] {
  set x $group
  foreach bank [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] step $steps {
    place_ram [dict get $banks $bank] $x $core_bottom [expr {$bank % 2 ? "MX" : "R180"}]
    set x [expr {$x + [snap_up $step 0.054]}]
  }
}

# Logic region
set logic_left [expr {$west_group + $group_width + $halo}]
set logic_right [expr {$east_group - $halo}]
set logic_middle [expr {($logic_left + $logic_right) / 2}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# Tag RAMs
# Ways 0 and 1 stack in a column with pins east, ways 2 and 3 in a column with pins west, and the
# compare and way-select logic fills the channel between them.
lassign [size_of [dict get $tags 0]] tag_width tag_height
set west_column [expr {$logic_middle - $::env(TAG_CHANNEL_UM) / 2 - $tag_width}]
set east_column [expr {$logic_middle + $::env(TAG_CHANNEL_UM) / 2}]
set upper [snap_up [expr {$core_middle + $halo}] 0.27]
set lower [snap_down [expr {$core_middle - $halo - $tag_height}] 0.27]
place_ram [dict get $tags 0] $west_column $upper MY
place_ram [dict get $tags 1] $west_column $lower MY
place_ram [dict get $tags 2] $east_column $upper R0
place_ram [dict get $tags 3] $east_column $lower R0

# Stream table
# West of the tag block with pins east, beside the arbiter that reads it at stage A.
lassign [size_of $stream] stream_width stream_height
place_ram $stream [expr {$west_column - 20 - $stream_width}] [expr {$core_middle - $stream_height / 2}] MY

# Prefetch queue
# In the south band with the memory-side logic, pins west towards the fill request logic.
place_ram $prefetch [expr {$east_column + $tag_width + 24}] [expr {$core_bottom + 6}] R0

# Legality
# Every macro lies inside the core, and no macro reaches into another's halo.
set placed [concat [dict values $banks] [dict values $tags] $stream $prefetch]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
}
set reach [ord::microns_to_dbu [expr {2 * $halo}]]
foreach first $placed {
  set a [$first getBBox]
  foreach second $placed {
    if {$first eq $second} continue
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {$gap_x < $reach && $gap_y < $reach} {
      error "macros [$first getName] and [$second getName] are closer than two halos"
    }
  }
}
