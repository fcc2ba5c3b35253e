source flow/open_design.tcl

# MEASURED AREA
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}]
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]

# OUTLINE
# The five macro columns fix the width east of the front end, and the front-end strip takes
# what the aspect ratio leaves.
set column_width [expr {2 * $macro_width + $channel_width}]
set columns_width [expr {[llength $north_row] * $column_width}]
set core_width [expr {$columns_width + $front_end_width}]
set core_height [expr {$core_area / $core_width}]
if {$core_width > $max_aspect_ratio * $core_height} {
  set core_height [expr {sqrt($core_area / $max_aspect_ratio)}]
  set core_width [expr {$core_area / $core_height}]
}
if {$core_width - $columns_width < $front_end_min_width} {
  error "front-end strip of [format %.1f [expr {$core_width - $columns_width}]] um is too narrow"
}

# North macros sit flush with the core top on a row boundary.
set core_height [expr {$macro_height + ceil(($core_height - $macro_height) / $row_height) * $row_height}]
set core_width [expr {floor($core_width / (2 * $site_width)) * 2 * $site_width}]
if {$core_height - 2 * $macro_height < $spine_min_height} {
  error "spine of [format %.1f [expr {$core_height - 2 * $macro_height}]] um is too low"
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# RECORD
set record [open $reports/2_1_floorplan.txt w]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "core_width_um %.3f" $core_width]
puts $record [format "core_height_um %.3f" $core_height]
puts $record [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $record [format "aspect_ratio %.3f" [expr {$core_width / $core_height}]]
puts $record [format "front_end_width_um %.2f" [expr {$core_width - $columns_width}]]
puts $record [format "spine_height_um %.2f" [expr {$core_height - 2 * $macro_height}]]
puts $record [format "start_utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $record

write_db $build/2_1_floorplan.odb
