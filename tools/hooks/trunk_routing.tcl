# TRUNK ROUTING
# The router keeps a net to a layer range, and nets to one length, only through its own command
# and only within one session, so each stage that routes gives it again to the nets of the trunk
# lines, found by name. Lines of one level share a name prefix.
proc trunk_routing {} {
  global block clock_distribution trunk_net_pattern trunk_layers
  if {$clock_distribution ne "trunk"} {
    puts "trunk routing: no drawn trunk in this layout"
    return
  }
  set nets {}
  set levels [dict create]
  foreach net [$block getNets] {
    if {![regexp $trunk_net_pattern [$net getName]]} continue
    lappend nets [$net getName]
    if {[regexp {^clock_(centre|half|node)_} [$net getName] -> level]} {
      dict lappend levels $level [$net getName]
    }
  }
  if {[llength $nets]} {
    set_net_routing -layers $trunk_layers $nets
  }
  dict for {level group} $levels {
    set_net_routing -match_length 2 $group
  }
  puts "trunk routing: [llength $nets] nets, matched levels [dict keys $levels]"
}
