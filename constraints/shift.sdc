# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# Scan enable is left free with its port budget, so that its paths to every scan-enable and
# clock-gate test pin are checked for setup and hold at the end of a shift.
source [file join [file dirname [info script]] clocks_and_ports.tcl]
