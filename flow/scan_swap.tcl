# Scan flops
# scan_replace fails on ASAP7, so we swap each DFFHQN for the SDFH of the same drive and Vt by
# hand. Both have only QN, so the data path keeps its polarity. SE goes to scan_en and SI stays
# open until the chains are stitched. Flops on a raw port clock belong to the clock controllers
# (count registers and pulse logic) and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set raw_clocks {}
foreach port {clk_core clk_mem scan_clk} {
  lappend raw_clocks [[$block findBTerm $port] getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock in $raw_clocks} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $::env(SCAN_FLOP)x${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept on raw controller clocks kept"
