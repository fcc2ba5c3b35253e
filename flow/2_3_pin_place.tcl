source flow/open_design.tcl

# EDGES
# Lookup links leave on the west edge beside the port registers. Reset, events and scan leave on
# the south edge under the front-end strip, since the macros cover most of the rest of it, and so
# does the clock for the builder's tree.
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
if {$clock_distribution eq "trunk"} {
  set south_names [lmap name $south_names {expr {$name eq $clock_port ? [continue] : $name}}]
}
set_io_pin_constraint -pin_names $west_names -region left:*
set_io_pin_constraint -pin_names $south_names -region bottom:0-$strip_end

# CLOCK PIN
# For the drawn trunk the clock enters below the south member table's channel, where no macro
# meets the die edge, so its trunk runs straight up the channel to the middle of the spine.
if {$clock_distribution eq "trunk"} {
  set pocket_west ""
  set pocket_east ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp -- $table_pattern [$inst getName] -> index]} continue
    if {"table$index" ne $clock_pin_slot} continue
    set box [$inst getBBox]
    set west_edge [expr {double([$box xMax]) / $dbu}]
    set east_edge [expr {double([$box xMin]) / $dbu}]
    if {$pocket_west eq "" || $west_edge < $pocket_west} {
      set pocket_west $west_edge
    }
    if {$pocket_east eq "" || $east_edge > $pocket_east} {
      set pocket_east $east_edge
    }
  }
  if {$pocket_west eq "" || $pocket_east <= $pocket_west} {
    error "no channel found for $clock_pin_slot"
  }
  set clock_pin_x [expr {($pocket_west + $pocket_east) / 2}]
  set_io_pin_constraint -pin_names $clock_port -region bottom:[expr {$clock_pin_x - $clock_pin_span / 2}]-[expr {$clock_pin_x + $clock_pin_span / 2}]
  puts [format "clock pin region: %.2f to %.2f um" [expr {$clock_pin_x - $clock_pin_span / 2}] [expr {$clock_pin_x + $clock_pin_span / 2}]]
}

# PLACE
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_clearance

write_db $build/2_3_pin_place.odb
