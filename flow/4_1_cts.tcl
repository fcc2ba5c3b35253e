source flow/open_design.tcl
source flow/legalize.tcl

# The clock distribution that clock_distribution in flow/settings.tcl names: the tree builder's
# tree from the pin with its latency balance (cts_builder.tcl, release 1.3), or the drawn trunk
# with one builder subtree per tap (cts_trunk.tcl).
source flow/cts_$clock_distribution.tcl
