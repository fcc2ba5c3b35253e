source flow/open_design.tcl

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

# FINAL VIEWS
write_db $build/6_1_finish.odb
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $filler_masters $build/6_final.v
write_sdc $build/6_final.sdc
