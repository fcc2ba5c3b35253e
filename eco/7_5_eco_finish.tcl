source flow/open_design.tcl
source flow/parasitics.tcl
source eco/settings.tcl
source eco/start.tcl

set held_cells [read_cells $build/7_2_held_cells.txt]
set start_endpoints [read_start_endpoints $build/7_0_start_endpoints.txt]

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose
check_cells $held_cells

# FINAL VIEWS
write_db $build/7_5_eco_finish.odb
write_def $build/7_final.def
write_verilog -remove_cells $filler_masters $build/7_final.v
write_sdc $build/7_final.sdc

# EXTRACTED PARASITICS
extract_spef $build/7_5_eco_finish.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/7_5_eco_finish.spef
}

# TIMING
# The shift mode is read over the functional one, with its own clock and scan_en freed. On the
# first layout this gave the same slacks as a shift session of its own.
set patch_nets [changed_nets $build/7_0_start_nets.txt]
set report [open $reports/7_5_eco_finish.txt w]
read_sdc constraints/func.sdc
report_design_slack $report func
report_start_endpoints $report func $start_endpoints
report_patch_paths $report func $patch_nets
unset_case_analysis [get_ports $scan_enable_port]
read_sdc constraints/shift.sdc
report_design_slack $report shift
report_patch_paths $report shift $patch_nets
close $report
