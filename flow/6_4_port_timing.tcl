source flow/open_view.tcl

# CONSTRAINTS
# The view's constraints, with the clock propagated here, so that every input delay counts from
# the clock's edge at the clk port and not from a reference register.
read_sdc constraints/view.sdc
set_propagated_clock [all_clocks]

# PORTS AS THE VIEW SEES THEM
# No slew at the ports, no load outside the block and no uncertainty, which belongs to the top.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [get_clocks clk]
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
set inputs [lsort [lmap port [all_inputs] {get_full_name $port}]]
set inputs [lsearch -all -inline -not -exact $inputs clk]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set_input_delay 0 -clock clk [get_ports $inputs]

set report [open $reports/6_4_port_timing_$corner.txt w]
puts $report "corner $corner"
puts $report [format "period_ps %.3f" $period]

# INSTANCES
set total 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  incr total
  if {$type eq "BLOCK"} {
    incr macros
  }
  foreach pattern $physical_only_types {
    if {[string match $pattern $type]} {
      incr physical
    }
  }
}
puts $report "instances total $total"
puts $report "instances physical_only $physical"
puts $report "instances macros $macros"

# SETUP AND HOLD
# With no input delay and no uncertainty, setup is the period less the slack and hold is the
# negative hold slack.
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach port $inputs {
  set checked 0
  foreach edge {rise fall} {
    set setup [worst_slack -${edge}_from [get_ports $port] -path_delay max]
    set hold [worst_slack -${edge}_from [get_ports $port] -path_delay min]
    if {$setup ne ""} {
      puts $report [format "setup %s %s %.3f" $port $edge [expr {$period - $setup}]]
      incr checked
    }
    if {$hold ne ""} {
      puts $report [format "hold %s %s %.3f" $port $edge [expr {-$hold}]]
      incr checked
    }
  }
  if {!$checked} {
    puts $report "unchecked $port"
  }
}

# CLOCK TO OUTPUT
# The view's delay arcs carry no derate, so they are compared with nominal delays. Its setup
# and hold checks above keep the block's derate.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
foreach port $outputs {
  foreach edge {rise fall} {
    foreach {side delay} {late max early min} {
      set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
      if {[llength $paths] != 1} {
        error "$port: [llength $paths] $side paths on the $edge edge"
      }
      puts $report [format "%s %s %s %.3f" $side $port $edge [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]]
    }
  }
}

puts $report "end"
close $report
