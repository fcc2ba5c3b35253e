Power grid over the spine
=========================

The layout of commit 894a591 comes to global route with 95 gcell edges over
the adjusted capacity. 58 of them lie in the spine between the macro rows,
and 54 of those are edges into a gcell column that holds a pair of M5 straps,
although such edges are a fifth of the spine's. Every M5 strap had a via stack
down to every rail of its net, and the stacks' M3 and M4 pads block about 20
of the 125 M4 tracks in each 6 um of a strap column. The spine's horizontal
traffic runs on M2, M4 and M6, so each strap column was a narrow cut.

Change
------

``2_5_power_grid`` now removes stacks between the macro rows after the grid
is built. The spine is found from the macros' bounding boxes (x 41.0 to
308.2 um, y 85.1 to 122.0 um). A rail there keeps its stack on every second
strap pair (``spine_via_step``), staggered between neighbouring rails and
between VDD and VSS, and every piece of rail keeps the stacks at its two
ends. The first try kept them only at the spine's first and last strap, and
``check_power_grid`` found ten short rail pieces in the macro channels cut
off. With the end rule both nets pass. Of the 3,094 stacks of each net in the
spine, 1,646 are kept. The straps, the layer adjustments and the rest of the
flow are unchanged. The drop is derived in the specification's floorplan
section (Power grid).

Global route
------------

Edges are counted from ``5_1_congestion.rpt`` and sorted by place. A spine
edge counts as a strap column if its gcell or the gcell east of it holds part
of a strap pair. Pocket walls are the edges within 1.2 um of the side walls of
the member-table pockets (x 147.9 and 201.4 um). Timing is the stage report's at
global route, in ``func``.

=================== ======= ======= ======= ======= ====== ======== ======= =======
Run                 Spine,  Spine,  Pocket  Other   Total  Setup SS Hold SS Hold FF
                    straps  other   walls                  (ps)     (ps)    (ps)
=================== ======= ======= ======= ======= ====== ======== ======= =======
Unchanged grid      54      4       31      6       95     -51.9    +25.9   +10.2
Step 2 (flow)       12      4       23      6       45     -35.1    +20.4   +10.3
Step 4              64      32      1       6       103    -119.5   +24.8   +10.3
=================== ======= ======= ======= ======= ====== ======== ======= =======

Each run is the whole flow from synthesis on four threads. The unchanged run
gave the same congestion report, byte for byte, as the eight-thread build of
the same commit. With step 2 every edge left is one track over, where five
edges of the unchanged run were two over. One spine line and one wall line::

  comment: capacity:23 usage:24 congestion:1
  bbox = (130.5300, 106.5900) - (131.1000, 107.1600) on Layer -
  comment: capacity:8 usage:9 congestion:1
  bbox = (147.6300, 18.8100) - (148.2000, 19.3800) on Layer -

Step 4 frees more tracks, but the global placement's routing estimate then
saw far less congestion in the spine (top 1% of gcells at 1.8 times the
target, against 13.2 with the unchanged grid), swelled fewer cells and packed
the spine tighter. Wire length at global route fell by 6%, the spine filled
up again and setup lost 68 ps. To see the grid alone, we also removed the
stacks from the unchanged run's ``4_3_shift_hold`` database by the same rule
and ran ``5_1_global_route`` on it. That is not a flow run.

=============================== ====== ====== ======== ======
Same placement as unchanged     Spine  Total  Setup SS Hold FF
                                              (ps)     (ps)
=============================== ====== ====== ======== ======
Unchanged grid                  58     95     -51.9    +10.2
Step 2                          26     64     -57.5    +10.3
Step 4                          21     52     -72.5    +10.3
=============================== ====== ====== ======== ======

Routed layout and IR drop
-------------------------

With step 2, ``make final THREADS=4`` ran on to the GDS. A second build of
the same files from an empty folder gave the same final DEF and netlist,
byte for byte. Detailed routing ended with no violation and ``check_drc``
found none. Setup at SS was
-27.4 ps after detailed routing and -6.2 ps after the routed ECO (flow
extraction), where the eight-thread build of the unchanged commit ended its
ECO at -7.2 ps. Hold at FF is +10.6 ps, and the layout has 76,969 cells.

``signoff run signoff/mesolite_spr.toml --only power,ir -j 2`` ran on the
routed layout of each grid, with supplies fed over the 29 M7 pin shapes of
each net.

======================= ============= ============== ================
Figure                  Unchanged     Step 2         Limit
======================= ============= ============== ================
Power at the workload   125.06 mW     124.93 mW      (figure)
IR drop, VDD            0.83% (5.83   0.95% (6.62    3%
                        mV)           mV)
IR drop, VSS            0.68% (4.75   0.93% (6.51    3%
                        mV)           mV)
Worst drop in the       VDD 2.99 mV,  VDD 6.62 mV,   (figure)
spine                   VSS 3.87 mV   VSS 6.24 mV
======================= ============= ============== ================

The unchanged figures are from the eight-thread build of commit 894a591 and
agree with the closing sign-off run. The derivation expected about 6.7 mV in
the spine with step 2, and the worst VDD point is now a clock leaf buffer in
the spine at (120.0, 120.7) um. The worst VSS point, 6.51 mV at a clock
buffer at (38.4, 49.1) um, lies in the front-end strip, where the grid is
unchanged. Both rails keep more than two thirds of the budget. The spine
draws 6.66 mW of logic power (0.68 uW/um2), as before.

What was not run or checked
---------------------------

- Only the power and IR checks of the sign-off command ran on the new
  layout. The grid, routing, DRC, LVS and timing checks and the own checks
  were not run. The open item ``global_route_overflow`` stays in
  ``signoff/pending``, now with 45 edges.
- Of the CI steps, ``make flow-checks``, ``make check-floorplan`` and the
  early sign-off run passed on the new placement. Equivalence and the
  function checks were not run, since the RTL and synthesis are unchanged.
- The 23 edges at the pocket walls were not worked on. Wires there leave
  the pockets sideways over the macros, where M6 is the only horizontal
  layer, and the grid has no stacks over the macros.
- Current density in the kept stacks, which now carry twice the current, was
  not judged. The sign-off command writes it per segment but sets no limit.
- Runs repeat exactly only at a fixed thread count. The unchanged run on four
  threads matched the eight-thread build at global route, but later stages
  were compared against the eight-thread build only.
