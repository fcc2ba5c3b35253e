source flow/settings.tcl

set block_name $::env(DESIGN)
set build $::env(BUILD)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The macros have one view, which serves both corners.
if {[info exists ::env(CORNERS)]} {
  set corner_liberty [dict create slow $::env(SYNTH_LIBERTY) fast $::env(FAST_LIBERTY)]
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file [concat [dict get $corner_liberty $corner] $::env(MACRO_LIBERTY)] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [concat $::env(SYNTH_LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty $file
  }
}

# DESIGN
if {[file extension $::env(PREVIOUS)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach file [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $file
  }
  read_verilog $::env(PREVIOUS)
  link_design $block_name
} else {
  read_db $::env(PREVIOUS)
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CONSTRAINTS
# Behind the tree, the port budgets count from the registers' mean clock arrival.
set mode $::env(MODE)
if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
set_dont_use $layout_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value (51 ohm/um) is far above the M5 that carries the trunk.
if {[info exists ::env(CORNERS)]} {
  set_wire_rc -clock -layer $clock_wire_layer
}

# TOOL HOOK
# Settings that only the installed router understands are kept with its command lines.
set hook [file join $::env(HOOK_DIR) $::env(STAGE).tcl]
if {[file exists $hook]} {
  source $hook
}
