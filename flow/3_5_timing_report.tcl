source flow/open_design.tcl

# PARASITICS
estimate_parasitics -placement

# SUMMARY
set summary [open $reports/3_5_${mode}_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ideal_clock_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ideal_clock_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary

# PATHS
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -format end \
  > $reports/3_5_${mode}_endpoints.rpt
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_5_${mode}_timing.rpt
report_checks -path_delay min -group_path_count $report_paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_5_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_5_${mode}_electrical.rpt
report_design_area > $reports/3_5_${mode}_area.rpt
