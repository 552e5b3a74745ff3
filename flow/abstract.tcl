# Abstract and netlists of the routed block

read_db $::env(FINAL_DB)
set lef $::env(VIEW_DIR)/$::env(DESIGN).lef

# Obstructions cover each layer that holds any shape, whole, so the top routes nothing over the
# block below its supply straps.
write_abstract_lef -bloat_occupied_layers $lef

# Supply straps
# M9 holds only the grid's top straps, which are the VDD and VSS pins, so its obstruction is taken
# out again, or it would cover those pins.
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s+OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set skipping [expr {$in_obstruction && $layer eq $::env(SUPPLY_PIN_LAYER)}]
  } elseif {[regexp {^\s+END\s*$} $line]} {
    set in_obstruction 0
    set skipping 0
  }
  if {!$skipping} { lappend kept $line }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file

write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(VIEW_DIR)/$::env(DESIGN).v
write_verilog $::env(VIEW_DIR)/$::env(DESIGN)_physical.v
