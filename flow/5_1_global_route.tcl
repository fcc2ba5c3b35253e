source flow/open_design.tcl
source flow/legalize.tcl

# LAYER CAPACITY
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# FIRST ROUTE
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/5_1_congestion_first.rpt -verbose
estimate_parasitics -global_routing
read_sdc constraints/$mode.sdc
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# The scan enable is freed for the electrical repair, as in placement, so its tree keeps its slew.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize

# SECOND ROUTE
# The repair adds a few thousand cells, mostly hold buffers on the scan links. A full route
# spreads their wires better than an incremental one, which left five times the overflow.
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/5_1_congestion_second.rpt -verbose
estimate_parasitics -global_routing
read_sdc constraints/$mode.sdc
report_worst_slack -max
report_worst_slack -min

# SECOND REPAIR
# The new routes cost some setup slack, which a short repair takes back on incremental routes.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $build/5_1_global_route.odb
