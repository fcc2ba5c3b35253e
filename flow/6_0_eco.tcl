source flow/open_design.tcl
source flow/legalize.tcl
source flow/scan_links.tcl
source flow/parasitics.tcl

# Pins of each signal net with the place of their cells, to find the nets that the ECO touched.
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc extracted_parasitics {spef} {
  global env
  extract_spef $spef
  foreach corner $env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, and each corner reads the same SPEF.
extracted_parasitics $build/6_0_eco_before.spef
read_sdc constraints/$mode.sdc
report_worst_slack -max
report_worst_slack -min

# ROUNDS
# Rerouting the repaired nets takes back part of what the repair won on its estimate, so a second
# round repairs again from the new extraction.
for {set round 0} {$round < $eco_rounds} {incr round} {
  # REPAIR
  set pins_before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # The routed scan enable tree can still miss the slew limit, which only shows with scan_en free.
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports $scan_enable_port]
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin

  repair_scan_links

  # The hold buffers take back most of the setup margin, which a second setup pass restores.
  repair_timing -setup -setup_margin $eco_setup_margin
  report_worst_slack -max
  report_worst_slack -min

  # PLACEMENT
  # Cells that the repair left as they were are locked, so that only new and resized cells move.
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr changed
    }
  }
  puts "new or resized cells: $changed"
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # WIRES
  set pins_after [net_pins]
  set touched 0
  dict for {name entries} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "nets to reroute: $touched"
  global_route -end_incremental -congestion_report_file $reports/6_0_congestion.rpt

  # DETAILED ROUTE
  detailed_route -output_drc $reports/6_0_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  drt::check_drc -output_file $reports/6_0_check_drc.rpt

  # RESULT
  extracted_parasitics $build/6_0_eco_round$round.spef
  read_sdc constraints/$mode.sdc
  report_worst_slack -max
  report_worst_slack -min
}

write_db $build/6_0_eco.odb
