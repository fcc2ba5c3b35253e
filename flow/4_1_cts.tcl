source flow/open_design.tcl
source flow/legalize.tcl

# Walks a clock net up to the root through buffers, inverters and clock gates. Each entry is a net,
# whether it carries the inverse of the edge below, and whether a clock gate lies above it.
proc tree_ancestors {net} {
  set chain {}
  set inverted 0
  while {$net ne "NULL"} {
    lappend chain [list $net $inverted 0]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set chain [lmap entry $chain {lreplace $entry 2 2 1}]
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} break
    if {[string match INV* $master] || [string match CKINV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $chain
}

proc timing_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {iterm} {
  return [get_property [timing_pin $iterm] arrival_max_rise]
}

proc pair_arrival {pair} {
  estimate_parasitics -placement
  expr {([pin_arrival [lindex $pair 0]] + [pin_arrival [lindex $pair 1]]) / 2}
}

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well before the registers.
# Their pins leave the clock here and join the register tree below, once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  if {[$iterm getNet] ne $clock_net} {
    error "[$inst getName] is not clocked by the clk port"
  }
  $iterm disconnect
  lappend sram_pins $iterm
}

# REGISTER TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none

# LEAF PLACEMENT
# The tree builder keeps its cells out of the bank regions, so the leaves behind a channel's clock
# gate stand at the channel mouth and drive up to 80 um of wire down the channel, which broke the
# clock-pin slew at typical. A leaf farther than the reach from the middle of its loads moves
# there, and the legalizer then takes it into the region.
set reach [expr {round($clock_leaf_reach * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set x 0.0
  set y 0.0
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr loads
  }
  if {$loads == 0} continue
  set x [expr {round($x / $loads)}]
  set y [expr {round($y / $loads)}]
  lassign [$output getAvgXY] found pin_x pin_y
  if {abs($pin_x - $x) + abs($pin_y - $y) <= $reach} continue
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "leaf buffers moved to their loads: $moved"
legalize
estimate_parasitics -placement

# MACRO TAPS
# Each macro pair hangs on one buffer between its two clock pins. The buffer's input moves along the
# tree path above the channel register nearest the pins until the pins arrive close to the channel
# registers' mean arrival less the lead. The placement estimate reads the tap's branch wire, which
# a pick by the tap's own arrival misses by up to 100 ps.
set taps [open $reports/4_1_sram_taps.txt w]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set pair {}
  foreach iterm $sram_pins {
    set macro_box [[$iterm getInst] getBBox]
    if {[$macro_box yMax] > [$box yMin] && [$macro_box yMin] < [$box yMax] &&
        ([$macro_box xMax] == [$box xMin] || [$macro_box xMin] == [$box xMax])} {
      lappend pair $iterm
    }
  }
  if {[llength $pair] != 2} {
    error "region [$region getName] has [llength $pair] macros beside it"
  }
  set x 0
  set y 0
  foreach iterm $pair {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / 2}]
    set y [expr {$y + $pin_y / 2}]
  }

  set total 0.0
  set count 0
  set nearest ""
  foreach inst [$region getRegionInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set total [expr {$total + [pin_arrival $clock_pin]}]
    incr count
    # The clock gates sit high in the tree and the net that feeds them spans the die, so the
    # path is taken from an ungated register.
    if {[lindex [tree_ancestors [$clock_pin getNet]] 0 2]} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $clock_pin
      set nearest_distance $distance
    }
  }
  set goal [expr {$total / $count - $sram_clock_lead}]

  # Path from the leaf to the root, without inverted nets
  set path {}
  foreach entry [tree_ancestors [$nearest getNet]] {
    lassign $entry net inverted gated
    if {!$inverted && !$gated} {
      lappend path $net
    }
  }

  # First pick by the tap's own arrival
  set level 0
  set best_error ""
  for {set index 0} {$index < [llength $path]} {incr index} {
    foreach iterm [[lindex $path $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        set error [expr {abs([pin_arrival $iterm] + $sram_buffer_delay - $goal)}]
        if {$best_error eq "" || $error < $best_error} {
          set level $index
          set best_error $error
        }
      }
    }
  }

  set load_pins {}
  foreach iterm $pair {
    $iterm connect [lindex $path $level]
    lappend load_pins [timing_pin $iterm]
  }
  set name [$region getName]_sram_clock
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load_pins -buffer_name $name -net_name $name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffer_input ""
  foreach iterm [[[lindex $pair 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_input [[$iterm getInst] findITerm A]
    }
  }

  # Move the tap up or down the path until the pins arrive within the tolerance. A level is worth
  # 40 to 60 ps, so a pin that stays late moves up as long as it lands no more than two tolerances
  # early, because a late macro clock costs hold buffers on every macro input.
  set error [expr {[pair_arrival $pair] - $goal}]
  while {abs($error) > $sram_tap_tolerance} {
    set next [expr {$error > 0 ? $level + 1 : $level - 1}]
    if {$next < 0 || $next >= [llength $path]} break
    $buffer_input disconnect
    $buffer_input connect [lindex $path $next]
    set next_error [expr {[pair_arrival $pair] - $goal}]
    set better [expr {abs($next_error) < abs($error)}]
    if {$error > 0 && $next_error >= -2 * $sram_tap_tolerance} {
      set better 1
    }
    if {!$better || ($error < 0 && $next_error > $sram_tap_tolerance)} {
      $buffer_input disconnect
      $buffer_input connect [lindex $path $level]
      break
    }
    set level $next
    set error $next_error
    if {$error < 0} break
  }
  set arrival [pair_arrival $pair]
  puts $taps [format "%-8s registers %4d  goal %.1f  macro clock %.1f  tap %s (level %d of %d)" \
    [$region getName] $count $goal $arrival [[lindex $path $level] getName] $level [llength $path]]
}
legalize
estimate_parasitics -placement

# PORT BUDGETS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# TAP CHECK
foreach iterm $sram_pins {
  puts $taps [format "%-60s clk %.1f" [[$iterm getInst] getName] [pin_arrival $iterm]]
}
close $taps
report_clock_latency -digits 1

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TRUNK RULE
# Tree nets that drive only other tree cells get double width and spacing.
create_ndr -name $trunk_rule -width $trunk_scale -spacing $trunk_scale
set nets [list $clock_net]
set trunks 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    set tree_cells 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      incr tree_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    if {$loads > 0 && $loads == $tree_cells} {
      assign_ndr -ndr $trunk_rule -net [$net getName]
      incr trunks
    }
  }
  set nets $next
}
puts "trunk nets with $trunk_rule: $trunks"

write_db $build/4_1_cts.odb
