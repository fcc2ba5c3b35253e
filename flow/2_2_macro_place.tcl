source flow/open_design.tcl

# FIND MACROS
# Each bank and member table is a pair of macros, and the first name of a pair goes west.
set pairs [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $sram_row_master && [regexp -- $bank_pattern $name -> index]} {
    dict lappend pairs bank$index $name
  } elseif {$master eq $sram_table_master && [regexp -- $table_pattern $name -> index]} {
    dict lappend pairs table$index $name
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) belongs to no bank or member table"
  }
}
foreach slot [concat $north_row $south_row] {
  if {![dict exists $pairs $slot] || [llength [dict get $pairs $slot]] != 2} {
    error "$slot needs two macros, found: [expr {[dict exists $pairs $slot] ? [dict get $pairs $slot] : {none}}]"
  }
}

# GEOMETRY
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set db [ord::get_db]
set row_master [$db findMaster $sram_row_master]
set table_master [$db findMaster $sram_table_master]
set macro_width [expr {double([$row_master getWidth]) / $dbu}]
set row_macro_height [expr {double([$row_master getHeight]) / $dbu}]
set table_macro_height [expr {double([$table_master getHeight]) / $dbu}]
set column_width [expr {2 * $macro_width + $channel_width}]
set first_column [expr {$core_right - [llength $north_row] * $column_width}]

# PLACE
# Pins lie on the west edge as drawn and read data in the lowest 37 um. North pairs are MY and R0,
# south pairs R180 and MX, so both macros of a pair face their channel and read data faces the spine.
set column 0
foreach north $north_row south $south_row {
  set west_x [expr {$first_column + $column * $column_width}]
  set east_x [expr {$west_x + $macro_width + $channel_width}]
  foreach slot [list $north $south] side {north south} {
    set height [expr {[string match table* $slot] ? $table_macro_height : $row_macro_height}]
    if {$side eq "north"} {
      set y [expr {$core_top - $row_macro_height}]
      set orients {MY R0}
    } else {
      set y [expr {$core_bottom + $row_macro_height - $height}]
      set orients {R180 MX}
    }
    lassign [lsort [dict get $pairs $slot]] west east
    place_macro -macro_name $west -location [list $west_x $y] -orientation [lindex $orients 0]
    place_macro -macro_name $east -location [list $east_x $y] -orientation [lindex $orients 1]
  }
  incr column
}

# NORTH ROW ALIGNMENT
# Snapping the pins to their tracks can lift a north macro past the core top by less than a track.
# The whole north row takes the highest on-track place under the core top, which also keeps the
# member table against the spine, since both macro heights are whole M4 pitches.
set pitch [[[$db getTech] findLayer M4] getPitch]
set snapped [[[$block findInst [lindex [dict get $pairs [lindex $north_row 0]] 0]] getBBox] yMin]
set overshoot [expr {$snapped + [$row_master getHeight] - [$core yMax]}]
set north_y [expr {$snapped - $pitch * max(0, int(ceil(double($overshoot) / $pitch)))}]
foreach slot $north_row {
  foreach name [dict get $pairs $slot] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$box yMin] != $north_y} {
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -orientation [$inst getOrient] -exact \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double($north_y) / $dbu}]]
    }
  }
}

# CHECK
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  puts [format "%-60s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $build/2_2_macro_place.odb
