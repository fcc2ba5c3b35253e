read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}
read_liberty [lindex $::env(MACRO_LIBERTY) 0]
read_def $::env(LAYOUT_DEF)

# The technology LEF gives the cuts no resistance. The platform's RC script sets them on the cut
# layers, where the extraction reads them, in the units of the Liberty read above.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "[$layer getName] [$layer getResistance] ohm"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
