source flow/open_design.tcl

set handoff $::env(HANDOFF)

# ABSTRACT AND NETLIST
write_abstract_lef $handoff/$block_name.lef
write_verilog -remove_cells $filler_masters $handoff/$block_name.v
write_sdc $handoff/$block_name.sdc

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(CORNERS) {
  write_spef $handoff/${block_name}_$corner.spef
}
