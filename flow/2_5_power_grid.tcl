source flow/open_design.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# MACRO GRID
# The core's M5 straps run over the macros, which block only M1 to M4. This grid drops vias
# from them onto the macros' M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# SPINE EXTENT
# The spine runs between the north and south macro rows and over the macro columns.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set spine_left [$core xMax]
set spine_right [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] > 2 * $core_middle} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
  set spine_left [expr {min($spine_left, [$box xMin])}]
  set spine_right [expr {max($spine_right, [$box xMax])}]
}
puts [format "Spine: x %.3f to %.3f um, y %.3f to %.3f um" [expr {double($spine_left) / $dbu}] \
  [expr {double($spine_right) / $dbu}] [expr {double($spine_bottom) / $dbu}] [expr {double($spine_top) / $dbu}]]

# SPINE VIA STACKS
# The M3 and M4 pads of the stacks from M5 down to M2 block M4 tracks that the spine's horizontal
# wires need. There a rail keeps its stack on one strap pair in $spine_via_step, staggered from
# rail to rail and between the nets so that every strap keeps an even share. Each piece of rail
# keeps the stacks at its two ends, so that short pieces in the macro channels stay fed and no
# rail end hangs beyond its last stack.
proc nearest_index {positions value} {
  set index [lsearch -integer -sorted -bisect $positions $value]
  if {$index < 0} {
    return 0
  }
  if {$index + 1 < [llength $positions]
      && [lindex $positions [expr {$index + 1}]] - $value < $value - [lindex $positions $index]} {
    incr index
  }
  return $index
}

foreach net_name {VDD VSS} phase [list 0 [expr {$spine_via_step / 2}]] {
  set straps {}
  set rail_pieces [dict create]
  set stack_shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] in {M2 M3 M4}} {
          lappend stack_shapes $box
        }
        continue
      }
      switch [[$box getTechLayer] getName] {
        M2 { dict lappend rail_pieces [$box yCenter] [list [$box xMin] [$box xMax]] }
        M3 { lappend stack_shapes $box }
        M5 { lappend straps [$box xCenter] }
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set rails [lsort -integer [dict keys $rail_pieces]]

  # Strap and rail of each stack shape in the spine, and the end straps of each rail piece
  set spine_shapes {}
  set piece_ends [dict create]
  foreach box $stack_shapes {
    set x [$box xCenter]
    set y [$box yCenter]
    if {$x <= $spine_left || $x >= $spine_right || $y <= $spine_bottom || $y >= $spine_top} continue
    set strap [nearest_index $straps $x]
    set rail [nearest_index $rails $y]
    set piece {}
    foreach span [dict get $rail_pieces [lindex $rails $rail]] {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set piece [list $rail [lindex $span 0]]
        break
      }
    }
    if {$piece eq {}} {
      error "stack at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um lies on no $net_name rail"
    }
    lappend spine_shapes [list $box $strap $rail $piece]
    if {[dict exists $piece_ends $piece]} {
      lassign [dict get $piece_ends $piece] first last
      dict set piece_ends $piece [list [expr {min($first, $strap)}] [expr {max($last, $strap)}]]
    } else {
      dict set piece_ends $piece [list $strap $strap]
    }
  }

  set kept 0
  set removed 0
  foreach shape $spine_shapes {
    lassign $shape box strap rail piece
    if {$strap in [dict get $piece_ends $piece] || ($strap - $rail - $phase) % $spine_via_step == 0} {
      incr kept
    } else {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "Spine via stacks on $net_name: $kept shapes kept, $removed removed, [dict size $piece_ends] rail pieces"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_5_power_grid.odb
