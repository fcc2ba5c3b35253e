source tools/hooks/trunk_routing.tcl
trunk_routing
