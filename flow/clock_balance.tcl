proc timing_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {iterm} {
  return [get_property [timing_pin $iterm] arrival_max_rise]
}

# LATENCY BALANCE
# Each branch whose latest register is earlier than the target by more than half a delay step gets
# buffers at the input of its driving cell, so a clock gate keeps its lead on its own registers.
# The target is a high quantile of the arrivals, so that a few late registers do not delay the
# whole tree.
proc tree_loads {net} {
  set branches {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend branches [list $inst $iterm [$output getNet]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  return [list $branches $registers]
}

# Earliest and latest register arrival below a tree net
proc span_below {net} {
  global spans
  if {[dict exists $spans $net]} {
    return [dict get $spans $net]
  }
  lassign [tree_loads $net] branches registers
  set arrivals [lmap iterm $registers {pin_arrival $iterm}]
  foreach branch $branches {
    lappend arrivals {*}[span_below [lindex $branch 2]]
  }
  set value [expr {[llength $arrivals] ? [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]] : {}}]
  dict set spans $net $value
  return $value
}

# A branch whose latest register is early by half a step or more gets delay buffers. Any other
# branch is looked at one level down. With whole set, a branch gets only the steps that fit in its
# room, so no register ends later than the target. Branches whose cell matches skip are left out.
proc balance_branch {net target {prefix clkbal} {skip {}} {whole 0}} {
  global balance_step balance_max_steps balance_buffer balance_count
  lassign [tree_loads $net] branches registers
  foreach branch $branches {
    lassign $branch inst input output
    if {$skip ne "" && [string match $skip [$inst getName]]} continue
    set span [span_below $output]
    if {[llength $span] == 0} continue
    set room [expr {$target - [lindex $span 1]}]
    if {$room < ($whole ? $balance_step : $balance_step / 2)} {
      balance_branch $output $target $prefix $skip $whole
      continue
    }
    set steps [expr {$whole ? int($room / $balance_step) : round($room / $balance_step)}]
    delay_branch $inst $input [expr {min($steps, $balance_max_steps)}] $prefix
  }
}

# Delay buffers in front of a tree cell's clock input, at the cell
proc delay_branch {inst input steps prefix} {
  global balance_buffer balance_count
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  for {set step 0} {$step < $steps} {incr step} {
    incr balance_count
    insert_buffer -buffer_cell $balance_buffer -load_pins [list [timing_pin $input]] \
      -buffer_name ${prefix}_$balance_count -net_name ${prefix}_net_$balance_count -location $location
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Register arrivals below a tree net, but for the branches whose cell matches skip
proc arrivals_below {net {skip {}}} {
  lassign [tree_loads $net] branches registers
  set arrivals [lmap iterm $registers {pin_arrival $iterm}]
  foreach branch $branches {
    if {$skip ne "" && [string match $skip [[lindex $branch 0] getName]]} continue
    lappend arrivals {*}[arrivals_below [lindex $branch 2] $skip]
  }
  return $arrivals
}
