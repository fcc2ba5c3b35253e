source flow/open_design.tcl

set handoff $::env(HANDOFF)
set corner $::env(VIEW_CORNER)

# TIMING VIEW
read_spef $handoff/${block_name}_$corner.spef
write_timing_model -corner $corner -library_name ${block_name}_$corner $handoff/${block_name}_$corner.lib
