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

# SCAN FLOPS BY PLACE
# The flops are ordered along vertical bands that snake from west to east, then cut into chains of
# equal length, so each chain covers one stretch of the block.
set core [$block getCoreArea]
set band [expr {round($chain_band_width * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp -- $scan_flop_pattern [[$inst getMaster] getName]]} continue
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
  for {set position $first} {$position <= $last} {incr position} {
    set flop [lindex $flops $position 2]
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
  puts $chains [format "chain %d: %d flops, %s to %s" $chain [expr {$last - $first + 1}] \
    [[lindex $flops $first 2] getName] [[lindex $flops $last 2] getName]]
}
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
