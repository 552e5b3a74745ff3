yosys -import

set platform $::env(PLATFORM_DIR)
set output $::env(STAGE_DIR)
set libraries $platform/lib/NLDM

proc liberty_files {vt} {
  global libraries
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  return [list \
    $libraries/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
    $libraries/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib]
}

# Kit cells and macros
# The RTL instantiates kit cells and macros by name, so every view is read as a black box first.
foreach vt {L R SL} {
  foreach file [liberty_files $vt] {
    read_liberty -lib -overwrite $file
  }
}
foreach macro $::env(MACROS) {
  read_liberty -lib $libraries/$macro.lib
}

# Elaboration
read_slang --top $::env(DESIGN) --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)
flatten -separator /
setattr -unset init

# Generic synthesis
synth -top $::env(DESIGN) -run :fine
synth -top $::env(DESIGN) -run fine:check -noabc
opt -purge

# Register names
# Each flop takes its RTL name with _reg after the bit index (entry[52]_reg). Sign-off pairs
# registers with the RTL by stripping a trailing _reg, so the suffix must stay at the end.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex [liberty_files $::env(SYNTH_FLOP_VT)] end] {*}$dont_use
opt

# Logic mapping for delay
# ABC's default script left the ports' page adder as a 26-gate carry chain, since it cannot see
# their 400 ps input budget. Two extra rounds of balancing and delay mapping cost about 5% more
# cells and cleared the adder.
set mapping {}
foreach vt $::env(SYNTH_LOGIC_VT) {
  foreach file [lrange [liberty_files $vt] 0 end-1] {
    lappend mapping -liberty $file
  }
}
set constraints [open $output/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
set balance {&st &syn2 {&if -g -K 6} &synch2 &nf}
set script [concat {{&get -n} &st &dch &nf} $balance $balance {&put {buffer -c} topo {stime -c} {upsize {D}} {dnsize {D}}}]
setundef -zero
abc -script +[string map {" " ,} [join $script {;}]] -D $::env(SYNTH_DELAY_PS) -constr $output/abc.constr {*}$mapping {*}$dont_use
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
splitnets
opt_clean -purge

# Checks and netlist
check -assert -mapped
set statistics {}
foreach vt {L R SL} {
  foreach file [liberty_files $vt] {
    lappend statistics -liberty $file
  }
}
foreach macro $::env(MACROS) {
  lappend statistics -liberty $libraries/$macro.lib
}
tee -o $output/stat.rpt stat {*}$statistics
write_verilog -noattr -noexpr -nohex -nodec $output/$::env(DESIGN).v
