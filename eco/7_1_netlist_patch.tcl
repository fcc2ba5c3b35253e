source flow/open_design.tcl
source eco/settings.tcl

# CLOCK LEAF MARGINS
# A new flop lengthens the wire of the leaf that it joins and delays every register there by up
# to 10 ps, so it joins only a leaf whose registers keep setup margin from their outputs and hold
# margin into their data pins, timed with the release's own extraction.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(START_SPEF)
}
set leaf_ok [dict create]
foreach register [all_registers -cells] {
  set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
  if {$clock_pin eq ""} continue
  set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
  set ok 1
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    if {[get_property $pin slack_max] < $leaf_launch_margin} {
      set ok 0
    }
  }
  set data_pin [get_pins -quiet -of_objects $register -filter "name == D"]
  if {$data_pin ne "" && [get_property $data_pin slack_min] < $leaf_hold_margin} {
    set ok 0
  }
  if {![dict exists $leaf_ok $clock_net] || !$ok} {
    dict set leaf_ok $clock_net $ok
  }
}
puts "clock leaves with margin: [llength [lsearch -all [dict values $leaf_ok] 1]] of [dict size $leaf_ok]"

set channel [open $::env(NETLIST_PATCH)]
set patch [read $channel]
close $channel

set added_cells {}
set added_nets {}
set removed_cells {}

# The layout keeps the brackets of escaped Verilog names escaped, and new registers follow it.
proc db_name {name} {
  return [string map [list {[} {\[} {]} {\]}] $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc new_net {name} {
  global block added_nets
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  lappend added_nets $name
  return $net
}

proc new_inst {master_name name} {
  global block added_cells
  set inst [odb::dbInst_create $block [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  lappend added_cells $name
  return $inst
}

# An input port reaches the logic through its port buffer.
proc port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set loads [input_loads $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[output_of [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A reference of the patch is a new net, an output pin of a cell of the layout, or an input port.
proc source_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
    port {
      set net [port_net $name]
    }
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  return $net
}

# NEW FLOPS
# Each new register becomes the kit's scan flop under its own RTL name, as in the scan swap.
foreach flop [dict get $patch flops] {
  set inst [new_inst [dict get $flop master] [db_name [dict get $flop name]]]
  [$inst findITerm QN] connect [new_net [dict get $flop qn]]
}

# NEW CELLS
foreach cell [dict get $patch cells] {
  set inst [new_inst [dict get $cell master] [dict get $cell name]]
  dict for {pin name} [dict get $cell outputs] {
    [$inst findITerm $pin] connect [new_net $name]
  }
}

foreach cell [dict get $patch cells] {
  set inst [$block findInst [dict get $cell name]]
  dict for {pin reference} [dict get $cell inputs] {
    [$inst findITerm $pin] connect [source_net $reference]
  }
}

foreach flop [dict get $patch flops] {
  [[find_inst [dict get $flop name]] findITerm D] connect [source_net [dict get $flop d]]
}

# CHANGED POINTS
# A register's D pin moves to its new cone. A clock gate keeps its enable net, which reaches
# every copy of the gate through repair buffers, and only the driver of that net changes.
set sweep_starts {}
foreach connection [dict get $patch connections] {
  set source [source_net [dict get $connection source]]
  set inst [find_inst [dict get $connection inst]]
  set iterm [$inst findITerm [dict get $connection pin]]
  set old_net [$iterm getNet]
  switch [dict get $connection kind] {
    pin {
      $iterm disconnect
      $iterm connect $source
      set driver [net_driver $old_net]
      if {$driver ne "NULL"} {
        lappend sweep_starts [[$driver getInst] getName]
      }
    }
    gate {
      set net $old_net
      set driver [net_driver $net]
      while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
      }
      # The net may feed only buffers and enable pins of this gate and its copies.
      set gate_name [$inst getName]
      set nets [list $net]
      while {[llength $nets]} {
        set next {}
        foreach load_net $nets {
          foreach load [input_loads $load_net] {
            set load_inst [$load getInst]
            if {[is_buffer $load_inst]} {
              lappend next [[output_of $load_inst] getNet]
            } elseif {![string match ICG* [[$load_inst getMaster] getName]] ||
                      [[$load getMTerm] getName] ne [dict get $connection pin] ||
                      ([$load_inst getName] ne $gate_name && ![string match ${gate_name}_clone* [$load_inst getName]])} {
              error "the enable net [$net getName] of $gate_name also feeds [$load_inst getName]"
            }
          }
        }
        set nets $next
      }
      if {$driver eq "NULL"} {
        error "the enable net [$net getName] of $gate_name has no driver"
      }
      # A new cone's net is merged into the enable net, loads and all. An existing net keeps its
      # own loads and reaches the enable net through a buffer.
      set new_driver [net_driver $source]
      if {[string match eco_* [[$new_driver getInst] getName]]} {
        set added_nets [lsearch -all -inline -not -exact $added_nets [$source getName]]
        foreach load [input_loads $source] {
          $load disconnect
          $load connect $net
        }
        $new_driver disconnect
        odb::dbNet_destroy $source
      } else {
        set buffer [new_inst BUFx2_ASAP7_75t_R eco_enable_[llength $added_cells]]
        [$buffer findITerm A] connect $source
        set new_driver [$buffer findITerm Y]
      }
      $driver disconnect
      $new_driver connect $net
      lappend sweep_starts [[$driver getInst] getName]
    }
    default {
      error "unknown connection kind [dict get $connection kind]"
    }
  }
}

# SWEEP
# Cells of the old cones that drive nothing now are removed, back along their inputs. Registers,
# clock-tree cells and port buffers always stay.
proc is_kept {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] ||
      [regexp {^(clkbuf_|clkbal_|clkload|eco_)} $name] || [string match *_sram_clock* $name] ||
      [$inst isDoNotTouch]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc sweep {name} {
  global block removed_cells
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [is_kept $inst]} return
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [input_loads $net]] || [llength [$net getBTerms]])} return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach name [lsort -unique [lmap net $inputs {$net getName}]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    if {[llength [input_loads $net]] == 0} {
      sweep [[$driver getInst] getName]
    }
  }
}

foreach name [lsort -unique $sweep_starts] {
  sweep $name
}

# PLACEMENT
# Each new cell starts at the middle of the cells that it connects to: the drivers of its inputs
# and the loads of its outputs. New cells next to other new cells settle over a few rounds of
# averaging.
set new_insts [lmap name $added_cells {$block findInst $name}]
set placed [dict create]
foreach inst $new_insts {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      set others [input_loads $net]
    } else {
      set others [list [net_driver $net]]
    }
    foreach other $others {
      if {$other ne "NULL" && [$other getInst] ne $inst} {
        lappend neighbours [$other getInst]
      }
    }
  }
  dict set placed $inst [lsort -unique $neighbours]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set positions [dict create]
foreach inst $new_insts {
  set fixed [lmap other [dict get $placed $inst] {expr {[lsearch -exact $new_insts $other] < 0 ? $other : [continue]}}]
  set xs [lmap other $fixed {lindex [center $other] 0}]
  set ys [lmap other $fixed {lindex [center $other] 1}]
  if {[llength $fixed]} {
    dict set positions $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
set unplaced [lmap inst $new_insts {expr {[dict exists $positions $inst] ? [continue] : $inst}}]
if {[llength $unplaced] == [llength $new_insts] && [llength $new_insts]} {
  error "no new cell connects to a placed cell"
}
foreach inst $unplaced {
  dict set positions $inst [lindex [dict values $positions] 0]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach other [dict get $placed $inst] {
      set point [expr {[dict exists $positions $other] ? [dict get $positions $other] : [center $other]}]
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    if {[llength $xs]} {
      dict set positions $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# CLOCKS
# A new register takes the clock net of the nearest register with the same gate, or of the
# nearest ungated register. Each leaf net takes one new register at most: twelve new flops on
# one leaf raised its slew from 34 to 53 ps and made the release's worst paths from that leaf
# 13 ps later.
proc clock_gate_of {net} {
  global gate_memo
  if {[dict exists $gate_memo $net]} {
    return [dict get $gate_memo $net]
  }
  set gate ""
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [regsub {_clone[0-9]+$} [$inst getName] ""]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set gate [clock_gate_of [$iterm getNet]]
        }
      }
    }
  }
  dict set gate_memo $net $gate
  return $gate
}
set gate_memo [dict create]

set registers {}
foreach inst [$block getInsts] {
  if {[regexp -- $scan_flop_pattern [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL"} {
      lappend registers [list $inst $clock [clock_gate_of $clock]]
    }
  }
}
set new_flops [lmap flop [dict get $patch flops] {find_inst [dict get $flop name]}]
set new_names [lmap flop $new_flops {$flop getName}]

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set taken_clocks [dict create]
set clocked {}
foreach flop [dict get $patch flops] {
  set inst [find_inst [dict get $flop name]]
  set best ""
  foreach entry $registers {
    lassign $entry other clock gate
    if {$gate ne [db_name [dict get $flop gate]] || [lsearch -exact $new_names [$other getName]] >= 0} continue
    if {[dict exists $taken_clocks [$clock getName]] || ![dict get $leaf_ok [$clock getName]]} continue
    set d [distance $inst $other]
    if {$best eq "" || $d < $best_distance} {
      set best $entry
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no register clocked like [dict get $flop name]"
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  dict set taken_clocks [[lindex $best 1] getName] 1
  lappend clocked "[$inst getName] on [[lindex $best 1] getName]"
}

# SCAN CHAINS
# A link is a scan flop whose scan input comes, through buffers only, from another scan flop. Each
# new flop goes into the nearest link of a chain that is still short of the balanced length, takes
# over the scan input of the later flop and feeds it, so the chains stay of equal length.
set links {}
set next_flop [dict create]
set heads {}
foreach entry $registers {
  set later [lindex $entry 0]
  set net [[$later findITerm SI] getNet]
  set driver [net_driver $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver ne "NULL" && [regexp -- $scan_flop_pattern [[[$driver getInst] getMaster] getName]]} {
    dict set next_flop [[$driver getInst] getName] $later
  } else {
    lappend heads $later
  }
}

set chain_of [dict create]
set chain_length [dict create]
set chain 0
foreach head $heads {
  set length 0
  set flop $head
  while 1 {
    dict set chain_of [$flop getName] $chain
    incr length
    if {![dict exists $next_flop [$flop getName]]} break
    set later [dict get $next_flop [$flop getName]]
    lappend links [list $flop $later $chain]
    set flop $later
  }
  dict set chain_length $chain $length
  incr chain
}
set flop_count [expr {[tcl::mathop::+ {*}[dict values $chain_length]] + [llength $new_flops]}]
set balanced [expr {($flop_count + $chain - 1) / $chain}]
puts "scan chains: [dict values $chain_length], balanced length $balanced"

set stitched {}
foreach inst $new_flops {
  set best ""
  for {set index 0} {$index < [llength $links]} {incr index} {
    lassign [lindex $links $index] earlier later chain
    if {[dict get $chain_length $chain] >= $balanced} continue
    set d [expr {[distance $inst $earlier] + [distance $inst $later]}]
    if {$best eq "" || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
  }
  lassign [lindex $links $best] earlier later chain
  set scan_input [$later findITerm SI]
  set chain_net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $chain_net
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$later findITerm SE] getNet]
  set links [lreplace $links $best $best [list $earlier $inst $chain] [list $inst $later $chain]]
  dict incr chain_length $chain
  lappend stitched "[$inst getName] between [$earlier getName] and [$later getName], chain now [dict get $chain_length $chain] long"
}
global_connect

# RECORD
set record [open $reports/7_1_netlist_patch.txt w]
puts $record "cells added: [llength $added_cells]"
puts $record "cells removed: [llength $removed_cells]"
puts $record "cells resized: 0"
puts $record "nets created: [llength $added_nets]"
puts $record ""
foreach name $added_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $record [format "added %s %s at (%.3f, %.3f)" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $removed_cells {
  puts $record "removed $entry"
}
foreach name $added_nets {
  puts $record "net $name"
}
foreach line $clocked {
  puts $record "clock $line"
}
foreach line $stitched {
  puts $record "scan $line"
}
close $record
puts "netlist patch: [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $added_nets] nets created"

write_db $::env(BUILD)/7_1_netlist_patch.odb
write_def $::env(BUILD)/7_1_netlist_patch.def
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $::env(BUILD)/7_1_netlist_patch.v
