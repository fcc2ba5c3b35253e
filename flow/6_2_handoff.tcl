source flow/open_design.tcl
source flow/parasitics.tcl

set handoff $::env(HANDOFF)

# ABSTRACT
write_abstract_lef $handoff/$block_name.lef

# NETLIST
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach type $physical_only_types {
      if {[string match $type [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_only $handoff/$block_name.v

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same parasitics.
# The extractor writes the time of the run into *DATE, so no rebuild would repeat the view's
# checksum. The view carries a fixed line instead.
set first [lindex $::env(VIEW_CORNERS) 0]
extract_spef $handoff/${block_name}_$first.spef
exec sed -i -e {1,20s/^\*DATE .*/*DATE "not recorded"/} $handoff/${block_name}_$first.spef
foreach corner [lrange $::env(VIEW_CORNERS) 1 end] {
  file copy -force $handoff/${block_name}_$first.spef $handoff/${block_name}_$corner.spef
}

# CONSTRAINTS
# The top sees the port budgets from the clock's edge at the block's registers, so each mode is
# written from the view constraints with an ideal clock and without the reference register that
# the tree gave. Reading a mode drops the constraints of the session, which nothing after this
# needs.
unset ::clock_tree_built
foreach {handoff_mode sdc} {func view.sdc shift view_shift.sdc} {
  read_sdc -mode $handoff_mode constraints/$sdc
  write_sdc -mode $handoff_mode $handoff/${block_name}_$handoff_mode.sdc
}
