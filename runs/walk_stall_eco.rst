Release 1.2 walk-stall ECO
==========================

The walk-stall change of release 1.2 was built as a functional ECO on the
routed release 1.1 database (``6_1_finish.odb`` as ``make`` rebuilds it),
by the netlist patch of ``walk_stall_netlist_patch.rst`` and the stages
7_2 to 7_5. This record covers the layout, the timing of the release's own
endpoints and the sign-off of the ECO.

Start
-----

Stage 7_0 writes the start's cells, each net's pins, the start's extraction
and release 1.1's twenty worst setup endpoints in ``func`` at SS. The later
stages compare with these files and stop when a start cell moved, turned or
changed master.

First layout
------------

The first full run put twelve counter flops on the clock leaf of one
cursor-lane register and the remaining two on the leaf of another. After
routing the flow read -4.2 ps of setup. The worst path started at
``core.cursor_lane.stage_bucket[43]``, whose launch clock arrived 13.4 ps
later than in the start (416.2 against 402.8 ps) with its clock-pin slew at
53.3 ps against 33.7. Nothing else on the path changed. A second run with
one new flop per leaf read -6.0 ps: the leaf of
``core.cursor_lane.stage_bucket[35]`` had one new flop, but its wire grew
from 3.4 to 10 um and its latency by 9.7 ps. The patch now gives a leaf a
new flop only if its registers keep 25 ps of setup after them and 20 ps of
hold into them, timed with the start's extraction.

The same run put 13 of the 14 new flops into one scan chain, which the
floorplan check's equal-length rule failed (1,844 against 1,831 flops).
The patch now fills the chains that are short of the balanced length first,
so all eight end at 1,833 flops.

Final layout
------------

============================================= ============ ============
Figure (flow reports, extraction as sign-off) Release 1.1  Release 1.2
============================================= ============ ============
Cells added, removed, resized                 \-           364, 149, 0
of which netlist patch, repair and hold       \-           274, 90
Start cells moved                             \-           0
Nets rerouted (flow), of them start nets      \-           668, 401
Start nets rerouted beside the patch          \-           92
Routing DRC markers, antenna violations       0, 0         0, 0
Setup at SS, ``func``                         +4.3 ps      +1.5 ps
Hold at FF, ``func``                          +11.4 ps     +11.4 ps
Patch paths, setup at SS and hold at FF       \-           +12.5, +18.6 ps
============================================= ============ ============

Stage 7_2 legalized the 274 new cells with every start cell locked, after
removing all fill (the frozen check's placement item counts no fill cell).
Stage 7_3 found the patch's own paths at -299.6 ps of setup and -12.8 ps of
hold before repair, with the new cells still near their cones' centroids,
and left them at +12.5 ps of setup and +18.6 ps of hold at FF with 90 new
buffers.
Stage 7_4 destroyed the wires of 286 nets and rerouted 668 changed nets with
no marker, and the router moved the wires of 92 start nets beside them.

Release 1.1's twenty worst endpoints, setup at SS in ``func`` from the
flow's extraction of each layout (ps):

========================================================== ======= ======= ======
Endpoint                                                   1.1     1.2     Change
========================================================== ======= ======= ======
``receiver.port_request[104]``                             4.3     4.9     +0.6
``core.bank[0].channel.write_data[86]``                    5.4     2.6     -2.9
``core.bank[3].channel.write_data[128]``                   5.9     2.5     -3.4
``core.lookup_newest.copy_row[147]``                       6.0     5.2     -0.8
``core.bank[6].channel.write_data[113]``                   6.4     5.5     -1.0
``core.queue.entry[18].gate.icg_clone30/ENA``              6.9     1.5     -5.4
``core.bank[7].channel.write_data[238]``                   7.3     4.1     -3.2
``core.queue.entry[18].gate.icg_clone29/ENA``              7.5     2.1     -5.4
``receiver.port_request[34]``                              7.5     20.6    +13.1
``core.bank[5].channel.write_data[82]``                    7.6     5.3     -2.3
``core.queue.entry[18].gate.icg_clone22/ENA``              7.7     2.3     -5.4
``receiver.port_request[100]``                             7.7     25.0    +17.2
``core.bank[2].channel.write_data[225]``                   8.0     5.2     -2.8
``core.bank[5].channel.write_data[51]``                    8.9     5.8     -3.2
``core.bank[6].channel.write_data[90]``                    9.3     5.9     -3.4
``receiver.port_request[10]``                              9.4     10.0    +0.6
``core.cursor_newest.copy_row[255]``                       10.2    6.9     -3.3
``receiver.port_request[89]``                              10.2    24.7    +14.4
``receiver.port_request[12]``                              10.5    11.1    +0.6
``core.bank[1].channel.write_data[140]``                   11.0    8.0     -3.1
========================================================== ======= ======= ======

No cell or wire of these paths changed. The losses of 1 to 5 ps come from
the clock: on the path to ``icg_clone30/ENA`` the launch clock arrives
4.0 ps later, because the wires of the tree's upper nets in the west
(``clkbuf_2_0_0`` to ``clkbuf_5_0__f``) gained 1 to 2 fF each from new
wires that the router laid beside them. The port endpoints gained because a
new flop on a receiver leaf delays its capture clock, and the port
reference register moved (the constraints take the register nearest the
mean arrival). The router gives no way to hold the clock nets' neighbours
short of routing the patch in a separate session and splicing it in, which
was not tried.

Sign-off
--------

The ECO's sign-off configuration (``signoff/mesolite_spr_walk_stall.toml``)
ran on this layout with ``--record`` and gave **SIGNOFF PASS**, 29 checks
passed, with antenna, rebuilt, levels, faults and record not applicable::

    PASS  frozen       7 of 7 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  rtl          7 of 7 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 917 s
    PASS  slack        36 of 36 items passed, 977 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... setup_slack_ns=0.001784 hold_slack_ns=0.0114 timed_endpoints=81271
    SIGNOFF PASS mesolite_spr_walk_stall: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ============== ==============
Sign-off figure                  Release 1.1    Release 1.2
================================ ============== ==============
Setup at SS, ``func``            +2.198 ps      +1.784 ps
Setup at SS, ``shift``           +6.919 ns      +6.920 ns
Hold at FF                       +11.4 ps       +11.4 ps
Clock-pin slew at TT             37.3 ps        47.1 ps
Port register skew               43.3 ps        43.0 ps
Mean clock arrival at SS         385.8 ps       386.9 ps
Power at the workload            124.9 mW       125.0 mW
Static IR drop, VDD and VSS      0.81%, 0.90%   0.815%, 0.90%
Cell area                        12,468 um2     12,493 um2
Cells added, removed, resized    \-             364, 149, 0
Cells moved, nets rerouted       \-             0, 903
================================ ============== ==============

The frozen check kept ports, pins, pin order, outline, placement and clock
tree, with 149 removed cells and 14 new flops under ``except``. The worst
clock-pin slew is now on ``walk_state.stall_count[8]``, whose leaf wire runs
to the front end. The equivalence check of the patched netlist before
placement passed in 55 s, and fails on the patch without one clock-gate
enable (``walk_stall_netlist_patch.rst``).

The own checks on the ECO's layout (``make own-checks-eco``) pass except the
clock tree check, which misses the same budgets as on release 1.1: span
83.3 ps at SS and 48.1 ps at FF, latest arrival 458.9 and 287.8 ps, macro
lead 34.9 and 20.7 ps. The scan shift passes on all eight chains of 1,833
flops, the floorplan check on the final DEF, the four-state runs on the
patched RTL and the routed netlist, SLVT share 26.5%, the view check against
``runs/views_1_2.sha256``, and the walk-gap check (12 and 13 cycles, and its
bad case on ``hot_bank``).

Not done or open
----------------

- The flow's own equivalence job gives no answer on a netlist behind the
  clock tree, so the patch's check before placement is the sign-off
  command's.
- Release 1.1's worst endpoints lost up to 5.4 ps in the flow's view and
  sign-off setup fell from +2.2 to +1.8 ps. Routing the patch apart from the
  clock nets' neighbours was not tried.
- Mutants of the ECO's configuration left two control survivors in release
  1.1 logic, ``core.sram_op`` valid stuck at 1 in the newest-copy select and
  member-table 0's chip enable stuck at 1. Both are believed invisible at
  the ports but neither is proved, and no new test was written for them.
- The sign-off runs of both configurations were started by hand on one
  build folder, in the order of ``make signoff``. ``make signoff`` itself
  was not run on a clean clone. ``make eco THREADS=8`` on a clean clone of
  commit b948a9f repeated all twelve view checksums of this layout, and the
  ECO's sign-off and own checks on that build (commit 6f2085c) gave the same
  SIGNOFF PASS, figures and results.


