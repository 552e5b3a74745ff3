# Scan shift on scan_clk

set mode shift
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# Test pins
# test_mode is high in both test modes
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while shifting, which opens both scan legs
set_case_analysis 1 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc


# Grade
# The period is taken afresh by every mode file, so that a later file read in the same session
# starts from the specification's grade again.
unset core_period
