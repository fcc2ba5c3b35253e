source flow/settings.tcl

set block_name $::env(DESIGN)
set reports $::env(REPORT_DIR)
set handoff $::env(HANDOFF)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# LIBRARIES
# One corner a session. With two loaded, the fast view can take the slow clock-to-output.
define_corners $corner
foreach file [concat $::env(VIEW_LIBERTY) $::env(MACRO_LIBERTY)] {
  read_liberty -corner $corner $file
}

# DESIGN
read_db $::env(PREVIOUS)
set block [ord::get_db_block]

# PARASITICS
read_spef -corner $corner $handoff/${block_name}_$corner.spef
