source flow/settings.tcl

set passed 0
set failed 0
proc verdict {name problems} {
  global passed failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  } else {
    incr passed
    puts "PASS $name"
  }
}

# A cell with one signal input and one output (buffer or inverter) that repair may put in a chain.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# TARGETS
# The specification's figures. The flow's settings are held to them as well as the layout.
set target_utilization 0.53
set target_aspect_ratio 1.5
set target_chains 8
set target_slvt_share 0.35
set target_top_layer M7

# INPUTS
foreach name {TECH_LEF CELL_LEF MACRO_LEF LAYOUT_DEF SYNTH_NETLIST} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach file [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF) $::env(LAYOUT_DEF) $::env(SYNTH_NETLIST)] {
  if {![file readable $file]} {
    error "$file cannot be read"
  }
}
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}
read_def $::env(LAYOUT_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]

# SETTINGS
set problems {}
if {$start_utilization != $target_utilization} {
  lappend problems "start_utilization is $start_utilization"
}
if {$max_aspect_ratio > $target_aspect_ratio} {
  lappend problems "max_aspect_ratio is $max_aspect_ratio"
}
if {$chain_count != $target_chains} {
  lappend problems "chain_count is $chain_count"
}
if {$slvt_limit > $target_slvt_share} {
  lappend problems "slvt_limit is $slvt_limit"
}
foreach range [list $signal_layers $clock_layers] {
  foreach layer_name [split $range -] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
      lappend problems "the flow routes on $layer_name"
    }
  }
}
verdict settings $problems

# OUTLINE
# The starting utilization is the synthesized netlist's cells and the macros over the core.
set netlist [open $::env(SYNTH_NETLIST)]
set synthesized_area 0.0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
close $netlist
set problems {}
set start [expr {$synthesized_area / $core_area}]
if {abs($start - $target_utilization) > 0.01} {
  lappend problems [format "starting utilization %.3f, planned %.2f" $start $target_utilization]
}
set aspect [expr {double(max([$core dx], [$core dy])) / min([$core dx], [$core dy])}]
if {$aspect > $target_aspect_ratio} {
  lappend problems [format "aspect ratio %.3f over %.2f" $aspect $target_aspect_ratio]
}
verdict outline $problems
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "  core %.1f x %.1f um, start %.3f, placed %.3f" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $start [expr {$placed_area / $core_area}]]

# MACRO ARRANGEMENT
# North pairs are MY (west) and R0 (east), and south pairs R180 and MX. Columns follow the
# planned order from west to east, and member tables sit against the spine.
set slots [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $sram_row_master && [regexp -- $bank_pattern $name -> index]} {
    dict lappend slots bank$index $inst
  } elseif {$master eq $sram_table_master && [regexp -- $table_pattern $name -> index]} {
    dict lappend slots table$index $inst
  }
}
set problems {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row [list $north_row $south_row] side {north south} {
  set edges {}
  foreach slot $row {
    if {![dict exists $slots $slot] || [llength [dict get $slots $slot]] != 2} {
      lappend problems "$slot does not have two macros"
      continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $slots $slot]] west east
    set expected [expr {$side eq "north" ? {MY R0} : {R180 MX}}]
    foreach macro [list $west $east] orient $expected {
      set box [$macro getBBox]
      if {[$macro getOrient] ne $orient} {
        lappend problems "[$macro getName] is [$macro getOrient], not $orient"
      }
      if {($side eq "north") != ([$box yMin] + [$box yMax] > 2 * $core_middle)} {
        lappend problems "[$macro getName] is not in the $side row"
      }
    }
    lappend edges [[$west getBBox] xMin]
    if {[string match table* $slot]} {
      set bank_box [[lindex [dict get $slots [lindex $row 0]] 0] getBBox]
      set table_box [$west getBBox]
      if {($side eq "north" && [$table_box yMin] != [$bank_box yMin]) || ($side eq "south" && [$table_box yMax] != [$bank_box yMax])} {
        lappend problems "$slot is not against the spine"
      }
    }
  }
  if {$edges ne [lsort -integer $edges]} {
    lappend problems "the $side row is not in the order $row"
  }
}
verdict macros $problems

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu) - 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend problems "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
foreach row [$block getRows] {
  set width [expr {double([$row getSiteCount]) * [[$row getSite] getWidth] / $dbu}]
  if {$width < $row_min_width} {
    lappend problems [format "row %s is %.2f um wide" [$row getName] $width]
  }
}
verdict keep-outs $problems

# PIN SIDES
# The clock pin stands in the pocket below its member table's channel, and the other south pins
# under the front-end strip.
set strip_end [$core xMax]
set pocket_west [$core xMax]
set pocket_east [$core xMin]
foreach macro $macros {
  set strip_end [expr {min($strip_end, [[$macro getBBox] xMin])}]
  if {[regexp -- $table_pattern [$macro getName] -> index] && "table$index" eq $clock_pin_slot} {
    set pocket_west [expr {min($pocket_west, [[$macro getBBox] xMax])}]
    set pocket_east [expr {max($pocket_east, [[$macro getBBox] xMin])}]
  }
}
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side other
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box yMin] == [$die yMin] && [$box xMax] <= $strip_end} {
    set side south
  } elseif {$name eq $clock_port && [$box yMin] == [$die yMin] && [$box xMin] >= $pocket_west && [$box xMax] <= $pocket_east} {
    set side south
  }
  set wanted other
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set wanted west
    }
  }
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set wanted south
    }
  }
  if {$wanted eq "other" || $side ne $wanted} {
    lappend problems "$name is on the $side side, wanted $wanted"
  }
}
verdict pin-sides $problems

# SCAN CHAINS
set flops [dict create]
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp -- $scan_flop_pattern $master_name]} {
    dict set flops $inst 0
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master_name]} {
    lappend plain [$inst getName]
  }
}
set problems {}
foreach name [lrange $plain 0 9] {
  lappend problems "$name is not a scan flop"
}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set nets [list [$port getNet]]
  set length 0
  set ended 0
  while {[llength $nets] && !$ended} {
    set next {}
    set visited $nets
    while {[llength $visited]} {
      set net [lindex $visited 0]
      set visited [lrange $visited 1 end]
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_name} {
          set ended 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[dict exists $flops $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[is_repeater $inst]} {
          lappend visited [repeater_output $inst]
        }
      }
    }
    if {$ended} break
    if {[llength $next] != 1} {
      lappend problems "chain $chain splits or stops after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict get $flops $flop]} {
      lappend problems "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set flops $flop 1
    incr length
    set nets [list [[$flop findITerm QN] getNet]]
  }
  if {!$ended} {
    lappend problems "chain $chain does not reach $out_name"
  }
  lappend lengths $length
}
set stitched [llength [lsearch -all [dict values $flops] 1]]
if {$stitched != [dict size $flops]} {
  lappend problems "[expr {[dict size $flops] - $stitched}] scan flops are on no chain"
}
if {[llength $lengths] == $target_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chain lengths differ: $lengths"
}
set enable_port [$block findBTerm $scan_enable_port]
# The walk back through repeaters ends at the port, at another driver, or at a net seen before,
# which only a loop brings back. Repair leaves up to 33 repeaters between the port and a flop.
foreach flop [dict keys $flops] {
  set net [[$flop findITerm SE] getNet]
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    if {[lsearch [$net getBTerms] $enable_port] >= 0} break
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      set net NULL
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$net eq "NULL" || [lsearch [$net getBTerms] $enable_port] < 0} {
    lappend problems "SE of [$flop getName] is not driven from $scan_enable_port"
  }
}
verdict scan-chains $problems
puts "  chain lengths: $lengths"

# THRESHOLD VOLTAGE
set counts [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {double([dict get $counts SL]) / $cells}]
set problems {}
if {$share > $target_slvt_share} {
  lappend problems [format "SLVT is %.1f%% of %d cells" [expr {100 * $share}] $cells]
}
verdict vt-share $problems
puts [format "  SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of %d cells" [expr {100 * $share}] \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] $cells]

# ROUTING LAYERS
set problems {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
set layout [open $::env(LAYOUT_DEF)]
while {[gets $layout line] >= 0} {
  if {[regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "a wire is routed on $layer_name"
      break
    }
  }
}
close $layout
verdict routing-layers $problems

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
