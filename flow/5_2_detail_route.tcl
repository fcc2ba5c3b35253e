source flow/open_design.tcl

# TRUNK RULE
# The drawn trunk's lines get their width from the layers' width tables here, where the wires are
# drawn. Up to global routing they are estimated at default width, which the extraction of the
# wide wires bears out; the estimate of the rule's wires was several times too slow. The builder's
# tree keeps the rule that the tree stage gave it.
if {$clock_distribution eq "trunk"} {
  create_ndr -name $trunk_rule -width $trunk_width -spacing $trunk_spacing
  set trunk_lines 0
  foreach net [$block getNets] {
    if {[regexp $trunk_net_pattern [$net getName]]} {
      assign_ndr -ndr $trunk_rule -net [$net getName]
      incr trunk_lines
    }
  }
  puts "trunk rule $trunk_rule: $trunk_lines lines"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# DRC CHECK
drt::check_drc -output_file $reports/5_2_check_drc.rpt

write_db $build/5_2_detail_route.odb
write_def $build/5_2_detail_route.def
