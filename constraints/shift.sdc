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

