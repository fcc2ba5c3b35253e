read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# FRONT-END EDGE
# The front end is the logic west of the first macro column.
set macro_west [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
  }
}

# GROUPS
# Each group is drawn in the colour of its highlight group: green bank channels, yellow
# member-table channels, blue spine and the rest of the core, magenta front end, red clock tree.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set counts [dict create bank 0 table 0 spine 0 front_end 0 clock_tree 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set region [$inst getRegion]
  if {$region ne "NULL" && [string match bank* [$region getName]]} {
    set group bank
  } elseif {$region ne "NULL"} {
    set group table
  } elseif {[drives_clock $inst]} {
    set group clock_tree
  } elseif {[[$inst getBBox] xMax] <= $macro_west} {
    set group front_end
  } else {
    set group spine
  }
  dict incr counts $group
  gui::highlight_inst [$inst getName] [dict get {bank 0 table 1 front_end 3 clock_tree 4 spine 7} $group]
}

# LABELS
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  add_label -position [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -anchor center -color white -size 24 [$region getName]
}
set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
add_label -position [list [microns [expr {([$die xMin] + $macro_west) / 2}]] $middle] -anchor center -color white -size 24 "front end"
add_label -position [list [microns [expr {($macro_west + [$die xMax]) / 2}]] $middle] -anchor center -color white -size 24 "spine"

# VIEW
# Highlights are drawn only in GUI mode. There save_image fails with GUI-0078 until the window
# has handled its events, which a line of output makes it do.
puts "cells by group: $counts"
gui::fit
file delete -force $::env(IMAGE)
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width 1280 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Regions false} \
  $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "save_image wrote no picture"
}
