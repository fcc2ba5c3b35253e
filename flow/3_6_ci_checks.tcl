source flow/settings.tcl

set reports $::env(REPORT_DIR)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# SUMMARY
set findings 0
set summary [open $reports/3_6_${mode}_checks.txt w]
proc judge {check problems} {
  global findings summary
  if {[llength $problems]} {
    incr findings
    puts $summary "FAIL $check: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] {
      puts $summary "  [string range $problem 0 199]"
    }
  } else {
    puts $summary "PASS $check"
  }
}

# LIBRARIES
foreach file [concat $::env(SYNTH_LIBERTY) $::env(MACRO_LIBERTY)] {
  read_liberty $file
}

# DESIGN
read_db $::env(PREVIOUS)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CONSTRAINTS
# A pattern that matches nothing is only a warning, and the constraint on it is dropped, so every
# message printed while the SDC is read counts as a problem.
with_output_to_variable messages {
  read_sdc constraints/$mode.sdc
}
judge sdc-objects [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\]]*\].*$} $messages]

# UNCONSTRAINED ENDPOINTS
with_output_to_variable messages {
  set clean [check_setup -verbose]
}
set problems {}
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error):\s*(.*)$} $line -> kind text]} {
    lappend problems $text
  } elseif {[string trim $line] ne "" && [llength $problems]} {
    lset problems end "[lindex $problems end] [string trim $line]"
  }
}
if {!$clean && ![llength $problems]} {
  lappend problems "the setup check failed without a message"
}
judge timing-setup $problems

# LEGAL PLACEMENT
with_output_to_variable messages {
  set failed [catch {check_placement -verbose} error]
}
set problems {}
if {$failed} {
  set problems [lsearch -all -inline -not [split [string trim "$messages\n$error"] "\n"] {}]
}
judge placement $problems

# MACRO LEGALITY
# The macros are not on the site grid. Their pins were snapped to the routing tracks instead, so a
# pin off its track is the sign of a moved macro.
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set tracks [dict create]
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    dict set tracks [$layer getName] [lsort -integer -unique [$track_grid getGridY]]
  } else {
    dict set tracks [$layer getName] [lsort -integer -unique [$track_grid getGridX]]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$macro getPlacementStatus]"
  }
  if {[$macro getOrient] ni {R0 R180 MX MY}} {
    lappend problems "$name is turned to [$macro getOrient]"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "$name at ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mpins [[$iterm getMTerm] getMPins]
    if {![llength $mpins]} continue
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    if {![dict exists $tracks [$layer getName]]} {
      incr off_track
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {[lsearch -exact -integer -sorted [dict get $tracks [$layer getName]] $centre] < 0} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend problems "$name has $off_track signal pins off the routing tracks"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [$other getName]"
    }
  }
}
if {![llength $macros]} {
  lappend problems "the design has no macros"
}
judge macros $problems

# SUPPLY CONNECTIONS
# Pins are counted as the flow left them, and again after the stored connection rules are applied,
# which finds a supply pin that no rule names.
proc unconnected_supply_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
set problems [unconnected_supply_pins $block]
global_connect
foreach pin [unconnected_supply_pins $block] {
  lappend problems "$pin matches no connection rule"
}
foreach net {VDD VSS} {
  with_output_to_variable messages {
    set failed [catch {check_power_grid -net $net} error]
  }
  if {$failed} {
    lappend problems "$net grid: $error"
  }
}
judge supply $problems

# VERDICT
close $summary
if {$findings} {
  exit 1
}
