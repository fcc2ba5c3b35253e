read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# START CELLS
set start [dict create]
set file [open $::env(START_CELLS)]
while {[gets $file line] >= 0} {
  dict set start [lindex $line 0] 1
}
close $file

# ECO CELLS
# Every cell that the start lacks is drawn in red and labelled by cluster, the start's cells
# in their own colour.
set added 0
set rows {}
set west [$die xMax]
set east [$die xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[dict exists $start [$inst getName]]} {
    continue
  }
  gui::highlight_inst [$inst getName] 4
  incr added
  set west [expr {min($west, [[$inst getBBox] xMin])}]
  set east [expr {max($east, [[$inst getBBox] xMax])}]
  lappend rows [expr {double([[$inst getBBox] yMin]) / $dbu}]
}
if {!$added} {
  error "no cell of the layout is new"
}
puts "new cells: $added, from x [expr {double($west) / $dbu}] to [expr {double($east) / $dbu}] um"

# LABELS
# Cells less than 15 um apart in y form one cluster.
set rows [lsort -real $rows]
set first [lindex $rows 0]
set last $first
foreach y [concat [lrange $rows 1 end] 1e9] {
  if {$y - $last > 15} {
    add_label -position [list [expr {double($east) / $dbu + 14}] [expr {($first + $last) / 2}]] -anchor center -color red -size 28 "ECO"
    set first $y
  }
  set last $y
}

# VIEW
# Highlights are drawn only in GUI mode. There save_image fails with GUI-0078 until the window
# has handled its events, which a line of output makes it do.
gui::fit
file delete -force $::env(IMAGE)
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 1280 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Regions false} \
  $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "save_image wrote no picture"
}
