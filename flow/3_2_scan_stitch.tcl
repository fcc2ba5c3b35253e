source flow/open_design.tcl

# Removes the cells that drove a net before its port was taken over, back to the tie cell.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# RESET TREE
# Each net of the internal reset's buffer tree, with the value that it carries while the reset is
# asserted. The reset register has only QN, so its own net is low then.
set reset_flop [$block findInst $reset_register]
set reset_value [dict create [[$reset_flop findITerm QN] getNet] 0]
set nets [dict keys $reset_value]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set value [dict get $reset_value $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        set output_value $value
      } elseif {[regexp {^INV} [$master getName]]} {
        set output_value [expr {1 - $value}]
      } else {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set output_net [$output getNet]
        if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $reset_value $output_net]} {
          dict set reset_value $output_net $output_value
          lappend next $output_net
        }
      }
    }
  }
  set nets $next
}

# Tells whether the reset forces the gate that drives this D pin, and so clears the flop.
proc forced_by_reset {d_pin} {
  global reset_value
  set net [$d_pin getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    foreach input [$gate getITerms] {
      set input_net [$input getNet]
      if {![$input isInputSignal] || $input_net eq "NULL" || ![dict exists $reset_value $input_net]} continue
      set value [dict get $reset_value $input_net]
      if {[regexp {^N?AND[0-9]} $master] && $value == 0} {
        return 1
      }
      if {[regexp {^N?OR[0-9]} $master] && $value == 1} {
        return 1
      }
    }
  }
  return 0
}

# CHAIN ENDS
# A chain that ends on a data register without reset shows an unknown scan_out after reset. Each
# chain ends on a flop that the reset clears, the one nearest its scan_out pin on the south edge.
set cleared {}
foreach inst [$block getInsts] {
  if {![regexp -- $scan_flop_pattern [[$inst getMaster] getName]]} continue
  if {[forced_by_reset [$inst findITerm D]]} {
    lappend cleared $inst
  }
}
set chain_ends [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach inst $cleared {
    if {[dict exists $chain_ends $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop cleared by the reset is left for chain $chain"
  }
  dict set chain_ends $best $chain
}

# SCAN FLOPS BY PLACE
# The flops are ordered along vertical bands that snake from west to east, then cut into chains of
# equal length, so each chain covers one stretch of the block.
set core [$block getCoreArea]
set band [expr {round($chain_band_width * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp -- $scan_flop_pattern [[$inst getMaster] getName]] || [dict exists $chain_ends $inst]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index [expr {($x - [$core xMin]) / $band}]
  set key [expr {$index % 2 ? -$y : $y}]
  lappend flops [list $index $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# STITCH
# The scan flop has only QN, so every flop inverts the shifted data.
set chains [open $reports/3_2_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $count / $chain_count}]
  set last [expr {($chain + 1) * $count / $chain_count - 1}]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set members [lmap entry [lrange $flops $first $last] {lindex $entry 2}]
  lappend members [lindex [dict keys $chain_ends] $chain]
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  remove_dead_driver $old_net
  $out_port connect $net
  lassign [[lindex $members end] getLocation] end_x end_y
  puts $chains [format "chain %d: %d flops, %s to %s (%.1f, %.1f)" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName] \
    [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}]]
}
puts $chains "flops cleared by the reset: [llength $cleared]"
close $chains

# SCAN ENABLE TREE
# Timing-driven placement has already buffered the scan enable, and its repeaters drive nothing
# else. The tree is recorded here, and repair keeps it within slew and load limits.
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
set repeaters 0
set levels 0
set sinks 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
        incr sinks
        continue
      }
      incr repeaters
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
  if {[llength $nets]} {
    incr levels
  }
}
set chains [open $reports/3_2_scan_chains.txt a]
puts $chains "scan enable: $sinks flop and clock-gate pins, $repeaters repeaters in $levels levels"
close $chains

write_db $build/3_2_scan_stitch.odb
