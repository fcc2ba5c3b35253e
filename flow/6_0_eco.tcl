source flow/open_design.tcl
source flow/legalize.tcl
source flow/scan_links.tcl
source flow/parasitics.tcl
source flow/clock_balance.tcl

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
source flow/port_margin.tcl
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

  # CLOCK BALANCE
  # The drawn trunk's subtrees were balanced on the router's estimate, which the extraction reads
  # 20 to 30 ps apart from one group of branches to another (trials 6 and 7 in
  # runs/clock_distribution.rst), so the first round pads the early branches once more on the
  # extracted arrivals, ahead of the repair, and only by whole steps, so that the latest register
  # stays where it is. The builder's tree keeps the balance and write skew of the tree stage.
  if {$round == 0 && $clock_distribution eq "trunk"} {
    set kept [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
    foreach inst $kept {
      $inst setDoNotTouch 0
    }
    set tap_nets {}
    foreach inst [$block getInsts] {
      if {[string match clock_tap_* [$inst getName]]} {
        lappend tap_nets [[$inst findITerm Y] getNet]
      }
    }
    set arrivals {}
    foreach net $tap_nets {
      lappend arrivals {*}[arrivals_below $net $write_skew_gates]
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int($balance_quantile * ([llength $arrivals] - 1))}]]
    set spans [dict create]
    set balance_count 0
    foreach net $tap_nets {
      balance_branch $net $target clkbal_eco $write_skew_gates 1
    }
    puts [format "clock balance: registers %.1f to %.1f ps, target %.1f ps, %d buffers" \
      [lindex $arrivals 0] [lindex $arrivals end] $target $balance_count]

    # WRITE SKEW
    # The write paths from the front end to the bank channels' write registers are the longest in
    # the block, and those registers feed only the macros' inputs, which the macros' lead leaves
    # with time to spare. Their clock gates come a skew later than the other registers.
    set skewed 0
    foreach inst [$block getInsts] {
      if {![string match $write_skew_gates [$inst getName]]} continue
      set span [span_below [[$inst findITerm GCLK] getNet]]
      if {[llength $span] == 0} continue
      set steps [expr {int(($target + $write_skew - [lindex $span 1]) / $balance_step)}]
      if {$steps > 0} {
        delay_branch $inst [$inst findITerm CLK] [expr {min($steps, $balance_max_steps)}] clkbal_eco
        incr skewed
      }
    }
    puts "write skew: $skewed gates, [expr {$balance_count}] buffers in all"

    # MACRO LEAD
    # Each macro pair keeps its lead on the registers of its region, now that they are padded.
    foreach region [$block getRegions] {
      set total 0.0
      set count 0
      foreach inst [$region getRegionInsts] {
        if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set total [expr {$total + [pin_arrival $clock_pin]}]
        incr count
      }
      set buffer "NULL"
      foreach inst [$block getInsts] {
        if {[string match "[$region getName]_sram_clock*" [$inst getName]]} {
          set buffer $inst
        }
      }
      if {$count == 0 || $buffer eq "NULL"} {
        error "region [$region getName] has no registers or no macro clock buffer"
      }
      set goal [expr {$total / $count - $sram_clock_lead}]
      set pins [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set arrival [expr {[tcl::mathop::+ {*}[lmap iterm $pins {pin_arrival $iterm}]] / [llength $pins]}]
      set steps [expr {int(($goal - $arrival + $sram_tap_tolerance) / $balance_step)}]
      if {$steps > 0} {
        delay_branch $buffer [$buffer findITerm A] [expr {min($steps, 2 * $balance_max_steps)}] clkbal_eco
      }
      puts [format "macro lead %s: goal %.1f ps, macro clock %.1f ps, %d delay buffers" [$region getName] $goal $arrival [expr {max($steps, 0)}]]
    }
    foreach inst [concat $kept [lmap inst [$block getInsts] {expr {[string match clkbal_eco_* [$inst getName]] ? $inst : [continue]}}]] {
      $inst setDoNotTouch 1
    }
  }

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
  source flow/port_margin.tcl
  report_worst_slack -max
  report_worst_slack -min
}

write_db $build/6_0_eco.odb
