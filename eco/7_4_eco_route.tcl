source flow/open_design.tcl
source eco/settings.tcl
source eco/start.tcl

set held_cells [read_cells $build/7_2_held_cells.txt]

# Destroys the wires of the given nets and returns how many had any.
proc destroy_wires {names} {
  global block
  set destroyed 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# GLOBAL ROUTE
set changed [changed_nets $build/7_0_start_nets.txt]
set file [open $reports/7_4_rerouted_nets.txt w]
foreach name $changed {
  puts $file $name
}
close $file
global_route -start_incremental
set destroyed [destroy_wires $changed]
puts "nets to reroute: [llength $changed], of which $destroyed had wires"
global_route -end_incremental -congestion_report_file $reports/7_4_congestion.rpt

# DETAILED ROUTE
# An ECO route can stop on a pin without access (DRT-1231) on a net that the patch never touched.
# The wires of the nets on the cells that the message names are destroyed too, and the route runs again.
proc route_changed_nets {} {
  global block reports route_iterations
  if {![catch {detailed_route -output_drc $reports/7_4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]} {
    return {}
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set nets {}
  foreach word [regexp -all -inline {[^\s/]+} $message] {
    set inst [$block findInst $word]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  if {![llength $nets]} {
    error $message
  }
  set nets [lsort -unique $nets]
  puts "DRT-1231: wires of [destroy_wires $nets] more nets destroyed"
  set file [open $reports/7_4_rerouted_nets.txt a]
  foreach name $nets {
    puts $file $name
  }
  close $file
  detailed_route -output_drc $reports/7_4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  return $nets
}
set access_nets [route_changed_nets]

# ANTENNAS
# The kit has no diode cell, so violations are bridged in metal and no cell is added.
set antenna_routes 0
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $reports/7_4_antenna_$round.rpt]
  puts "antenna round $round: $violations violations"
  if {!$violations} break
  repair_antennas -ratio_margin $antenna_ratio_margin -jumper_only
  detailed_route -output_drc $reports/7_4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  incr antenna_routes
}

# DRC CHECK
drt::check_drc -output_file $reports/7_4_check_drc.rpt
set markers 0
set file [open $reports/7_4_check_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
close $file
check_cells $held_cells
check_wiring_complete

set report [open $reports/7_4_eco_route.txt w]
puts $report "nets_rerouted [llength $changed]"
puts $report "nets_with_wires_destroyed $destroyed"
puts $report "nets_for_pin_access [llength $access_nets]"
puts $report "antenna_reroutes $antenna_routes"
puts $report "antenna_violations [check_antennas]"
puts $report "drc_markers $markers"
close $report

write_db $build/7_4_eco_route.odb
