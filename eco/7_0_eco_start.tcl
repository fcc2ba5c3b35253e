source flow/open_design.tcl
source flow/parasitics.tcl
source eco/settings.tcl
source eco/start.tcl

# START CELLS AND NETS
write_start_cells $build/7_0_start_cells.txt
write_net_pins $build/7_0_start_nets.txt

# START TIMING
extract_spef $build/7_0_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/7_0_start.spef
}
read_sdc constraints/$mode.sdc

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $start_endpoint_count -endpoint_path_count 1 -sort_by_slack]
set file [open $build/7_0_start_endpoints.txt w]
foreach path [lrange $paths 0 [expr {$start_endpoint_count - 1}]] {
  puts $file [format "%s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $file

set report [open $reports/7_0_eco_start.txt w]
report_design_slack $report start
close $report
