source flow/open_design.tcl
source flow/legalize.tcl

# SHIFT HOLD
# The restitched chain links and the scan enable are repaired here with scan_en free. Registers on
# one leaf need no buffer on their link, so most of the repair is on links between leaves.
read_sdc constraints/$mode.sdc
global_route
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

# SCAN ENABLE SLEW
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

write_db $build/4_3_shift_hold.odb
