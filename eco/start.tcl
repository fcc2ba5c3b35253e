# CELLS
# Each start cell with its master, status and place, one Tcl list a line. Fill is left out.
proc write_start_cells {file_name} {
  global block filler_masters
  set file [open $file_name w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_masters} continue
    puts $file [list [$inst getName] $master [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $file
}

proc read_cells {file_name} {
  set cells [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $cells
}

# NETS
# Pins of each signal net, with master and place of their cells, as the release flow's ECO keeps them.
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
    foreach bterm [$net getBTerms] {
      lappend entries "PIN/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc write_net_pins {file_name} {
  set file [open $file_name w]
  dict for {name entries} [net_pins] {
    puts $file [list $name $entries]
  }
  close $file
}

# Nets that are new, or whose pins differ from the start
proc changed_nets {file_name} {
  set start [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    dict set start [lindex $line 0] [lindex $line 1]
  }
  close $file
  set changed {}
  dict for {name entries} [net_pins] {
    if {[dict exists $start $name] && [dict get $start $name] eq $entries} continue
    lappend changed $name
  }
  return $changed
}

# Cells other than the held start cells, fill aside
proc new_cells {held_cells} {
  global block filler_masters
  set cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $held_cells [$inst getName]] || [[$inst getMaster] getName] in $filler_masters} continue
    lappend cells $inst
  }
  return $cells
}

# Held cells are locked around every legalization and get their own status back after it.
proc lock_cells {cells} {
  global block
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_cells {cells} {
  global block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    $inst setPlacementStatus [lindex [dict get $cells $name] 1]
  }
}

# Held cells that moved, turned or changed master; any of them stops the stage.
proc check_cells {cells} {
  global block
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master status x y orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      puts "held cell changed: $name $master $x $y $orient"
      incr changed
    }
  }
  if {$changed} {
    error "$changed held start cells moved or changed master"
  }
  puts "held start cells moved or changed: 0"
}

# SLACK
proc worst_path_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The release's worst setup endpoints at SS, one name and slack a line
proc read_start_endpoints {file_name} {
  set endpoints [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    dict set endpoints [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $endpoints
}

proc report_start_endpoints {report label endpoints} {
  set largest 0.0
  dict for {name start} $endpoints {
    set pin [get_pins -quiet $name]
    set slack [expr {[llength $pin] ? [worst_path_slack -to $pin -path_delay max -scenes slow] : ""}]
    if {$slack eq ""} {
      puts $report "$label $name start [format %.1f $start] now untimed"
      continue
    }
    set change [expr {$slack - $start}]
    if {abs($change) > abs($largest)} {
      set largest $change
    }
    puts $report [format "%s %s start %.1f now %.1f change %+.1f" $label $name $start $slack $change]
  }
  puts $report [format "%s largest_change_ps %+.1f" $label $largest]
}

# Worst setup and hold through the nets that the ECO made or changed
proc report_patch_paths {report label nets} {
  set pins [get_nets $nets]
  foreach scene {slow fast} {
    foreach {check delay} {setup max hold min} {
      set slack [worst_path_slack -through $pins -path_delay $delay -scenes $scene]
      if {$slack eq ""} {
        puts $report "$label patch_${check}_$scene none"
      } else {
        puts $report [format "%s patch_%s_%s_ps %.1f" $label $check $scene $slack]
      }
    }
  }
}

proc report_design_slack {report label} {
  foreach scene {slow fast} {
    foreach {check delay} {setup max hold min} {
      puts $report [format "%s %s_wns_%s_ps %.1f" $label $check $scene [worst_path_slack -path_delay $delay -scenes $scene]]
    }
  }
}

# PARASITICS
# A copy of the start's SPEF without the given nets, whose wires no longer reach all of their pins.
# The timer keeps its estimates for the nets that the copy lacks.
proc write_kept_spef {spef kept_spef skipped_nets} {
  set skipped [dict create]
  foreach name $skipped_nets {
    dict set skipped $name 1
  }
  set in [open $spef]
  set out [open $kept_spef w]
  set names [dict create]
  set section ""
  set keep 1
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match "\*NAME_MAP*" $line]} {
      set section map
    } elseif {[string match "\*PORTS*" $line] || [string match "\*D_NET *" $line]} {
      set section nets
    }
    if {$section eq "map" && [regexp {^\*([0-9]+) (.*)$} $line -> index name]} {
      dict set names "*$index" [regsub -all {\\(.)} $name {\1}]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set name $index
      if {[dict exists $names $index]} {
        set name [dict get $names $index]
      }
      set keep [expr {![dict exists $skipped $name]}]
      if {!$keep} {
        incr dropped
      }
    }
    if {$keep} {
      puts $out $line
    }
    if {!$keep && [string match "\*END*" $line]} {
      set keep 1
    }
  }
  close $in
  close $out
  puts "nets left out of the start parasitics: $dropped"
}

proc read_start_parasitics {spef kept_spef skipped_nets} {
  global env
  write_kept_spef $spef $kept_spef $skipped_nets
  estimate_parasitics -placement
  foreach corner $env(CORNERS) {
    read_spef -corner $corner $kept_spef
  }
}

# WIRES
# Signal nets with two pins or more and no wire; any of them stops the stage.
proc check_wiring_complete {} {
  global block
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "[llength $open] nets have no wires: [lrange $open 0 9]"
  }
  puts "nets without wires: 0"
}

# SCAN LINKS
# As the release flow's scan-link repair, but only on the nets that the repair may change. A held
# flop on such a net has its dont_touch lifted while a buffer goes in front of its pin.
proc repair_patch_scan_links {nets held_cells} {
  global block scan_flop_pattern scan_enable_port scan_hold_buffer scan_hold_rounds hold_margin dbu
  unset_case_analysis [get_ports $scan_enable_port]
  set added 0
  for {set round 0} {$round < $scan_hold_rounds} {incr round} {
    set short {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {!([regexp -- $scan_flop_pattern $master] && $pin in {SI SE}) && !([string match ICG* $master] && $pin eq "SE")} continue
        set slack [get_property [get_pins [$inst getName]/$pin] slack_min]
        if {$slack ne "INF" && $slack < $hold_margin} {
          lappend short $iterm
        }
      }
    }
    puts "patch scan link round $round: [llength $short] pins short of the hold margin"
    if {![llength $short]} break
    foreach iterm $short {
      set inst [$iterm getInst]
      set name [$inst getName]
      set held [dict exists $held_cells $name]
      if {$held} {
        unset_dont_touch [get_cells $name]
      }
      lassign [$iterm getAvgXY] found x y
      incr added
      insert_buffer -buffer_cell $scan_hold_buffer -load_pins [list [get_pins $name/[[$iterm getMTerm] getName]]] \
        -buffer_name scanhold -net_name scanhold_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      if {$held} {
        set_dont_touch [get_cells $name]
      }
      lappend nets [[$iterm getNet] getName]
    }
  }
  set_case_analysis 0 [get_ports $scan_enable_port]
  puts "patch scan link buffers: $added"
}
