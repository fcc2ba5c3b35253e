# Release 1.3's clock tree: the tree builder from the clock pin, clock gates copied to their registers
# and sized by slew, a latency balance with delay cells, and the macro taps on the tree. Sourced by
# flow/4_1_cts.tcl.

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
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} break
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
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
  expr {([pin_arrival [lindex $pair 0]] + [pin_arrival [lindex $pair 1]]) / 2}
}

# Tree nets that drive only other tree cells get double width and spacing.
proc apply_trunk_rule {} {
  global clock_net trunk_rule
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
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      # Delay buffers of the balance drive one cell next to them and need no rule.
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}] 0]
      if {$loads > 0 && $loads == $tree_cells && ![string match clkbal_* $driver]} {
        assign_ndr -ndr $trunk_rule -net [$net getName]
        incr trunks
      }
    }
    set nets $next
  }
  puts "trunk nets with $trunk_rule: $trunks"
}

# Placement estimates put the tree's upper nets, which are long and carry many loads, 20 to 55 ps
# earlier than global routing does, so the tree is judged on routed estimates.
proc clock_wires {} {
  global_route
  estimate_parasitics -global_routing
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

# CLOCK GATE CLONES
# A write-back queue entry's registers lie along the whole spine and a channel's registers run 80 um
# down the channel, so one gate would clock them through a tree of its own and see its clock 200 ps
# before them, which the gate's enable check pays for. The sinks of a gate are cut in halves along
# their longer side until a part spans no more than the reach, or until a half would fall below
# the smallest part, and each part gets its own copy of the gate at its middle, wired to the same
# enable, test enable and clock.
proc split_sinks {sinks} {
  global clock_gate_reach clock_gate_sinks clock_gate_min_sinks dbu
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $clock_gate_reach * $dbu && [llength $sinks] <= $clock_gate_sinks} {
    return [list $sinks]
  }
  if {[llength $sinks] < 2 * $clock_gate_min_sinks} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
  }} $index] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] < 2} continue
  set parts [split_sinks $sinks]
  for {set part 0} {$part < [llength $parts]} {incr part} {
    set members [lindex $parts $part]
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $members {lindex [$iterm getAvgXY] 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $members {lindex [$iterm getAvgXY] 2}]] / double([llength $members]))}]
    # Each copy drives its part straight away, so it is sized by its load.
    set size [expr {[llength $members] <= 8 ? "x2" : ([llength $members] <= 24 ? "x4" : "x8DC")}]
    set master [[ord::get_db] findMaster [regsub {^ICGx[0-9a-zA-Z]+_} [[$gate getMaster] getName] "ICG${size}_"]]
    if {$master eq "NULL"} {
      error "no clock gate of size $size for [$gate getName]"
    }
    if {$part == 0} {
      set copy $gate
      $copy swapMaster $master
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_clone$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$part"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
  }
}
puts "clock gates: [llength $gates], clones added: $clones"
global_connect
legalize

# REGISTER TREE
# The tree builder balances the branches behind the gates against the free ones itself.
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
create_ndr -name $trunk_rule -width $trunk_scale -spacing $trunk_scale
apply_trunk_rule

# GATE SIZING
# A copy was sized by its registers, but the tree builder has put leaf buffers behind most copies
# since. The DC gates take 6.4 fF at CLK against 2.35 fF for ICGx2 to ICGx5, on the ungated clock
# that switches every cycle. Each gate takes the smallest size whose loads see at most
# clock_gate_slew at SS on the router's estimate, before the balance measures the arrivals.
clock_wires
set gate_sizes [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^ICGx[0-9a-zA-Z]+(_ASAP7_75t_\w+)$} $name -> suffix]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set pins [list [timing_pin [$inst findITerm GCLK]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [timing_pin $iterm]
    }
  }
  foreach size $clock_gate_sizes {
    set master [[ord::get_db] findMaster "ICG$size$suffix"]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    if {$slew <= $clock_gate_slew} break
  }
  dict incr gate_sizes [[$inst getMaster] getName]
}
puts "clock gate sizes: $gate_sizes"
legalize

# LATENCY BALANCE
# The tree builder leaves the register arrivals about 100 ps apart, the branches behind clock gates
# against the free ones. Each branch whose latest register is earlier than the target by more than
# a delay step gets buffers at the input of its driving cell, so its gate keeps its lead on its own
# registers. The target is a high quantile of the arrivals, so that a few late registers do not
# delay the whole tree. Each round measures again and goes one level further down.
proc tree_loads {net} {
  set branches {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend branches [list $inst $iterm [$output getNet]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  return [list $branches $registers]
}

# Earliest and latest register arrival below a tree net
proc span_below {net} {
  global spans
  if {[dict exists $spans $net]} {
    return [dict get $spans $net]
  }
  lassign [tree_loads $net] branches registers
  set arrivals [lmap iterm $registers {pin_arrival $iterm}]
  foreach branch $branches {
    lappend arrivals {*}[span_below [lindex $branch 2]]
  }
  set value [expr {[llength $arrivals] ? [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]] : {}}]
  dict set spans $net $value
  return $value
}

# A branch whose latest register is early by half a step or more gets delay buffers. Any other
# branch is looked at one level down.
proc balance_branch {net target} {
  global balance_step balance_max_steps balance_buffer balance_count
  lassign [tree_loads $net] branches registers
  foreach branch $branches {
    lassign $branch inst input output
    set span [span_below $output]
    if {[llength $span] == 0} continue
    # The bank channels' write registers end the longest paths and feed only the macros, so their
    # clock gates aim a skew later than the rest.
    set goal [expr {[string match $::write_skew_gates [$inst getName]] ? $target + $::write_skew : $target}]
    set room [expr {$goal - [lindex $span 1]}]
    if {$room < $balance_step / 2} {
      balance_branch $output $target
      continue
    }
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    # Each buffer goes between the pin and its driver, so the last one drives the pin.
    foreach cell [balance_pick $room] {
      incr balance_count
      dict incr ::balance_used $cell
      insert_buffer -buffer_cell $cell -load_pins [list [timing_pin $input]] \
        -buffer_name clkbal_$balance_count -net_name clkbal_net_$balance_count -location $location
    }
  }
}

# The delay cells for a room: the one whose delay is closest to it, again for what is left while
# that is half a step or more, at most balance_max_steps cells, the slowest first.
proc balance_pick {room} {
  global balance_cells balance_step balance_max_steps
  set picked {}
  while {$room >= $balance_step / 2 && [llength $picked] < $balance_max_steps} {
    set best ""
    foreach {cell delay} $balance_cells {
      if {$best eq "" || abs($room - $delay) < abs($room - $best_delay)} {
        set best $cell
        set best_delay $delay
      }
    }
    lappend picked [list $best $best_delay]
    set room [expr {$room - $best_delay}]
  }
  return [lmap entry [lsort -real -decreasing -index 1 $picked] {lindex $entry 0}]
}
set balance_used [dict create]

set balance_count 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  clock_wires
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lappend arrivals [pin_arrival $clock_pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  if {$round == 0} {
    set target [lindex $arrivals [expr {int($balance_quantile * ([llength $arrivals] - 1))}]]
  }
  puts [format "balance round %d: registers %.1f to %.1f ps, target %.1f ps" $round \
    [lindex $arrivals 0] [lindex $arrivals end] $target]
  set spans [dict create]
  set before $balance_count
  balance_branch $clock_net $target
  puts "balance round $round: [expr {$balance_count - $before}] buffers"
  if {$balance_count == $before} break
  legalize
}
puts "balance cells: $balance_used"
clock_wires

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Hangs a macro tap's isolating buffer on a tree net and places it at that net's driver.
proc tap_on {isolation net} {
  set input [$isolation findITerm A]
  $input disconnect
  $input connect $net
  lassign [[net_driver $net] getLocation] driver_x driver_y
  $isolation setLocation $driver_x $driver_y
}

# MACRO TAPS
# Each macro pair hangs on one buffer between its two clock pins. The buffer's input moves along the
# tree path above the channel register nearest the pins until the pins arrive close to the mean
# arrival of all registers less the lead, as the clock budgets measure it. The routed estimate
# reads the tap's branch wire, which a pick by the tap's own arrival misses by up to 100 ps.
set taps [open $reports/4_1_sram_taps.txt w]
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    lappend arrivals [pin_arrival $clock_pin]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $taps [format "register mean %.1f ps at SS on the router's estimate, %d registers" $register_mean [llength $arrivals]]
global_route -start_incremental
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
  set goal [expr {$register_mean - $sram_clock_lead}]

  # Path from the leaf up to the root buffer, without inverted nets. A tap's wire down to the macros
  # would slow a net of the balance's small delay buffers for all its registers, so those are left out.
  set path {}
  foreach entry [tree_ancestors [$nearest getNet]] {
    lassign $entry net inverted gated
    set driver [net_driver $net]
    if {!$inverted && !$gated && $driver ne "NULL" && ![string match clkbal_* [$driver getName]]} {
      lappend path $net
    }
  }

  # First pick by the tap's own arrival
  set level 0
  set best_error ""
  for {set index 0} {$index < [llength $path]} {incr index} {
    foreach iterm [[lindex $path $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        set error [expr {abs([pin_arrival $iterm] + 2 * $sram_buffer_delay - $goal)}]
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
  set tap [net_driver [[lindex $pair 0] getNet]]

  # A small buffer at the tree net's driver takes the wire down to the tap, so that the registers
  # on that net see only its input, and the tap at the macros keeps their clock slew low.
  lassign [[net_driver [lindex $path $level]] getLocation] driver_x driver_y
  insert_buffer -buffer_cell $sram_isolation_buffer -load_pins [list [timing_pin [$tap findITerm A]]] \
    -buffer_name ${name}_isolation -net_name ${name}_isolation \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
  set isolation [net_driver [[$tap findITerm A] getNet]]
  set buffer_input [$isolation findITerm A]

  # Move the tap up or down the path until the pins arrive within the tolerance. A level is worth
  # 40 to 60 ps, so a pin that stays late moves up as long as it lands no more than two tolerances
  # early, because a late macro clock costs hold buffers on every macro input.
  set error [expr {[pair_arrival $pair] - $goal}]
  while {abs($error) > $sram_tap_tolerance} {
    set next [expr {$error > 0 ? $level + 1 : $level - 1}]
    if {$next < 0 || $next >= [llength $path]} break
    tap_on $isolation [lindex $path $next]
    set next_error [expr {[pair_arrival $pair] - $goal}]
    set better [expr {abs($next_error) < abs($error)}]
    if {$error > 0 && $next_error >= -2 * $sram_tap_tolerance} {
      set better 1
    }
    if {!$better || ($error < 0 && $next_error > $sram_tap_tolerance)} {
      tap_on $isolation [lindex $path $level]
      break
    }
    set level $next
    set error $next_error
    if {$error < 0} break
  }

  # A pair still late by more than the tolerance takes the next level up, and the delay cells
  # closest to its room in front of the tap.
  set error [expr {[pair_arrival $pair] - $goal}]
  set added 0
  if {$error > $sram_tap_tolerance && $level + 1 < [llength $path]} {
    incr level
    tap_on $isolation [lindex $path $level]
    set error [expr {[pair_arrival $pair] - $goal}]
    lassign [[$buffer_input getInst] getLocation] tap_x tap_y
    foreach cell [balance_pick [expr {-$error}]] {
      incr balance_count
      incr added
      insert_buffer -buffer_cell $cell -load_pins [list [timing_pin $buffer_input]] \
        -buffer_name clkbal_$balance_count -net_name clkbal_net_$balance_count -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]
    }
    set error [expr {[pair_arrival $pair] - $goal}]
  }

  # A pin still early by more than the tolerance gets delay buffers in front of the tap.
  while {$error < -$sram_tap_tolerance && $added < $balance_max_steps} {
    incr balance_count
    incr added
    lassign [[$buffer_input getInst] getLocation] tap_x tap_y
    insert_buffer -buffer_cell $balance_buffer -load_pins [list [timing_pin $buffer_input]] \
      -buffer_name clkbal_$balance_count -net_name clkbal_net_$balance_count -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]
    set error [expr {[pair_arrival $pair] - $goal}]
  }
  set arrival [pair_arrival $pair]
  puts $taps [format "%-8s registers %4d  goal %.1f  macro clock %.1f  tap %s (level %d of %d, %d delay buffers)" \
    [$region getName] $count $goal $arrival [[lindex $path $level] getName] $level [llength $path] $added]
}
legalize
global_route -end_incremental
estimate_parasitics -global_routing

# PORT BUDGETS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# TREE HOLD
# Timing repair would resize tree cells within the skew limit and undo the balance, so the tree's
# cells are left as they are from here on.
set tree_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|clkbal_|clkload)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]] ||
      [string match *_sram_clock* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr tree_cells
  }
}
puts "tree cells kept: $tree_cells"

# TAP CHECK
foreach iterm $sram_pins {
  puts $taps [format "%-60s clk %.1f" [[$iterm getInst] getName] [pin_arrival $iterm]]
}
close $taps
report_clock_latency -digits 1

# SETUP REPAIR
# Hold waits for the restitch, which removes the old scan links.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
legalize
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TRUNK RULE
# The rule goes on the tree nets that the balance and the taps added too.
apply_trunk_rule

write_db $build/4_1_cts.odb
