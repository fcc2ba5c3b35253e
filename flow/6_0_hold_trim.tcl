source flow/open_design.tcl
source flow/parasitics.tcl

proc extracted_parasitics {spef} {
  global env mode
  extract_spef $spef
  foreach corner $env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc constraints/$mode.sdc
  uplevel #0 source flow/port_margin.tcl
}

# Arrival of a path point at a pin of the given cell, or an empty string
proc point_arrival {end pin_name} {
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

# EXTRACTED PARASITICS
extracted_parasitics $build/6_0_hold_trim_before.spef
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "before: setup %.2f ps at SS, hold %.2f ps at FF" $setup_before $hold_before]

# CANDIDATES
# Hold repair buffers the port and register paths before the tree's final latencies and before
# routing. On a path that now misses the ECO's setup margin, a hold buffer of the run right at the
# endpoint can have hold to spare at FF. It is removed when the endpoint keeps the hold margin and
# an allowance for the rerouted wire without the buffer's delay at FF. Only single-load buffers next
# to the endpoint are taken, so no other endpoint loses delay.
set report [open $reports/6_0_hold_trim.txt w]
set ends [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_margin -group_path_count 10000 -endpoint_path_count 1]
set trimmed {}
foreach end $ends {
  set endpoint [get_property $end endpoint]
  set endpoint_name [get_full_name $endpoint]
  set setup [get_property $end slack]
  set early [find_timing_paths -to $endpoint -path_delay min -scenes fast -endpoint_path_count 1]
  if {[llength $early] == 0} continue
  set hold [get_property [lindex $early 0] slack]

  # Run of hold buffers right before the endpoint, nearest first
  set run {}
  set points [lreverse [get_property $end points]]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set cell [get_property $pin instance]
    if {$cell eq "" || [get_property $pin direction] ne "output"} continue
    set name [get_full_name $cell]
    if {![string match hold* $name]} break
    set output_net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $output_net -filter "direction == input"]] != 1} break
    lappend run $name
  }

  foreach name $run {
    if {$setup >= $eco_setup_margin} break
    set late [expr {[point_arrival $end $name/Y] - [point_arrival $end $name/A]}]
    set fast_in [point_arrival [lindex $early 0] $name/A]
    set fast_out [point_arrival [lindex $early 0] $name/Y]
    if {$fast_in eq "" || $fast_out eq ""} continue
    set fast [expr {$fast_out - $fast_in}]
    if {$hold - $fast < $hold_margin + $trim_hold_allowance} continue
    lappend trimmed $name
    set setup [expr {$setup + $late}]
    set hold [expr {$hold - $fast}]
    puts $report [format "%s %s: %.1f ps at SS, %.1f ps at FF; estimate setup %.1f, hold %.1f" \
      $endpoint_name $name $late $fast $setup $hold]
  }
}
puts "hold buffers to remove: [llength $trimmed]"

# REMOVAL
# The buffer's input or output net survives with both wires' loads, and is routed again whole.
global_route -start_incremental
set reroute {}
foreach name $trimmed {
  set inst [$block findInst $name]
  lappend reroute [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
}
if {[llength $trimmed] > 0} {
  remove_buffers [get_cells $trimmed]
}
foreach name $trimmed {
  if {[$block findInst $name] ne "NULL"} {
    error "hold trim: $name was not removed"
  }
}
foreach name [lsort -unique $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/6_0_hold_trim_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/6_0_hold_trim_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
drt::check_drc -output_file $reports/6_0_hold_trim_check_drc.rpt

# RESULT
# Hold at FF may not fall under the repair's margin, and setup may not get worse.
extracted_parasitics $build/6_0_hold_trim.spef
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set summary [format "removed %d hold buffers; setup %.2f to %.2f ps at SS, hold %.2f to %.2f ps at FF" \
  [llength $trimmed] $setup_before $setup_after $hold_before $hold_after]
puts $summary
puts $report $summary
close $report
if {$hold_after < min($hold_margin, $hold_before) || $setup_after < $setup_before} {
  error "hold trim: $summary"
}

write_db $build/6_0_hold_trim.odb
