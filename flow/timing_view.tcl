# Liberty view of the routed block for one mode at one corner

set flow [file dirname [info script]]
set mode $::env(VIEW_MODE)
set corner [string toupper $::env(VIEW_CORNER)]
set view $::env(DESIGN)_${mode}_[string tolower $corner]
set_thread_count $::env(NUM_THREADS)
read_db $::env(FINAL_DB)

# One corner's Liberty
# Only this corner's tables are loaded, since with several corners in one session the fast view
# takes the slow corner's clock-to-output and hides hold misses at the top.
set libraries $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $libraries/$macro.lib
}

read_spef $::env(FINAL_SPEF)

# Controller clocks as their masters
# write_timing_model hangs setup, hold and clock-to-output arcs only on clocks defined at ports, so
# the controllers' generated clocks would give no arcs at all. Each is a combinational copy of its
# port clock through the controller, so here it is left out and its name stands for its master,
# which reaches the same registers with the same latency.
set masters {}
proc create_generated_clock {args} {
  global masters
  dict set masters [lindex $args [lsearch $args -name]+1] [lindex $args [lsearch $args -master_clock]+1]
}
rename get_clocks sdc_get_clocks
proc get_clocks {args} {
  global masters
  set patterns [lindex $args end]
  foreach pattern $patterns {
    dict for {generated master} $masters {
      if {[string match $pattern $generated]} { lappend patterns $master }
    }
  }
  return [sdc_get_clocks {*}[lrange $args 0 end-1] -quiet [lsort -unique $patterns]]
}

# Scan enable in shift
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1, so in shift every
# register behind a clock gate, and the controllers' scan legs, would be unclocked. There we hold
# only the scan flops' SE pins at 1, which leaves their D pins unchecked as in sign-off, and leave
# scan_en free elsewhere, so every gate passes its clock. Gate enables then get checks that SE
# overrides in silicon, which is pessimistic only.
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  if {$value != 1 || [get_full_name $objects] ne "scan_en"} {
    return [sdc_set_case_analysis $value $objects]
  }
  set enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ $::env(SCAN_FLOP)*" *]] {
    if {[string match */SE [get_full_name $pin]]} { lappend enables $pin }
  }
  sdc_set_case_analysis 1 $enables
  # The pin itself stays constant for the view, so it gets no arcs.
  set_false_path -from $objects
  puts "scan_en held at 1 on [llength $enables] scan flop SE pins only"
}

# No driving cell
# The clock port's driving cell would be counted into every arc, so the top would read the
# block's hold better than flat timing does.
proc set_driving_cell {args} {}

# Mode constraints
# write_timing_model sets port budgets aside, so they need no reference pin. The SDC sources
# sign-off's clock-arrival helpers, which would look for the generated clocks, so each source
# is followed by a plain version of at_mean_arrival.
set ::clock_tree_built 1
rename source tcl_source
proc source {args} {
  uplevel 1 [list tcl_source {*}$args]
  proc ::at_mean_arrival {clock} {
    global masters
    return [list -clock [expr {[dict exists $masters $clock] ? [dict get $masters $clock] : $clock}]]
  }
}
read_sdc $flow/../constraints/$mode.sdc
rename source {}
rename tcl_source source

write_timing_model -library_name $view -cell_name $::env(DESIGN) $::env(VIEW_DIR)/$view.lib
puts "view $view: [llength [all_clocks]] clocks, [llength [dict keys $masters]] generated clocks as masters"
