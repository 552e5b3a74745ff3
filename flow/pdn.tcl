# Power grid of the block, sourced by the grid stage

# Standard cell grid
# Rails on M1 with M2 follow-pins, fine M5 and M6 straps, M7 straps, and M8 and M9 straps whose M9
# straps are the block's supply pins. M8 and M9 carry no signals. The bumps feed each rail at ten
# points along the middle of the strip. In run r8 (M7 every 21.6 um, M8 every 21.6 um, M9 1.6 um
# wide every 43.2 um) the drop reached 7.8%, and in trials on r8's layout every cell saw at least
# 11 mV while all of a bump's current ran along its narrow M9 strap to the first M8 strap. M8 and
# M9 now take a pair of straps every 5.4 um, as wide as the deck allows (2 um at most): each M9 pair
# is placed so that a VSS strap ends and a VDD strap begins on each pair of bump points (43.2 um is
# eight pitches), and the M8 pair at the bumps' height runs under both bump points. M7 takes a pair
# every 10.8 um. pdngen spaces its stacked vias tighter than the deck allows on V6 and on V8, so
# those connections get an explicit cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.88 -spacing 0.8 -pitch 5.4 -offset 3.52
add_pdn_stripe -grid core -layer M9 -width 1.88 -spacing 0.8 -pitch 5.4 -offset 5.86
# Straps beside the register files
# Rows that end at a register file's halo reach the core's M5 straps from one side only, and where
# the nearest strap pair stands more than half a pitch from the halo, the rails carry a whole
# pitch of current. At 1.1 GHz on run r21's layout the worst drop of each rail (18.6 mV on VSS,
# 17.7 on VDD, against 17.5 allowed) was in the 5.2 um of rows between the stream table RAM's east
# halo and the next strap, and the rows west of the tag RAMs came next. Each such edge gets one
# more pair of M5 straps just outside the halo, over the core's height.
set core_box [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core_box xMin]]
set halo_um $::env(MACRO_HALO_UM)
set extra_offsets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach {edge side} [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo_um}] west \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo_um}] east] {
    # Nearest core pair on the cells' side: pairs start at the core's left edge plus 0.3 um
    # every 5.4 um and are 0.312 um wide.
    set pair [expr {($edge - $core_x - 0.3) / 5.4}]
    if {$side eq "east"} {
      set gap [expr {$core_x + 0.3 + ceil($pair) * 5.4 - $edge}]
      set offset [expr {$edge + 0.5 - $core_x}]
    } else {
      set gap [expr {$edge - ($core_x + 0.3 + floor($pair) * 5.4 + 0.312)}]
      set offset [expr {$edge - 0.5 - 0.312 - $core_x}]
    }
    if {$gap > 2.7} {
      dict set extra_offsets [format %.3f $offset] "[string map {\\ {}} [$inst getName]] $side"
    }
  }
}
dict for {offset reason} $extra_offsets {
  puts "Extra M5 pair at [format %.2f [expr {$offset + $core_x}]] um, beside $reason"
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The RAMs bring VDD and VSS as M4 rails across their whole width. Over the banks the core grid's
# M5 straps pick them up. The register files are narrow (6 to 8 um), so one core strap of each rail
# crosses them, and the drop along their thin M4 rails to it was the worst of the block (2.8% in a
# trial with 0.12 um straps every 2.16 um); they get wide M5 straps of their own every 1.08 um,
# joined to the M6 straps above. The halo keeps the straps' vias clear of the pins on the macro's
# edge. The core's M7 pairs, 10.8 um apart, may miss a 6 um register file, so its current ran along
# the M6 straps to the next M7 strap: on run r9 the tag RAMs' VSS dropped 2.77%, 4 mV worse than the
# cells around them. The register files therefore get M7 pairs of their own every 2.16 um (2.40% on
# VSS and 1.96% on VDD, regridded on r9's layout).
set halo $::env(MACRO_HALO_UM)
set register_files [lsearch -all -inline $::env(MACROS) fakeregfile*]
set banks [lsearch -all -inline -not $::env(MACROS) fakeregfile*]
define_pdn_grid -name banks -macro -cells $banks -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid banks -layers {M4 M5}
define_pdn_grid -name register_files -macro -cells $register_files -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.312 -spacing 0.144 -pitch 1.08 -offset 0.2
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.32 -pitch 2.16 -offset 0.3
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}
