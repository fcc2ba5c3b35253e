source flow/open_design.tcl
source flow/legalize.tcl
source eco/settings.tcl
source eco/start.tcl

set held_cells [read_cells $build/7_2_held_cells.txt]
set start_endpoints [read_start_endpoints $build/7_0_start_endpoints.txt]

# PATCH
# The repair may change the patch's cells and the nets that these join, but never a clock net.
set patch_nets [changed_nets $build/7_0_start_nets.txt]
set clock_nets [lmap net [get_nets -of_objects [all_registers -clock_pins]] {get_full_name $net}]
set free_nets {}
foreach name $patch_nets {
  if {$name ni $clock_nets} {
    lappend free_nets $name
  }
}
puts "new cells: [llength [new_cells $held_cells]]"
puts "nets of the patch: [llength $patch_nets], of which [llength $free_nets] free for repair"

# DONT TOUCH
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $free_nets} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells [dict keys $held_cells]]
set_dont_touch [get_nets $held_nets]

# PARASITICS
# Nets that the patch left alone keep the start's extraction, the others are estimated by place.
read_start_parasitics $build/7_0_start.spef $build/7_3_start_kept.spef $patch_nets
read_sdc constraints/$mode.sdc

set report [open $reports/7_3_eco_repair.txt w]
report_start_endpoints $report before $start_endpoints
report_patch_paths $report before $patch_nets
report_design_slack $report before

# REPAIR
lock_cells $held_cells
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_patch_scan_links $free_nets $held_cells
repair_timing -setup -setup_margin $eco_setup_margin
legalize
unlock_cells $held_cells
check_cells $held_cells

unset_dont_touch [get_cells [dict keys $held_cells]]
unset_dont_touch [get_nets $held_nets]

# RESULT
set patch_nets [changed_nets $build/7_0_start_nets.txt]
read_start_parasitics $build/7_0_start.spef $build/7_3_start_kept.spef $patch_nets
read_sdc constraints/$mode.sdc
report_start_endpoints $report after $start_endpoints
report_patch_paths $report after $patch_nets
report_design_slack $report after
puts $report "new_cells [llength [new_cells $held_cells]]"
puts $report "patch_nets [llength $patch_nets]"
close $report

write_db $build/7_3_eco_repair.odb
