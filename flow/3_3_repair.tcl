source flow/open_design.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Legal places first, so that timing repair sees the wires that the layout will have.
detailed_placement -max_displacement $max_displacement

# SETUP REPAIR
# Only the slow-corner views are loaded, so this repairs setup at SS. Hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin

# ELECTRICAL CLEAN-UP
# Logic that timing repair rebuilds can leave a few slew misses behind, and their buffers cost a
# little setup slack, which a second, short timing repair takes back.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns

write_db $build/3_3_repair.odb
