source flow/open_design.tcl
source flow/parasitics.tcl

set db [ord::get_db]
set report [open $reports/6_1_vt_recovery.txt w]

proc record {key value} {
  global report
  puts "$key $value"
  puts $report "$key $value"
}

proc setup_slack {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]
}

proc hold_slack {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]
}

# Worst setup slack over the pins of a cell, which covers every path through it
proc cell_slack {name} {
  set worst Inf
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slvt_share {} {
  global block recovery_from
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *$recovery_from [$master getName]]} {
      incr slvt
    }
  }
  format "%.2f %% (%d of %d)" [expr {100.0 * $slvt / $cells}] $slvt $cells
}

proc power_figures {} {
  sta::with_output_to_variable text {report_power -scene slow -digits 4}
  puts $text
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "no power totals in the report"
  }
  format "leakage %.4f mW, total %.3f mW" [expr {$leakage * 1e3}] [expr {$total * 1e3}]
}

# Placement and wires of the whole block, compared at the end
proc layout_print {} {
  global block
  set text {}
  foreach inst [$block getInsts] {
    append text "[$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]\n"
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      append text "[$net getName] [$wire getLength] [$wire count]\n"
    }
  }
  return $text
}

# Pins and obstructions on the routing and cut layers. The implant layers differ by flavour.
proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes "[$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes "OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  lsort $shapes
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc swap_to {name master} {
  global block
  set inst [$block findInst $name]
  if {![$inst swapMaster $master]} {
    error "swapMaster failed on $name"
  }
}

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, and each corner reads the same SPEF. The swaps leave
# every wire as it is, so this SPEF stays valid to the end of the stage.
set spef $build/6_1_vt_recovery.spef
extract_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_sdc constraints/$mode.sdc
source flow/port_margin.tcl

# FIGURES BEFORE
set setup_before [setup_slack]
set hold_before [hold_slack]
set share_before [slvt_share]
set power_before [power_figures]
set setup_floor [expr {min($recovery_setup_margin, $setup_before)}]
set hold_floor [expr {min($recovery_hold_margin, $hold_before)}]
set layout_before [layout_print]

# Shift mode holds scan_en by its own budget, so the case analysis of func mode is taken off.
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports $scan_enable_port]
set shift_setup_before [setup_slack]
set shift_hold_before [hold_slack]
read_sdc constraints/$mode.sdc
source flow/port_margin.tcl

# CANDIDATES
set counts [dict create slvt 0 tree 0 dont_touch 0 no_twin 0 dont_use 0 outline 0 eligible 0]
set twins [dict create]
set eligible {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match *$recovery_from $master_name]} continue
  dict incr counts slvt
  set name [$inst getName]

  set tree [expr {[matches_any $recovery_keep_cells $name] || [matches_any $recovery_keep_masters $master_name]}]
  # A cell with a pin on the clock network is left too, since its pin capacitance moves the
  # clock arrivals.
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin clocks] ne ""} {
      set tree 1
    }
  }
  if {$tree} {
    dict incr counts tree
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr counts dont_touch
    continue
  }

  if {![dict exists $twins $master_name]} {
    set twin_name [string range $master_name 0 end-[string length $recovery_from]]$recovery_to
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      set twin no_twin
    } elseif {[matches_any $layout_dont_use $twin_name]} {
      set twin dont_use
    } elseif {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] ||
              [master_shapes $twin] ne [master_shapes $master]} {
      set twin outline
    }
    dict set twins $master_name $twin
  }
  set twin [dict get $twins $master_name]
  if {$twin in {no_twin dont_use outline}} {
    dict incr counts $twin
    continue
  }
  dict incr counts eligible
  lappend eligible [list $name $master $twin]
}

# SWAPS
# Candidates go in batches from the most setup slack down. After a batch, a swapped cell of the
# batch with less than the margin on a path through it is a violator. Violators with the same slack
# are taken as one path, and about as many of them go back as the missing slack against the drop
# needs, those that had the least slack first. Each cell that goes back keeps an estimate of its
# penalty (the drop shared over the path's swapped cells) and is tried again in a later pass only
# where its slack covers it, which ends the passes.
set swapped [dict create]
set penalty [dict create]
set candidate_total 0
set tried_total 0
set reverted_total 0
set batch_fallbacks 0

proc revert {name estimate} {
  global swapped penalty reverted_total
  swap_to $name [lindex [dict get $swapped $name] 0]
  dict unset swapped $name
  dict set penalty $name $estimate
  incr reverted_total
}

# Swapped cells of the batch that share a net with a cell of the given paths. The timer takes the
# worst slew over every input of a cell, so a slower cell on a side input slows the path too, and
# a lower pin capacitance off the path speeds up a driver on it.
proc path_offenders {batch ends} {
  global swapped
  set offenders [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set cell [get_property [get_property $point pin] instance]
      if {$cell eq ""} continue
      foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
        foreach pin [get_pins -of_objects $net] {
          set name [get_name [get_property $pin instance]]
          if {[dict exists $batch $name] && [dict exists $swapped $name]} {
            dict set offenders $name 1
          }
        }
      }
    }
  }
  dict keys $offenders
}

set start [clock seconds]
for {set pass 1} {$pass <= $recovery_passes} {incr pass} {
  set order {}
  foreach entry $eligible {
    lassign $entry name master twin
    if {[dict exists $swapped $name]} continue
    set slack [cell_slack $name]
    set room [expr {$recovery_setup_margin + ([dict exists $penalty $name] ? [dict get $penalty $name] : 0)}]
    if {$slack >= $room} {
      lappend order [list $name $slack $master $twin $room]
    }
  }
  set order [lsort -real -decreasing -index 1 $order]
  if {$pass == 1} {
    set candidate_total [llength $order]
  }
  set kept_before [dict size $swapped]

  for {set first 0} {$first < [llength $order]} {incr first $recovery_batch} {
    set batch [dict create]
    foreach entry [lrange $order $first [expr {$first + $recovery_batch - 1}]] {
      lassign $entry name slack master twin room
      set slack [cell_slack $name]
      if {$slack < $room} continue
      swap_to $name $twin
      dict set swapped $name [list $master $slack]
      dict set batch $name 1
      incr tried_total
    }

    for {set round 1} {1} {incr round} {
      set groups [dict create]
      set others {}
      dict for {name entry} $swapped {
        set slack [cell_slack $name]
        if {$slack >= $recovery_setup_margin} continue
        if {[dict exists $batch $name]} {
          dict lappend groups $slack [list $name [lindex $entry 1]]
        } else {
          lappend others $name
        }
      }
      set setup_ok [expr {[setup_slack] >= $setup_floor}]
      set hold_ok [expr {[hold_slack] >= $hold_floor}]
      if {[dict size $groups] == 0 && [llength $others] == 0 && $setup_ok && $hold_ok} break

      if {[dict size $groups] > 0} {
        dict for {slack members} $groups {
          set members [lsort -real -index 1 $members]
          set count [llength $members]
          set drop [expr {[lindex $members 0 1] - $slack}]
          set estimate [expr {$drop > 0 && $drop < 1e6 ? $drop / $count : 0.0}]
          if {$round > $recovery_rounds} {
            set back $count
          } elseif {$estimate > 0} {
            set back [expr {min($count, int(ceil(($recovery_setup_margin - $slack) / $estimate)))}]
          } else {
            set back 1
          }
          foreach member [lrange $members 0 [expr {$back - 1}]] {
            revert [lindex $member 0] $estimate
          }
        }
        continue
      }

      # Setup or hold misses, or an earlier cell lost its margin, with no violator in the batch.
      # The batch cells on the failing paths go back and are not tried again, and the whole batch
      # where the paths show none.
      incr batch_fallbacks
      set ends {}
      if {!$setup_ok} {
        lappend ends {*}[find_timing_paths -path_delay max -scenes slow -slack_max $setup_floor \
                           -group_path_count 200 -endpoint_path_count 1]
      }
      if {!$hold_ok} {
        lappend ends {*}[find_timing_paths -path_delay min -scenes fast -slack_max $hold_floor \
                           -group_path_count 200 -endpoint_path_count 1]
      }
      if {[llength $others] > 0} {
        lappend ends {*}[find_timing_paths -path_delay max -through [get_pins -of_objects [get_cells $others]] \
                           -slack_max $recovery_setup_margin -group_path_count 200 -endpoint_path_count 1]
      }
      set offenders [path_offenders $batch $ends]
      puts [format "batch fallback: %d earlier cells short, setup %.2f ps, hold %.2f ps, %d cells on the paths" \
              [llength $others] [setup_slack] [hold_slack] [llength $offenders]]
      if {[llength $offenders] == 0} {
        set offenders [lmap name [dict keys $batch] {expr {[dict exists $swapped $name] ? $name : [continue]}}]
      }
      if {[llength $offenders] == 0} {
        error "Vt recovery: the batch is back, and setup or hold still misses its floor"
      }
      foreach name $offenders {
        revert $name Inf
      }
    }
  }

  set kept [expr {[dict size $swapped] - $kept_before}]
  puts "pass $pass: [llength $order] candidates, $kept kept, [expr {[clock seconds] - $start}] s"
  if {$kept == 0} break
}

# CHECKS
# The parasitics are read again, so that no figure rests on what the swaps left in the timer.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_sdc constraints/$mode.sdc
source flow/port_margin.tcl
set setup_after [setup_slack]
set hold_after [hold_slack]
set problems {}
if {$setup_after < $setup_floor} {
  lappend problems [format "setup slack %.2f ps is below %.2f ps" $setup_after $setup_floor]
}
if {$hold_after < $hold_floor} {
  lappend problems [format "hold slack %.2f ps at the fast corner is below %.2f ps" $hold_after $hold_floor]
}
set short 0
dict for {name entry} $swapped {
  if {[cell_slack $name] < $recovery_setup_margin} {
    incr short
  }
}
if {$short > 0} {
  lappend problems "$short swapped cells have less than $recovery_setup_margin ps of setup slack"
}
if {[layout_print] ne $layout_before} {
  lappend problems "a cell or a wire changed beside the masters"
}

read_sdc constraints/shift.sdc
unset_case_analysis [get_ports $scan_enable_port]
set shift_setup_after [setup_slack]
set shift_hold_after [hold_slack]
if {$shift_setup_after < min($recovery_setup_margin, $shift_setup_before)} {
  lappend problems [format "shift setup slack %.2f ps" $shift_setup_after]
}
if {$shift_hold_after < min($recovery_hold_margin, $shift_hold_before)} {
  lappend problems [format "shift hold slack %.2f ps at the fast corner" $shift_hold_after]
}
read_sdc constraints/$mode.sdc
source flow/port_margin.tcl

# FIGURES
# Power takes the default activity at SS, so it is an estimate without the workload's activity.
set power_after [power_figures]
dict for {key value} $counts {
  record cells_$key $value
}
record candidates $candidate_total
record swaps_tried $tried_total
record swaps_reverted $reverted_total
record swapped [dict size $swapped]
record passes [expr {min($pass, $recovery_passes)}]
record last_pass_kept $kept
record fallback_rounds $batch_fallbacks
record slvt_share_before $share_before
record slvt_share_after [slvt_share]
record setup_slow_ps [format "%.2f to %.2f (floor %.2f)" $setup_before $setup_after $setup_floor]
record hold_fast_ps [format "%.2f to %.2f (floor %.2f)" $hold_before $hold_after $hold_floor]
record shift_setup_slow_ps [format "%.2f to %.2f" $shift_setup_before $shift_setup_after]
record shift_hold_fast_ps [format "%.2f to %.2f" $shift_hold_before $shift_hold_after]
record power_slow_before "$power_before, default activity"
record power_slow_after "$power_after, default activity"
close $report

if {[llength $problems] > 0} {
  error "Vt recovery: [join $problems {; }]"
}

write_db $build/6_1_vt_recovery.odb
