set_thread_count $::env(THREADS)

# LIBRARIES
# Every flop must have a scan twin (SDFH, QN only), so flops with Q, a falling edge, an asynchronous
# pin or two bits are barred. Scan flops come in after the floorplan.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBERTY)
read_liberty {*}$::env(MACRO_LIBERTY)
read_lef {*}$::env(LEF_FILES)

# DESIGN
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)

# REGISTERS
# Every register of the RTL stays under its own name, so that the rtl check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# BUILD
# The inner stages do not change the netlist. They guide the equivalence check.
set stages $::env(SYNTH_STAGES)
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

# OUTPUT
set reports $::env(REPORT_DIR)
write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $reports/1_synth_cells.rpt
report_design_area > $reports/1_synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/1_synth_timing.rpt
report_wns > $reports/1_synth_wns.rpt
