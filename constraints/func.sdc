# CLOCK
create_clock -name clk -period 889 [get_ports clk]

# MODE
# Scan enable is held low in functional operation. The shift mode times its changes.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] clocks_and_ports.tcl]
