proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    puts "clock_levels: $name is not set"
    exit 2
  }
  return $default
}

set report_lines {}
proc say {line} {
  puts $line
  lappend ::report_lines $line
}

proc finish {status} {
  set out [setting CLOCK_LEVELS_OUT ""]
  if {$out ne ""} {
    file mkdir [file dirname $out]
    set handle [open $out w]
    puts $handle [join $::report_lines \n]
    close $handle
  }
  exit $status
}

proc fail {message} {
  say "clock_levels: FAIL, $message"
  finish 1
}

# LEVEL CLASSES
set presets [dict create \
  builder {
    {taps {*_sram_clock*}}
    {balance {clkbal_*}}
    {gates {master:ICG*}}
    {upper {clkbuf_0* clkbuf_[0-9]*} tree,ungated}
    {builder {clkbuf_leaf_* clkbuf_*}}
  } \
  drawn {
    {root {clock_root*}}
    {centre {clock_centre_*}}
    {half {clock_half_*}}
    {node {clock_node_*}}
    {trunk_tap {clock_tap_*}}
    {macro_tap {*_sram_clock*}}
    {balance {clkbal_*}}
    {gates {master:ICG*}}
    {builder {clkbuf_*}}
  }]
set preset [setting CLOCK_LEVEL_PRESET builder]
if {[setting CLOCK_LEVEL_CLASSES ""] ne ""} {
  set classes $::env(CLOCK_LEVEL_CLASSES)
  set preset custom
} elseif {[dict exists $presets $preset]} {
  set classes [dict get $presets $preset]
} else {
  puts "clock_levels: CLOCK_LEVEL_PRESET $preset is none of [dict keys $presets]"
  exit 2
}
set class_names {}
foreach class $classes {
  if {[llength $class] < 2 || [llength $class] > 3} {
    puts "clock_levels: class {$class} is not {label patterns ?condition?}"
    exit 2
  }
  foreach condition [split [lindex $class 2] ,] {
    if {$condition ni {"" any tree leaf ungated gated}} {
      puts "clock_levels: class [lindex $class 0] has an unknown condition $condition"
      exit 2
    }
  }
  lappend class_names [lindex $class 0]
}
lappend class_names other

# LIBRARIES AND LAYOUT
if {![info exists ::clock_levels_loaded]} {
  foreach lib [setting CLOCK_LIBS required] {
    read_liberty $lib
  }
  if {[setting CLOCK_ODB ""] ne ""} {
    read_db $::env(CLOCK_ODB)
  } else {
    foreach lef [setting CLOCK_LEFS required] {
      read_lef $lef
    }
    read_def [setting CLOCK_DEF required]
  }
  read_sdc [setting CLOCK_SDC required]
  set_propagated_clock [all_clocks]
  if {[setting CLOCK_SPEF ""] ne ""} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    source [setting CLOCK_RC_TCL $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
# Net capacitances come in farads, whatever the user units.
set to_ff 1e15
set dbu [$block getDefUnits]
set scene [sta::cmd_scene]
set corner [setting CLOCK_CORNER slow]

# CLOCK PINS
# The register and macro clock pins, keyed by instance/pin as the layout names them.
set clock_pins [dict create]
set register_pin_count 0
set macro_pin_count 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set key "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[[$inst getMaster] isBlock]} {
    dict set clock_pins $key macro
    incr macro_pin_count
  } else {
    dict set clock_pins $key register
    incr register_pin_count
  }
}
if {$register_pin_count == 0} {
  puts "clock_levels: no register clock pins"
  exit 2
}

# The clock port
set ports [setting CLOCK_PORT ""]
if {$ports eq ""} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
}
if {[llength $ports] != 1} {
  fail "the clock network needs one clock port, found [llength $ports]: $ports"
}
set port_name [lindex $ports 0]
set bterm [$block findBTerm $port_name]
if {$bterm eq "NULL"} {
  fail "no port $port_name in the layout"
}
set root_net [$bterm getNet]
if {$root_net eq "NULL" || [llength [$root_net getITerms]] == 0} {
  fail "port $port_name has no clock net with loads in the layout"
}

proc arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return [expr {$value * $::to_ps}]
}

proc wire_length_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  # One decoder serves every net: the wrapper owns it, so it is not deleted here.
  if {![info exists ::wire_decoder]} {
    set ::wire_decoder [odb::dbWireDecoder]
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {double($total) / $::dbu}]
}

proc net_load_ff {net} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    return 0.0
  }
  return [expr {[$sta_net capacitance $::scene max] * $::to_ff}]
}

# WALK
# Node 0 is the port. Every other node is a tree cell, with the pin the clock enters by, the pin
# it leaves by and the net that pin drives. Sinks are the clock pins reached.
# A tree cell that is neither a buffer nor an inverter in its Liberty passes the clock as a gate
# (an integrated clock gate, or any logic the clock goes through).
proc is_clock_gate {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::gate_masters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::gate_masters $master [expr {$cell eq "" ||
      ([get_property $cell is_buffer] ne "1" && [get_property $cell is_inverter] ne "1")}]
  }
  return [dict get $::gate_masters $master]
}
set gate_masters [dict create]

set nodes [dict create 0 [dict create name $port_name master port in "" in_arrival 0.0 out_arrival 0.0 parent -1 net $root_net gated 0 gates 0]]
set sinks [dict create]
set seen_nets [dict create]
set queue {0}
set next_node 1
set broken {}
while {[llength $queue] > 0} {
  set node [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [dict get $nodes $node net]
  if {[dict exists $seen_nets [$net getName]]} {
    lappend broken "net [$net getName] is reached twice"
    continue
  }
  dict set seen_nets [$net getName] 1
  set children {}
  set child_sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $clock_pins $key]} {
      set sink [dict size $sinks]
      dict set sinks $sink [dict create pin $key kind [dict get $clock_pins $key] parent $node arrival [arrival $iterm]]
      lappend child_sinks $sink
      continue
    }
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs $other
      }
    }
    set master [[$inst getMaster] getName]
    if {[llength $outputs] != 1} {
      lappend broken "$key ($master) takes the clock but drives [llength $outputs] nets"
      continue
    }
    set output [lindex $outputs 0]
    set gated [expr {[dict get $nodes $node gated] || [dict get $nodes $node gates]}]
    set child $next_node
    incr next_node
    dict set nodes $child [dict create name [$inst getName] master $master in $key \
      in_arrival [arrival $iterm] out_arrival [arrival $output] parent $node net [$output getNet] \
      gated $gated gates [is_clock_gate $inst]]
    lappend children $child
    lappend queue $child
  }
  dict set nodes $node children $children
  dict set nodes $node sinks $child_sinks
}
if {[llength $broken] > 0} {
  foreach line [lrange $broken 0 4] {
    say "clock_levels: $line"
  }
  fail "the clock network from $port_name is not a tree of single-output cells ([llength $broken] faults)"
}

# Every clock pin must be reached from the port, and every reached pin and stage must have an arrival.
set reached [dict create]
dict for {sink data} $sinks {
  dict set reached [dict get $data pin] 1
}
set unreached {}
dict for {key kind} $clock_pins {
  if {![dict exists $reached $key]} {
    lappend unreached $key
  }
}
if {[llength $unreached] > 0} {
  fail "[llength $unreached] of [dict size $clock_pins] clock pins are not reached from port $port_name, such as [lindex $unreached 0]"
}
set no_arrival {}
dict for {sink data} $sinks {
  if {[dict get $data arrival] eq ""} {
    lappend no_arrival [dict get $data pin]
  }
}
dict for {node data} $nodes {
  if {$node > 0 && ([dict get $data in_arrival] eq "" || [dict get $data out_arrival] eq "")} {
    lappend no_arrival [dict get $data in]
  }
}
if {[llength $no_arrival] > 0} {
  fail "[llength $no_arrival] clock tree pins have no arrival, such as [lindex $no_arrival 0]"
}

# CLASSES
proc matches {class data} {
  lassign $class label patterns conditions
  set hit 0
  foreach pattern $patterns {
    if {[string match master:* $pattern]} {
      if {[string match [string range $pattern 7 end] [dict get $data master]]} {
        set hit 1
      }
    } elseif {[string match $pattern [dict get $data name]]} {
      set hit 1
    }
  }
  if {!$hit} {
    return 0
  }
  foreach condition [split $conditions ,] {
    switch -- $condition {
      tree { if {[llength [dict get $data children]] == 0} { return 0 } }
      leaf { if {[llength [dict get $data children]] > 0} { return 0 } }
      ungated { if {[dict get $data gated]} { return 0 } }
      gated { if {![dict get $data gated]} { return 0 } }
    }
  }
  return 1
}

set unclassified {}
dict for {node data} $nodes {
  if {$node == 0} {
    dict set nodes $node class port
    continue
  }
  set label other
  foreach class $classes {
    if {[matches $class $data]} {
      set label [lindex $class 0]
      break
    }
  }
  dict set nodes $node class $label
  if {$label eq "other"} {
    lappend unclassified "[dict get $data name] ([dict get $data master])"
  }
}

# Which kinds of clock pin lie below each node, bottom up.
set order [lsort -integer -decreasing [dict keys $nodes]]
foreach node $order {
  set below [dict create]
  foreach sink [dict get $nodes $node sinks] {
    dict set below [dict get $sinks $sink kind] 1
  }
  foreach child [dict get $nodes $node children] {
    foreach kind [dict get $nodes $child below] {
      dict set below $kind 1
    }
  }
  dict set nodes $node below [dict keys $below]
}

# STAGES
# Per node and kind of clock pin: the next-stage inputs on paths to that kind, with their arrivals.
proc next_inputs {node kind} {
  set result {}
  foreach child [dict get $::nodes $node children] {
    if {$kind in [dict get $::nodes $child below]} {
      lappend result [dict get $::nodes $child in_arrival]
    }
  }
  foreach sink [dict get $::nodes $node sinks] {
    if {[dict get $::sinks $sink kind] eq $kind} {
      lappend result [dict get $::sinks $sink arrival]
    }
  }
  return $result
}

proc stats {values} {
  if {[llength $values] == 0} {
    return {0 0 0}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {double($sum) / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc class_table {kind title} {
  set rows [dict create]
  dict for {node data} $::nodes {
    if {$kind ni [dict get $data below]} {
      continue
    }
    set label [dict get $data class]
    set inputs [next_inputs $node $kind]
    set latest [tcl::mathfunc::max {*}$inputs]
    set net [dict get $data net]
    dict lappend rows $label [list \
      [expr {$latest - [dict get $data in_arrival]}] \
      [expr {[dict get $data out_arrival] - [dict get $data in_arrival]}] \
      [expr {$latest - [dict get $data out_arrival]}] \
      [wire_length_um $net] [net_load_ff $net] \
      [expr {[llength [dict get $data children]] + [llength [dict get $data sinks]]}] \
      [dict get $data out_arrival]]
  }
  say ""
  say "$title"
  say [format "%-8s %5s | %6s %6s %6s | %6s %6s | %7s %7s | %6s %6s | %5s %4s | %6s %6s" \
    class cells stg_min stg_avg stg_max cell wire um_avg um_max fF_avg fF_max fo_avg max out_min out_max]
  foreach label [concat port $::class_names] {
    if {![dict exists $rows $label]} {
      continue
    }
    set entries [dict get $rows $label]
    set columns {}
    for {set i 0} {$i < 7} {incr i} {
      lappend columns [stats [lmap entry $entries {lindex $entry $i}]]
    }
    lassign $columns stage cell wire length load fanout out
    set cells [expr {$label eq "port" ? "-" : [llength $entries]}]
    say [format "%-8s %5s | %6.1f %6.1f %6.1f | %6.1f %6.1f | %7.1f %7.1f | %6.1f %6.1f | %5.1f %4d | %6.1f %6.1f" \
      $label $cells {*}$stage [lindex $cell 1] [lindex $wire 1] [lindex $length 1] [lindex $length 2] \
      [lindex $load 1] [lindex $load 2] [lindex $fanout 1] [expr {int([lindex $fanout 2])}] [lindex $out 0] [lindex $out 2]]
  }
}

# Per clock pin: its chain of nodes from the port down.
proc chain {sink} {
  set result {}
  set node [dict get $::sinks $sink parent]
  while {$node >= 0} {
    set result [linsert $result 0 $node]
    set node [dict get $::nodes $node parent]
  }
  return $result
}

proc path_summary {kind label top earliest} {
  set arrivals {}
  set share_lists [dict create]
  set histogram [dict create]
  set depths [dict create]
  set members {}
  dict for {sink data} $::sinks {
    if {[dict get $data kind] ne $kind} {
      continue
    }
    lappend members $sink
    lappend arrivals [dict get $data arrival]
    set counts [dict create]
    set path [chain $sink]
    set nodes [lrange $path 1 end]
    foreach node $nodes {
      dict incr counts [dict get $::nodes $node class]
    }
    # The pin's insertion as the sum of its stages, each stage up to the next stage's input.
    set shares [dict create]
    set inputs [concat [lmap node $path {dict get $::nodes $node in_arrival}] [list [dict get $data arrival]]]
    for {set i 0} {$i < [llength $path]} {incr i} {
      set class [dict get $::nodes [lindex $path $i] class]
      set delay [expr {[lindex $inputs [expr {$i + 1}]] - ($i == 0 ? 0.0 : [lindex $inputs $i])}]
      dict set shares $class [expr {([dict exists $shares $class] ? [dict get $shares $class] : 0.0) + $delay}]
    }
    foreach class [concat port $::class_names] {
      dict lappend share_lists $class [expr {[dict exists $shares $class] ? [dict get $shares $class] : 0.0}]
    }
    foreach class $::class_names {
      set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
      dict incr histogram "$class,$count"
    }
    dict incr depths [llength $nodes]
  }
  if {[llength $members] == 0} {
    return
  }
  lassign [stats $arrivals] low mean high
  say ""
  say [format "%s clock pins: %d, arrival min %.1f mean %.1f max %.1f ps, span %.1f ps" \
    $label [llength $members] $low $mean $high [expr {$high - $low}]]
  say "$label pins' insertion by class: the delay of the class's stages on each pin's path"
  say [format "%-8s %7s %7s %7s %7s" class min mean max spread]
  set total 0.0
  foreach class [concat port $::class_names] {
    lassign [stats [dict get $share_lists $class]] share_low share_mean share_high
    if {$share_high > 0} {
      say [format "%-8s %7.1f %7.1f %7.1f %7.1f" $class $share_low $share_mean $share_high [expr {$share_high - $share_low}]]
    }
    set total [expr {$total + $share_mean}]
  }
  say [format "%-8s %7s %7.1f" sum "" $total]
  set most 0
  dict for {key count} $histogram {
    set most [expr {max($most, [lindex [split $key ,] 1])}]
  }
  set header [format "%-8s" levels]
  for {set i 0} {$i <= $most} {incr i} {
    append header [format " %6d" $i]
  }
  say "$label pins by the number of levels of each class on their path"
  say $header
  foreach class $::class_names {
    set row [format "%-8s" $class]
    set any 0
    for {set i 0} {$i <= $most} {incr i} {
      set count [expr {[dict exists $histogram "$class,$i"] ? [dict get $histogram "$class,$i"] : 0}]
      if {$i > 0 && $count > 0} {
        set any 1
      }
      append row [format " %6d" $count]
    }
    if {$any} {
      say $row
    }
  }
  set row [format "%-8s" depth]
  foreach depth [lsort -integer [dict keys $depths]] {
    append row " $depth:[dict get $depths $depth]"
  }
  say "$row  (cells from the port, pins)"

  set ranked [lsort -real -decreasing -index 1 [lmap sink $members {list $sink [dict get $::sinks $sink arrival]}]]
  set shown [lmap pair [lrange $ranked 0 [expr {$top - 1}]] {list latest [lindex $pair 0]}]
  if {$earliest > 0} {
    set from [expr {max($top, [llength $ranked] - $earliest)}]
    foreach pair [lreverse [lrange $ranked $from end]] {
      lappend shown [list earliest [lindex $pair 0]]
    }
  }
  foreach pair $shown {
    lassign $pair rank sink
    say ""
    say [format "%s %s pin %s: %.1f ps" $rank $label [dict get $::sinks $sink pin] [dict get $::sinks $sink arrival]]
    say [format "  %-8s %-40s %-22s %7s %6s %6s %7s" class cell master in cell wire next]
    set nodes [chain $sink]
    for {set i 0} {$i < [llength $nodes]} {incr i} {
      set node [lindex $nodes $i]
      set data [dict get $::nodes $node]
      if {$i + 1 < [llength $nodes]} {
        set next [dict get $::nodes [lindex $nodes [expr {$i + 1}]] in_arrival]
      } else {
        set next [dict get $::sinks $sink arrival]
      }
      set in [dict get $data in_arrival]
      say [format "  %-8s %-40s %-22s %7.1f %6.1f %6.1f %7.1f" [dict get $data class] \
        [string range [dict get $data name] 0 39] [dict get $data master] $in \
        [expr {[dict get $data out_arrival] - $in}] [expr {$next - [dict get $data out_arrival]}] $next]
    }
  }
}

# CELL LIST
# CLOCK_LEVELS_CELLS, when set, gets one line per tree cell: class, name, master, parent, arrivals
# at its input and output, fanout, and the kinds of clock pin below it.
set cell_list [setting CLOCK_LEVELS_CELLS ""]
if {$cell_list ne ""} {
  file mkdir [file dirname $cell_list]
  set handle [open $cell_list w]
  puts $handle "# class name master parent in_ps out_ps fanout below"
  dict for {node data} $nodes {
    if {$node == 0} {
      continue
    }
    puts $handle [format "%s %s %s %s %.1f %.1f %d %s" [dict get $data class] [dict get $data name] \
      [dict get $data master] [dict get $nodes [dict get $data parent] name] [dict get $data in_arrival] \
      [dict get $data out_arrival] [expr {[llength [dict get $data children]] + [llength [dict get $data sinks]]}] \
      [join [dict get $data below] ,]]
  }
  close $handle
}

# REPORT
say "clock_levels: corner $corner, port $port_name, classes $preset: [join [lmap class $classes {lindex $class 0}] {, }]"
say "note: [expr {[dict size $nodes] - 1}] tree cells, $register_pin_count register and $macro_pin_count macro clock pins, latest rising arrivals in ps"
say "note: stage = cell delay + wire delay to the latest next-stage input on the paths of the table; wire = that wire delay"
class_table register "REGISTER PATHS ($corner)"
if {$macro_pin_count > 0} {
  class_table macro "MACRO PATHS ($corner)"
}
set top [setting CLOCK_LEVELS_TOP 5]
set earliest [setting CLOCK_LEVELS_EARLIEST 1]
path_summary register register $top $earliest
if {$macro_pin_count > 0} {
  path_summary macro macro $top $earliest
}
if {[llength $unclassified] > 0} {
  say ""
  foreach cell [lrange $unclassified 0 4] {
    say "clock_levels: unclassified stage $cell"
  }
  fail "[llength $unclassified] tree cells match no level class"
}
say ""
say "clock_levels: PASS, every stage classified, [dict size $sinks] clock pins reached"
finish 0
