# Functional mode

set mode func
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# Test pins
# test_mode is low in functional mode, which keeps both scan legs closed
set_case_analysis 0 [get_ports test_mode]
# scan_en is low, so every scan flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc

# Grade
# The period is taken afresh by every mode file, so that a later file read in the same session
# starts from the specification's grade again.
unset core_period
