source flow/open_design.tcl
source flow/legalize.tcl

# PORT BUFFERS
# The port buffers and the electrical repair see the scan enable free. Its case analysis stops the
# slews along its tree, so repair would leave the tree unbuffered for shift.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
buffer_ports

# ELECTRICAL REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# Legal places first, so that timing repair sees the wires that the layout will have. New buffers
# inside a region's box join it, or the legalizer would push them out of the spine.
legalize

# SETUP REPAIR
# Only the slow-corner views are loaded, so this repairs setup at SS. Hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin

# ELECTRICAL CLEAN-UP
# Logic that timing repair rebuilds can leave a few slew misses behind, and their buffers cost a
# little setup slack, which a second, short timing repair takes back.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns

write_db $build/3_3_repair.odb
