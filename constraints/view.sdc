# CLOCK
create_clock -name clk -period 889 [get_ports clk]

# MODE
# Scan enable is held low, as in the functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] view_ports.tcl]
