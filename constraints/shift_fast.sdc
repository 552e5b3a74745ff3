# Scan shift on scan_clk at the 1.1 GHz grade

# clk_core runs at 909 ps. clk_mem, scan_clk, the port budgets and every exception that does not
# stand for one core period are those of the specification's grade.
set core_period 909
source [file join [file dirname [info script]] shift.sdc]
