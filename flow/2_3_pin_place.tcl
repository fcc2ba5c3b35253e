source flow/open_design.tcl

# EDGES
# Lookup links leave on the west edge beside the port registers. Clock, reset, events and scan
# leave on the south edge under the front-end strip, since the macros cover the rest of it.
set core [$block getCoreArea]
set strip_end [expr {double([$core xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_end [expr {min($strip_end, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
set strip_end [expr {$strip_end - $macro_halo}]

set west_names [lmap port [get_ports $west_ports] {get_full_name $port}]
set south_names [lmap port [get_ports $south_ports] {get_full_name $port}]
set_io_pin_constraint -pin_names $west_names -region left:*
set_io_pin_constraint -pin_names $south_names -region bottom:0-$strip_end

# PLACE
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_clearance

write_db $build/2_3_pin_place.odb
