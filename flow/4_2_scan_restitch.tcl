source flow/open_design.tcl
source flow/legalize.tcl

proc is_scan_flop {inst} {
  global scan_flop_pattern
  return [regexp -- $scan_flop_pattern [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Removes the buffers that drove only a scan input, back to the flop or the chain head that fed them.
proc remove_link_buffers {net} {
  global head_names removed_buffers
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    if {[lsearch -exact $head_names [$net getName]] >= 0} break
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_buffers
    set net $next
  }
}
set removed_buffers 0

# CHAIN HEADS AND ENDS
# The chain ends stay as placement stitched them: flops that the reset clears, near their scan_out
# pins. A head is the net behind the scan_in port's buffer.
set heads {}
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    set net [output_net [lindex $loads 0]]
  }
  lappend heads $net

  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set end ""
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq ""} break
    if {[is_scan_flop $driver]} {
      set end $driver
      break
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$end eq ""} {
    error "scan_out\[$chain\] is not driven through buffers by a scan flop"
  }
  lappend ends $end
}

set head_names [lmap net $heads {$net getName}]

# TREE ORDER
# The flops are listed in depth-first order of the clock tree, so that neighbours in a chain share a
# leaf, and the next leaf shares a parent or a clock gate. Branches are taken nearest first from
# where the list stands, and the flops of a leaf by nearest neighbour.
set clock_net [[$block findBTerm clk] getNet]
set order {}
set position [center [lindex $ends 0]]
set leaf_of [dict create]
set gate_of [dict create]

proc visit {net gate} {
  global order position leaf_of gate_of
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      set next [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$next ne "NULL"} {
        lappend branches [list $inst $next [expr {[string match ICG* $master] ? $inst : $gate}]]
      }
    }
  }
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set d [distance $position [center [lindex $flops $index]]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    dict set leaf_of $flop [$net getName]
    dict set gate_of $flop $gate
    set position [center $flop]
  }
  while {[llength $branches]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $branches]} {incr index} {
      set d [distance $position [center [lindex $branches $index 0]]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    lassign [lindex $branches $best] inst next next_gate
    set branches [lreplace $branches $best $best]
    visit $next $next_gate
  }
}
visit $clock_net ""

set end_names [lmap flop $ends {$flop getName}]
set order [lmap flop $order {expr {[lsearch -exact $end_names [$flop getName]] >= 0 ? [continue] : $flop}}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {[llength $order] + $chain_count != $scan_flops} {
  error "the clock tree reaches [expr {[llength $order] + $chain_count}] of $scan_flops scan flops"
}

# OLD LINKS
foreach flop [concat $order $ends] {
  set scan_input [$flop findITerm SI]
  set net [$scan_input getNet]
  $scan_input disconnect
  if {$net ne "NULL"} {
    remove_link_buffers $net
  }
}

# STITCH
# Chains get equal shares of the tree order. The scan flop has only QN, so every flop inverts.
set chains [open $reports/4_2_scan_chains.txt w]
set count [llength $order]
set same_leaf 0
set same_gate 0
set links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $count / $chain_count}]
  set last [expr {($chain + 1) * $count / $chain_count - 1}]
  set members [concat [lrange $order $first $last] [list [lindex $ends $chain]]]
  set net [lindex $heads $chain]
  set previous ""
  foreach flop $members {
    [$flop findITerm SI] connect $net
    if {$previous ne "" && [dict exists $leaf_of $flop]} {
      incr links
      if {[dict get $leaf_of $previous] eq [dict get $leaf_of $flop]} {
        incr same_leaf
      } elseif {[dict get $gate_of $previous] ne "" && [dict get $gate_of $previous] eq [dict get $gate_of $flop]} {
        incr same_gate
      }
    }
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    set previous $flop
  }
  puts $chains [format "chain %d: %d flops, %s to %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts $chains "buffers removed from the old links: $removed_buffers"
puts $chains "links within one leaf: $same_leaf of $links"
puts $chains "links between leaves behind one clock gate: $same_gate of $links"
close $chains

estimate_parasitics -placement
write_db $build/4_2_scan_restitch.odb
