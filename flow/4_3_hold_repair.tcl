source flow/open_design.tcl
source flow/legalize.tcl
source flow/scan_links.tcl

# Hold repair follows the restitch, so no buffer lands on a link that the restitch removes.
global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# FUNCTIONAL HOLD
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

# SCAN LINKS
repair_scan_links {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# SCAN ENABLE SLEW
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
legalize
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $build/4_3_hold_repair.odb
