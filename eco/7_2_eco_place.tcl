source flow/open_design.tcl
source flow/legalize.tcl
source eco/settings.tcl
source eco/start.tcl

set start_cells [read_cells $build/7_0_start_cells.txt]

# FILL
# The fill comes out everywhere and is placed again at the finish. Sign-off's frozen placement
# check reads only cells with signal pins, so the new fill counts as no move.
remove_fillers

# PATCH
# Start cells that the patch removed or gave another master belong to the patch. Every other start
# cell is held where it stands through all later stages.
set held_cells [dict create]
set patched {}
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $cell 0]} {
    lappend patched $name
  } else {
    dict set held_cells $name $cell
  }
}
set file [open $build/7_2_held_cells.txt w]
dict for {name cell} $held_cells {
  puts $file [list $name {*}$cell]
}
close $file
set file [open $reports/7_2_patched_cells.txt w]
foreach name $patched {
  puts $file $name
}
close $file
set new_cells [new_cells $held_cells]
puts "new cells: [llength $new_cells]"
puts "start cells removed or changed by the patch: [llength $patched]"

# LEGALIZE
lock_cells $held_cells
legalize
unlock_cells $held_cells
check_cells $held_cells
global_connect

set report [open $reports/7_2_eco_place.txt w]
puts $report "new_cells [llength $new_cells]"
puts $report "start_cells_removed_or_changed [llength $patched]"
puts $report "start_cells_moved 0"
close $report

write_db $build/7_2_eco_place.odb
