# Constraints of one mode as sign-off reads them on the routed block, for the chip top

set flow [file dirname [info script]]
set mode $::env(VIEW_MODE)
set constraints [file normalize $flow/../constraints]
set output $::env(VIEW_DIR)/$::env(DESIGN)_$mode.sdc
set_thread_count $::env(NUM_THREADS)
read_db $::env(FINAL_DB)
set ::env(FLOW_CORNERS) ss
source $flow/libraries.tcl
read_spef $::env(FINAL_SPEF)

set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
# A grade's mode file sources the mode's own file, which sets mode to the plain name.
set mode $::env(VIEW_MODE)
write_sdc -no_timestamp $output.body

# Written reasons
# write_sdc keeps no comments, so the mode file follows as a header, its sourced files inlined and
# every line commented out. Sign-off's clock-arrival helpers are named, not copied.
proc commented {path} {
  set text ""
  set file [open $path]
  foreach line [split [string trimright [read $file]] \n] {
    if {[regexp {^\s*source\s+\$constraints/(\S+)} $line -> name] ||
        [regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      append text "#\n# --- $name\n" [commented $::constraints/$name] "# --- end of $name\n#\n"
    } else {
      append text [string trimright "# $line"] \n
    }
  }
  close $file
  return $text
}

set file [open $output w]
puts $file "# $::env(DESIGN), mode $mode, on the routed block: clocks on the block's clock pins, the controllers'"
puts $file "# generated clocks, port budgets against the mean clock arrival (-reference_pin) and the crossing"
puts $file "# bounds. The commands below the header are write_sdc's, from a session with the SS libraries and"
puts $file "# the final SPEF. The header is the source, constraints/$mode.sdc, whose comments give the reasons."
puts $file "#"
puts -nonewline $file [commented $constraints/$mode.sdc]
puts $file ""
set body [open $output.body]
puts -nonewline $file [read $body]
close $body
close $file
file delete $output.body
