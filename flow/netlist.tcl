source flow/settings.tcl

foreach file [concat $::env(SYNTH_LIBERTY) $::env(MACRO_LIBERTY)] {
  read_liberty $file
}
read_db $::env(PREVIOUS)

# NETLIST
# Taps and end caps have no logic and no timing view, so they stay out of the netlist.
write_verilog -remove_cells [list $tap_master] $::env(NETLIST)
