source tools/hooks/trunk_routing.tcl
