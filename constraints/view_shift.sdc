# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Scan enable is left free, so that its paths to the scan and clock-gate test pins are timed
# with its budget.
source [file join [file dirname [info script]] view_ports.tcl]
