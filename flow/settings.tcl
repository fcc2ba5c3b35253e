# DESIGN
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set sram_row_master fakeram_256x128
set sram_table_master fakeram_256x64

set slvt_limit 0.35           ;# share of cells, taps and end caps aside
set signal_layers M2-M7        ;# M1 carries the rails, and nothing goes above M7
set clock_layers M4-M7

# The clock distribution: builder for release 1.3's tree, which the tree builder grows from the
# clock pin under the front-end strip (flow/cts_builder.tcl), or trunk for the drawn trunk from the
# pin below the south member table (flow/cts_trunk.tcl, runs/clock_distribution.rst). Every stage
# reads it, so a change rebuilds the layout from the floorplan.
set clock_distribution builder

# The kit's weakest drives and the flops without a scan twin stay out of repair.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# FLOORPLAN
set start_utilization 0.53
set max_aspect_ratio 1.5
set core_margin 1.08          ;# die edge to core edge
set channel_width 20.0        ;# between the pin edges of a macro pair
set front_end_width 45.0      ;# west strip, narrowed if the aspect ratio needs it
set front_end_min_width 30.0
set spine_min_height 30.0

# Columns from west to east after the front-end strip, by bank or member table index.
set north_row {bank1 bank3 table0 bank5 bank7}
set south_row {bank0 bank2 table1 bank4 bank6}

# MACROS
# The index is the first digit after the word in the macro's instance path.
set bank_pattern {bank[^0-9]*([0-7])}
set table_pattern {(?:member|table|mt)[^0-9]*([01])}

set macro_halo 2.0            ;# rows kept clear around every macro

# PINS
set west_ports {req_valid req_data* req_credit rsp_valid rsp_data*}
set south_ports {clk rst_n evt_valid evt_ready evt_data* scan_en scan_in* scan_out*}
set clock_port clk
set clock_pin_slot table1      ;# the clock enters below this pair's channel, in its macro-free pocket
set clock_pin_span 4.0         ;# width of the clock pin's region, centred on the channel
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_clearance 3.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0        ;# narrower row pieces get no taps, so none are kept

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.8
set m7_offset 2.0
set m6_m7_cut_pitch {0.34 0.08}  ;# wider than the default array, for via spacing on V6

# Between the macro rows a rail meets a via stack from the M5 straps on every second strap pair
# only, which frees M4 tracks in the spine. A step of 4 also met the IR budget, but global
# placement then packed the spine tighter and its overflow rose.
set spine_via_step 2

# SCAN FLOPS
# Plain flop and its scan twin, both with only the inverted output
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_flop_pattern {^SDFHx[1-4]_ASAP7_75t_}
set scan_enable_port scan_en

# GLOBAL PLACEMENT
set place_density 0.76
set cluster_net_limit 16      ;# wider nets take no part in finding the bank clusters

# SCAN CHAINS
set chain_count 8
set chain_band_width 12.0     ;# width of the vertical bands that the chains snake through
set reset_register {reset.rst_i$_DFF_P_}

# REPAIR
set slew_margin 20
set cap_margin 20
set setup_margin 0.0
set max_displacement {500 100}

# DETAILED PLACEMENT
set region_capture 3.0        ;# cells this close beside a bank region join it before legalizing

# REPORTS
set report_paths 30
set clock_slew_limit 60        ;# clock pins at typical, in ps

# CLOCK TREE
set clock_wire_layer M5        ;# estimates for clock wires, where the trunk runs
# SLVT tree cells: the insertion delay, and with it the 5% variation on the branches that two
# registers do not share, falls by about a fifth against LVT.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 60         ;# at 30 the reserve for legalizing and routing took all of it
set clock_leaf_reach 20.0      ;# leaf buffer to the middle of its loads, in um
set clock_gate_reach 40.0      ;# largest span of the registers behind one clock gate, in um
set clock_gate_sinks 64        ;# most registers behind one clock gate
set clock_gate_min_sinks 4     ;# fewest registers behind a copy of a clock gate
set clock_gate_sizes {x2 x3 x4 x5 x5p33DC x6p67DC x8DC}  ;# smallest first, once the tree is built
set clock_gate_slew 45.0       ;# at SS on the router's estimate, about 35 ps at typical against the limit of 60
set clock_gate_vt SL           ;# copies drive their registers straight, like the tree's leaves
set balance_buffer BUFx2_ASAP7_75t_SL
set balance_step 21.0          ;# median slow-corner delay that one such buffer adds
set balance_quantile 0.99      ;# share of the registers at or before the target arrival
set balance_max_steps 3        ;# buffers in front of one cell in one round
set balance_rounds 4
set trunk_rule clock_trunk
set write_skew_gates {core.bank*.channel.write_gate.icg*}  ;# clock gates of the bank channels' write registers
set write_skew 21.0             ;# their clock against the other registers' target, one delay step
set sram_clock_pin clk
set sram_clock_buffer BUFx12_ASAP7_75t_L  ;# a BUFx4 gave the macro clock pins 88 ps at typical

if {$clock_distribution eq "builder"} {
  # Delay cells of the balance and their slow-corner delay into a clock gate or a tree buffer (2
  # to 3 fF). A branch gets the one cell, or the fewest, closest to its room. An HB cell's delay
  # comes from one slow stage: HB1xp67 to HB3xp67 take 0.26 to 0.30 fJ a cycle at typical and 0.33
  # to 0.66 fF of input, against 0.65 fJ and 0.57 fF for each BUFx2 in a chain (Liberty at 2 fF),
  # and their output slew stays under 50 ps at SS at that load. The HB cells are otherwise unused.
  set balance_cells {BUFx2_ASAP7_75t_SL 21.0 HB1xp67_ASAP7_75t_SL 28.0 HB2xp67_ASAP7_75t_SL 39.0 HB3xp67_ASAP7_75t_SL 50.0}
  # The builder's upper nets carry twice each layer's width and spacing, which the router cannot
  # draw (the rule's widths are not in the layers' width tables), so they route at default width.
  set trunk_scale *2
  # The macros' clock pins hang on a tree net ahead of their channel registers, through a small
  # buffer at that net's driver and the tap at the macros. The lead is aimed on the router's
  # estimate, which reads it about 2 ps above the extraction; the FF lead comes to about 0.71 of
  # the SS lead on such a tap.
  set sram_clock_lead 57.0         ;# at SS on the estimate, from the mean of all registers
  set sram_buffer_delay 15.0     ;# slow-corner delay of the tap, for the first pick of the net
  set sram_isolation_buffer BUFx4_ASAP7_75t_L
  set sram_tap_tolerance 6.0     ;# the specification's tap tolerance at SS
} elseif {$clock_distribution eq "trunk"} {
  # The widths are the second entries of the layers' width tables, since the kit's rules forbid an
  # even multiple of the minimum width, and the spacing is the wide-metal spacing, at least twice
  # each layer's minimum.
  set trunk_root_buffer BUFx24_ASAP7_75t_L   ;# root and half nodes
  set trunk_node_buffer BUFx16f_ASAP7_75t_L  ;# repeaters, centre and column nodes
  set trunk_tap_buffer BUFx12f_ASAP7_75t_L
  set trunk_width {M4:M5 0.12 M6:M7 0.16}
  set trunk_spacing {M4:M7 0.072}
  set trunk_layers M6-M7
  set trunk_net_pattern {^clock_(root|centre|half|node)(_.*)?_net$}  ;# the lines above the taps
  # The macros' clock pins hang on their region's tap, through one buffer.
  set sram_clock_lead 54.0         ;# at SS, about 32 ps at FF, from the macros' 50 ps hold
  set sram_tap_tolerance 6.0
} else {
  error "clock_distribution is $clock_distribution, not builder or trunk"
}

set hold_margin 10

# SCAN RESTITCH

# HOLD REPAIR
set scan_hold_buffer BUFx2_ASAP7_75t_R  ;# in front of a scan or scan-enable pin that misses hold
set scan_hold_rounds 4

# GLOBAL ROUTING
# Above the macros, which block M1 to M4, only M6 runs east to west, so the macro walls between
# the columns leave the horizontal traffic one layer. Upper layers have no pins to reach and get
# a small adjustment, M2 and M3 keep room for pin access. With 0.25 on M2 and 0.15 on M4 the spine
# at the member-table mouths stayed one track over, and detailed routing still came out clean.
set layer_adjustments {M2 0.20 M3 0.20 M4 0.10 M5 0.10 M6 0.05 M7 0.10}
set congestion_iterations 100

# DETAILED ROUTING
set route_iterations 64

# ECO
set eco_setup_margin 12.0        ;# the specification's +10 ps goal and the flow's 2.1 ps optimism of release 1.2
set port_setup_margin 5.0        ;# sign-off's later port reference, 3.3 ps on release 1.4's first build
set eco_rounds 3

# HOLD TRIM
set trim_hold_allowance 3.0     ;# ps over the hold margin at FF for the rerouted wire of a removed buffer

# VT RECOVERY
# SLVT cells with setup slack to spare are swapped for the LVT cell of the same outline. Every path
# through a swapped cell keeps the ECO's setup margin, and hold at FF keeps the repair's margin.
set recovery_from _ASAP7_75t_SL
set recovery_to _ASAP7_75t_L
set recovery_setup_margin $eco_setup_margin
set recovery_hold_margin $hold_margin
set recovery_keep_cells {clkbuf_* clkbal_* clkload* clock_* *_sram_clock*}
set recovery_keep_masters {ICG*}
set recovery_batch 500
set recovery_rounds 8          ;# revert rounds in a batch before all its violators go back
set recovery_passes 40         ;# a pass that keeps no swap ends them earlier

# FINISH
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# HANDOFF
set physical_only_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP*}  ;# left out of the netlist
