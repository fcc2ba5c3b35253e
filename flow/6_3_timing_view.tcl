source flow/open_view.tcl

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/view.sdc

# TIMING VIEW
write_timing_model -corner $corner -library_name ${block_name}_$corner $handoff/${block_name}_$corner.lib
