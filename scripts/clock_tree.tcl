proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    puts "clock_tree: $name is not set"
    exit 2
  }
  return $default
}

proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# LIBRARIES AND LAYOUT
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

# PARASITICS
# A trial is judged at global routing on the router's own estimate, before any extraction.
if {[setting CLOCK_SPEF ""] ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[setting CLOCK_PARASITICS ""] eq "global_route"} {
  source [setting CLOCK_RC_TCL $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER M5]
  estimate_parasitics -global_routing
} else {
  source [setting CLOCK_RC_TCL $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  estimate_parasitics -placement
}

# CLOCK PINS
set block [ord::get_db_block]
set macros 0
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set source_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend source_nets [[$port getNet] getName]
    }
  }
}
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set register_arrivals {}
set macro_arrivals {}
set unclocked {}
set untreed {}
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact $source_nets [get_full_name [get_nets -of_objects $pin]]] >= 0} {
    lappend untreed [get_full_name $pin]
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [expr {$arrival * $to_ps}]
  if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macro_arrivals $arrival
  } else {
    lappend register_arrivals $arrival
  }
}
if {[llength $unclocked] > 0} {
  puts "clock_tree: [llength $unclocked] clock pins have no arrival, such as [lindex $unclocked 0]"
  exit 1
}
if {[llength $untreed] > 0} {
  puts "clock_tree: [llength $untreed] clock pins hang on a clock source net with no tree, such as [lindex $untreed 0]"
  exit 1
}
if {[llength $register_arrivals] == 0} {
  puts "clock_tree: no register clock pins"
  exit 2
}

# FIGURES
set register_skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
set register_mean [mean $register_arrivals]
puts "note: [llength $register_arrivals] register and [llength $macro_arrivals] macro clock pins, latest rising arrival at the [setting CLOCK_CORNER slow] corner"
figure clock_skew_ps $register_skew
figure clock_insertion_ps $register_mean
figure clock_insertion_max_ps [tcl::mathfunc::max {*}$register_arrivals]
set misses {}
set max_skew [setting CLOCK_MAX_SKEW_PS required]
if {$register_skew > $max_skew} {
  lappend misses "register skew [format %.1f $register_skew] ps is over $max_skew ps"
}
set max_insertion [setting CLOCK_MAX_INSERTION_PS required]
if {[tcl::mathfunc::max {*}$register_arrivals] > $max_insertion} {
  lappend misses "register insertion [format %.1f [tcl::mathfunc::max {*}$register_arrivals]] ps is over $max_insertion ps"
}
if {$macros > 0} {
  if {[llength $macro_arrivals] != $macros} {
    puts "clock_tree: $macros macros, but [llength $macro_arrivals] macro clock pins"
    exit 1
  }
  set macro_mean [mean $macro_arrivals]
  set offset [expr {$register_mean - $macro_mean}]
  figure macro_clock_skew_ps [expr {[tcl::mathfunc::max {*}$macro_arrivals] - [tcl::mathfunc::min {*}$macro_arrivals]}]
  figure macro_clock_insertion_ps $macro_mean
  figure macro_clock_offset_ps $offset

  # The macros need their clock early for hold, and each picosecond also comes off the READ stage.
  set offset_min [setting CLOCK_OFFSET_MIN_PS required]
  set offset_max [setting CLOCK_OFFSET_MAX_PS required]
  if {$offset < $offset_min || $offset > $offset_max} {
    lappend misses "macro clock offset [format %.1f $offset] ps is outside $offset_min to $offset_max ps"
  }
}

foreach miss $misses {
  puts "clock_tree: FAIL, $miss"
}
if {[llength $misses] > 0} {
  exit 1
}
puts "clock_tree: PASS"
