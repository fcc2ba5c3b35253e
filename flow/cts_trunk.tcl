# The drawn clock distribution: a trunk of LVT lines from the clock pin to one tap per region, one tree
# builder subtree per tap, a balance and the macro taps on their region's tap. Sourced by
# flow/4_1_cts.tcl.

source flow/clock_balance.tcl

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

proc pair_arrival {pair} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
  expr {([pin_arrival [lindex $pair 0]] + [pin_arrival [lindex $pair 1]]) / 2}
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
  # The builder leaves a copy's output unbuffered, so a small part still spread over more than
  # twice the reach is split down to single registers (148 ps of clock slew at TT on trial 6).
  if {[llength $sinks] < 2 * $clock_gate_min_sinks && max($width, $height) <= 2 * $clock_gate_reach * $dbu} {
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
    set master [[ord::get_db] findMaster "ICG${size}_ASAP7_75t_$clock_gate_vt"]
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

# CLOCK DISTRIBUTION
# A drawn trunk carries the clock from the pin to one tap in each row channel, in the spine and in
# the front-end strip, and the tree builder builds only below the taps. The root buffer stands at
# the pin and drives one line up the south member table's channel to the centre of the spine.
# There each half of the spine has its own line to its middle column, which drives one line to
# each column of the half, and each column drives one line to each of its taps in the north
# channel, the spine and the south channel. The wide trunk wires need no repeaters over these
# lengths (the specification's clocking section).
proc box_centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc trunk_buffer {name master location input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lassign $location x y
  set master_object [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu) - [$master_object getWidth] / 2}] [expr {round($y * $dbu) - [$master_object getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

set core [$block getCoreArea]
set strip_end [expr {double([$core xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_end [expr {min($strip_end, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
set strip_end [expr {$strip_end - $macro_halo}]

# Columns from the bank regions, the spine between the two rows of regions
set spine_bottom 0.0
set spine_top [expr {double([$core yMax]) / $dbu}]
set columns {}
foreach north $north_row south $south_row {
  set north_box [lindex [[$block findRegion $north] getBoundaries] 0]
  set south_box [lindex [[$block findRegion $south] getBoundaries] 0]
  set spine_bottom [expr {max($spine_bottom, double([$south_box yMax]) / $dbu)}]
  set spine_top [expr {min($spine_top, double([$north_box yMin]) / $dbu)}]
  lappend columns [list $north $south [lindex [box_centre $north_box] 0] [lindex [box_centre $north_box] 1] [lindex [box_centre $south_box] 1]]
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set row_north [tcl::mathfunc::max {*}[lmap column $columns {lindex $column 3}]]
set row_south [tcl::mathfunc::min {*}[lmap column $columns {lindex $column 4}]]
set strip_x [expr {(double([$core xMin]) / $dbu + $strip_end) / 2}]
set columns [linsert $columns 0 [list strip_north strip_south $strip_x $row_north $row_south]]

# Sinks: clock gates and the registers that no gate clocks
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Root and centre
# The halves of the spine take three columns each, and the centre stands midway between their
# middle columns, so that both lines from the centre are of one length.
set columns [lsort -real -index 2 $columns]
set halves [dict create west [lrange $columns 0 2] east [lrange $columns 3 end]]
set half_x [dict create]
dict for {half half_columns} $halves {
  dict set half_x $half [lindex $half_columns 1 2]
}
set centre_x [expr {([dict get $half_x west] + [dict get $half_x east]) / 2}]
set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {double([$core yMin]) / $dbu + $row_height}]
set root_net [trunk_buffer clock_root $trunk_root_buffer [list $pin_x $pin_y] $clock_net]

# Lines
# Every line of the trunk has a driver of its own, so that the lines of one level can be routed to
# one length: the two lines from the centre, the six column lines and the eighteen tap lines.
set taps {}
dict for {half half_columns} $halves {
  set line_net [trunk_buffer clock_centre_$half $trunk_node_buffer [list $centre_x [expr {$spine_y + $row_height}]] $root_net]
  foreach column $half_columns {
    lassign $column north south x north_y south_y
    set name [string map {strip_north strip} $north]
    set column_net [trunk_buffer clock_half_$name $trunk_root_buffer [list [dict get $half_x $half] [expr {$spine_y + 2 * $row_height}]] $line_net]
    foreach tap_name [list $north spine_$name $south] y [list $north_y [expr {$spine_y - $row_height}] $south_y] {
      set tap_line [trunk_buffer clock_node_$tap_name $trunk_node_buffer [list $x $spine_y] $column_net]
      set tap_net [trunk_buffer clock_tap_$tap_name $trunk_tap_buffer [list $x $y] $tap_line]
      lappend taps [list $tap_net $x $y]
    }
  }
}
puts "trunk: root at [format %.1f $pin_x] um, centre at [format "%.1f %.1f" $centre_x $spine_y] um, [llength $columns] columns, [llength $taps] taps"

# TRUNK LAYERS
# The drawn trunk is kept on the upper layers from here on. Its wide rule waits for detailed
# routing (flow/5_2_detail_route.tcl): the router's estimate reads a wide line several times
# slower than its extraction (107 um: 68 ps with the rule, 21 ps without, 17 ps extracted), and
# timing repair and the balance below would chase that error.
if {[info commands trunk_routing] ne ""} {
  trunk_routing
}

# Each sink moves to its nearest tap.
set tap_loads [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found sink_x sink_y
  set sink_x [expr {double($sink_x) / $dbu}]
  set sink_y [expr {double($sink_y) / $dbu}]
  set nearest ""
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y
    set distance [expr {abs($sink_x - $tap_x) + abs($sink_y - $tap_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $tap_net
      set nearest_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $nearest
  dict incr tap_loads [$nearest getName]
}
dict for {name loads} $tap_loads {
  puts "tap $name: $loads sinks"
}
legalize

# REGISTER TREE
# One subtree for each tap. The builder keeps the trunk above the taps as it is, and leaves the
# copies of the clock gates driving their registers straight, which it counts when it balances
# the gates against the free registers.
set tree_nets [lmap tap $taps {[lindex $tap 0] getName}]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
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

# GATE SIZING
# A copy was sized by its registers, but the tree builder sizes the gates it finds below the taps
# up to ICGx8DC, and the DC gates take 6.4 fF at CLK against 2.35 fF for ICGx2 to ICGx5. Each
# gate takes the smallest size whose loads see at most clock_gate_slew at SS on the router's
# estimate, before the balance measures the arrivals.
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
# against the free ones (flow/clock_balance.tcl). The target is common to all taps, so that the
# balance also evens out the trunk's own spread, which the extraction of trial 5 put at 30 ps at
# SS (runs/clock_distribution.rst). Each round measures again and goes one level further down.
set tap_nets [lmap tap $taps {lindex $tap 0}]
set balance_count 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  clock_wires
  set arrivals {}
  foreach net $tap_nets {
    lappend arrivals {*}[arrivals_below $net]
  }
  set arrivals [lsort -real $arrivals]
  if {$round == 0} {
    set target [lindex $arrivals [expr {int($balance_quantile * ([llength $arrivals] - 1))}]]
  }
  puts [format "balance round %d: registers %.1f to %.1f ps, target %.1f ps" $round \
    [lindex $arrivals 0] [lindex $arrivals end] $target]
  set spans [dict create]
  set before $balance_count
  foreach net $tap_nets {
    balance_branch $net $target
  }
  puts "balance round $round: [expr {$balance_count - $before}] buffers"
  if {$balance_count == $before} break
  legalize
}
clock_wires


# MACRO TAPS
# Each macro pair hangs on one buffer between its two clock pins, driven from its region's trunk
# tap, and arrives at the channel registers' mean arrival less the lead.
set tap_report [open $reports/4_1_sram_taps.txt w]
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
  set goal [expr {$total / $count - $sram_clock_lead}]

  # The pair hangs on the tap of the channel register nearest its pins, ahead of that tap's
  # subtree, and delay buffers bring it to its goal.
  set tap_net ""
  foreach entry [tree_ancestors [$nearest getNet]] {
    set driver [net_driver [lindex $entry 0]]
    if {$driver ne "NULL" && [string match clock_tap_* [$driver getName]]} {
      set tap_net [lindex $entry 0]
      break
    }
  }
  if {$tap_net eq ""} {
    error "no trunk tap above [[$nearest getInst] getName]"
  }
  set load_pins {}
  foreach iterm $pair {
    $iterm connect $tap_net
    lappend load_pins [timing_pin $iterm]
  }
  set name [$region getName]_sram_clock
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load_pins -buffer_name $name -net_name $name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffer_input [[net_driver [[lindex $pair 0] getNet]] findITerm A]

  # A pin still early by more than the tolerance gets delay buffers in front of the tap.
  set error [expr {[pair_arrival $pair] - $goal}]
  set added 0
  while {$error < -$sram_tap_tolerance && $added < 2 * $balance_max_steps} {
    incr balance_count
    incr added
    lassign [[$buffer_input getInst] getLocation] tap_x tap_y
    insert_buffer -buffer_cell $balance_buffer -load_pins [list [timing_pin $buffer_input]] \
      -buffer_name clkbal_$balance_count -net_name clkbal_net_$balance_count -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]
    set error [expr {[pair_arrival $pair] - $goal}]
  }
  set arrival [pair_arrival $pair]
  puts $tap_report [format "%-8s registers %4d  goal %.1f  macro clock %.1f  tap %s (%d delay buffers)" \
    [$region getName] $count $goal $arrival [$tap_net getName] $added]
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
  if {[regexp {^(clkbuf_|clkbal_|clkload|clock_)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]] ||
      [string match *_sram_clock* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr tree_cells
  }
}
puts "tree cells kept: $tree_cells"

# TAP CHECK
foreach iterm $sram_pins {
  puts $tap_report [format "%-60s clk %.1f" [[$iterm getInst] getName] [pin_arrival $iterm]]
}
close $tap_report

# TRUNK ARRIVALS
set trunk_report [open $reports/4_1_trunk.txt w]
foreach inst [$block getInsts] {
  if {![string match clock_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  puts $trunk_report [format "%-28s %-22s %7.1f %7.1f  %4d loads" [$inst getName] [[$inst getMaster] getName] \
    [pin_arrival [$inst findITerm A]] [pin_arrival $output] [expr {[llength [[$output getNet] getITerms]] - 1}]]
}
close $trunk_report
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

write_db $build/4_1_cts.odb
