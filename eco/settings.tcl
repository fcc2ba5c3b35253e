# NETLIST PATCH
set leaf_launch_margin 25   ;# ps of setup after the registers of a leaf that takes a new flop
set leaf_hold_margin 20     ;# ps of hold into them

# ECO START
set start_endpoint_count 20   ;# worst setup endpoints of the release that the ECO must leave alone

# ECO ROUTE
set antenna_rounds 3
set antenna_ratio_margin 10
