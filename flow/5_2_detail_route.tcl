source flow/open_design.tcl

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# DRC CHECK
drt::check_drc -output_file $reports/5_2_check_drc.rpt

write_db $build/5_2_detail_route.odb
write_def $build/5_2_detail_route.def
