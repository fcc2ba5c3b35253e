source flow/open_design.tcl
source flow/parasitics.tcl

set stage $::env(REPORTED)
set prefix $reports/${stage}_${mode}

# PARASITICS
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  extract_spef $build/${stage}_report.spef
  read_spef $build/${stage}_report.spef
}

# The port budgets follow the mean clock arrival, which needs the wires.
read_sdc constraints/$mode.sdc

# SLACK BY CORNER
set summary [open ${prefix}_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    puts $summary [format "%s_wns_%s_ps %.1f" $check $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]]
    puts $summary [format "%s_tns_%s_ps %.1f" $check $corner \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
  }
}

# CELLS
set cells 0
set slvt_cells 0
set hold_buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]

# CELLS BY CLASS
# Tree cells include the clock gates and their copies. A hold buffer counts as a scan-link buffer
# when its chain of hold buffers ends on a scan input.
proc feeds_scan_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[[$load getMTerm] getName] eq "SI"} {
        return 1
      }
      if {[string match hold* [[$load getInst] getName]] && [feeds_scan_input [$load getInst]]} {
        return 1
      }
    }
  }
  return 0
}
set classes [dict create logic 0 repair 0 tree 0 hold 0 hold_scan 0 taps 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} continue
  if {[string match *TAPCELL* [$master getName]]} {
    dict incr classes taps
  } elseif {[$master getType] ne "CORE"} {
    dict incr classes fill
  } elseif {[regexp {^(clkbuf_|clkbal_|clkload|clock_)} $name] || [string match *_sram_clock* $name] ||
            [string match ICG* [$master getName]]} {
    dict incr classes tree
  } elseif {[string match hold* $name]} {
    dict incr classes [expr {[feeds_scan_input $inst] ? "hold_scan" : "hold"}]
  } elseif {[regexp {^(rebuffer|wire|split|input|output|buffer|max_cap|max_length|load_slew|place)[0-9]} $name]} {
    dict incr classes repair
  } else {
    dict incr classes logic
  }
}
dict for {class count} $classes {
  puts $summary "cells_$class $count"
}
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
puts $summary "hold_buffers $hold_buffers"

# PORT BUFFERS
# A connected port must meet one buffer, as the only load of an input or the only driver of an
# output.
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 0} continue
  if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
    lappend unbuffered [$bterm getName]
  }
}
puts $summary "unbuffered_ports [llength $unbuffered] $unbuffered"

# ROUTING
# The congestion report of the final global route holds one marker for each gcell edge over its
# adjusted capacity, with the capacity and the usage.
if {![string match 4_* $stage]} {
  set edges 0
  set tracks 0
  set file [open $reports/5_1_congestion.rpt]
  while {[gets $file line] >= 0} {
    if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
      incr edges
      incr tracks [expr {$usage - $capacity}]
    }
  }
  close $file
  puts $summary "overflow_edges $edges"
  puts $summary "overflow_tracks $tracks"
}
if {[string match 5_2_* $stage] || [string match 6_* $stage]} {
  set drc_report $reports/5_2_check_drc.rpt
  if {[string match 6_* $stage]} {
    set drc_report $reports/6_0_check_drc.rpt
  }
  set markers 0
  set file [open $drc_report]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $file
  puts $summary "drc_markers $markers"
}
close $summary

# CLOCK TREE
set clock_report [open ${prefix}_clock.rpt w]
foreach corner {slow fast} {
  puts $clock_report "corner $corner"
  sta::with_output_to_variable skew {report_clock_skew -scenes $corner -digits 1}
  sta::with_output_to_variable latency {report_clock_latency -scenes $corner -digits 1}
  puts $clock_report $skew
  puts $clock_report $latency
}
close $clock_report

# PATHS
report_checks -path_delay max -scenes slow -group_path_count $report_paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${prefix}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count $report_paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${prefix}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
report_design_area > ${prefix}_area.rpt

# TYPICAL CLOCK SLEW
# The kit limits clock-pin slew at typical, which no stage loads. Its libraries are read here, after
# every other report, into a scene of their own. A library is read only into a scene that exists, so
# the scene is first made from the slow libraries and then made again from the typical ones.
proc library_names {pattern} {
  lsort -unique [lmap library [get_libs $pattern] {get_name $library}]
}
set macro_libraries [library_names fakeram*]
define_scene typical -liberty [concat [library_names *_SS_*] $macro_libraries]
foreach file $::env(TYPICAL_LIBERTY) {
  read_liberty -corner typical $file
}
define_scene typical -liberty [concat [library_names *_TT_*] $macro_libraries]
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  read_spef -corner typical $build/${stage}_report.spef
}

set worst 0.0
set worst_pin ""
set over 0
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
  sta::with_output_to_variable text {report_slews -scenes typical -digits 3 $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} continue
  set slew [expr {max($rise, $fall)}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $clock_slew_limit} {
    incr over
  }
}
set summary [open ${prefix}_summary.txt a]
puts $summary [format "clock_slew_typical_ps %.1f %s" $worst $worst_pin]
puts $summary "clock_pins_over_${clock_slew_limit}ps_typical $over of [llength $clock_pins]"
close $summary
