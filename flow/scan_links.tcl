# Hold repair on the scan links and the scan-enable pins alone. A delay buffer goes in front of each
# scan or scan-enable pin that misses hold, so the flop's functional loads keep their timing. Timing repair buffered these links at the
# driver, where the buffers also delayed functional paths. The links are timed with scan_en free.
# The new wires are estimated by the given script between rounds.
proc repair_scan_links {{estimate {}}} {
  global block scan_flop_pattern scan_enable_port scan_hold_buffer scan_hold_rounds hold_margin dbu
  unset_case_analysis [get_ports $scan_enable_port]
  set added 0
  for {set round 0} {$round < $scan_hold_rounds} {incr round} {
    set short {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp -- $scan_flop_pattern $master]} {
        set names {SI SE}
      } elseif {[string match ICG* $master]} {
        set names {SE}
      } else {
        continue
      }
      foreach name $names {
        set slack [get_property [get_pins [$inst getName]/$name] slack_min]
        if {$slack ne "INF" && $slack < $hold_margin} {
          lappend short [$inst findITerm $name]
        }
      }
    }
    puts "scan link round $round: [llength $short] scan and scan-enable pins short of the hold margin"
    if {![llength $short]} break
    foreach iterm $short {
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      incr added
      insert_buffer -buffer_cell $scan_hold_buffer -load_pins [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
        -buffer_name scanhold_$added -net_name scanhold_net_$added \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    eval $estimate
  }
  set_case_analysis 0 [get_ports $scan_enable_port]
  puts "scan link buffers: $added"
}
