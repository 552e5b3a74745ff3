# Checks that every OpenROAD stage repeats

# Constraints
# read_sdc only warns about a name that matches nothing, so we read the file under tee and stop on
# any such warning. An endpoint that no clock or bound reaches stops the flow too, except a scan
# input that waits for stitching and an output port that this mode gives no budget.
proc read_constraints {sdc {endpoints 1}} {
  tee -variable messages [list read_sdc $sdc]
  set problems [regexp -all -inline -line {^.*(?:not found|matches nothing|no valid|ignored|unknown|not allowed).*$} $messages]
  if {[llength $problems]} {
    error "constraints in $sdc name objects that do not exist:\n[join $problems \n]"
  }
  if {!$endpoints} return
  set unstitched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      dict set unstitched "[string map {\\ {}} [$inst getName]]/SI" 1
    }
  }
  tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints}
  set loose {}
  foreach line [split $messages \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning* $pin] || [dict exists $unstitched $pin]} continue
    if {[string first / $pin] < 0} continue
    lappend loose $pin
  }
  if {[llength $loose]} {
    error "[llength $loose] unconstrained endpoints under $sdc, first [lrange $loose 0 9]"
  }
}

# Supplies
# Every power and ground pin must sit on its net once repair has added cells.
proc check_supplies {} {
  global_connect
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are unconnected, first [lrange $loose 0 9]"
  }
}
