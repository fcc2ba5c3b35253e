source flow/open_design.tcl
source flow/legalize.tcl

# SHIFT HOLD
# Functional repair never sees the scan paths, since scan_en is held low there. Here scan_en is free,
# so the chain links and the scan enable get their hold buffers.
estimate_parasitics -placement
read_sdc constraints/$mode.sdc
repair_timing -hold -hold_margin $hold_margin

# SCAN ENABLE SLEW
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $build/4_2_shift_hold.odb
