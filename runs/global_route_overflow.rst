Global-route overflow
=====================

The layout of the clock-slew record leaves 74 gcell edges one track over the
adjusted capacity at global route, and the flow's rule is that detailed
routing starts only from no overflow. We took the edges apart by place, layer
and net, and tried three placement changes from ``3_1_global_place`` through
``5_1_global_route`` on four threads. None of them meets both the overflow
rule and the setup slack of the layout, so the flow is unchanged.

Where the edges are
-------------------

Every edge is horizontal and one track over (two on a single edge). They fall
into two groups:

- 28 edges on M6 at the side walls of the two pockets that the half-height
  member tables leave in their column (x 147.6 and 200.6 um, y 8 to 42 and
  162 to 194 um). Beside a pocket lie the bank macros, so a wire that leaves
  a pocket sideways has M6 alone.
- 42 edges in the spine between x 93 and 201 um, with M2, M4 and M6 all full.
  41 of them lie in a gcell column that holds a pair of M5 straps, although
  such columns are 27% of the spine.

Two report lines, one of each kind::

  comment: capacity:8 usage:9 congestion:1
  bbox = (147.6300, 8.5500) - (148.2000, 9.1200) on Layer -
  comment: capacity:26 usage:28 congestion:2
  bbox = (130.5300, 116.2800) - (131.1000, 116.8500) on Layer -

Nets through the edges
----------------------

We traced each of the 1,233 nets on the 74 edges back and forward through
logic to the registers at its ends.

=========================== ============ ============ ============
Nets by their registers     Spine        Pocket walls Other
=========================== ============ ============ ============
Bank read data              426 (43%)    8            10
Spine logic (MATCH, merge,  301 (30%)    9            9
queue, UPDATE)
Bank write buses            140 (14%)    169 (82%)    12
Clock                       58 (6%)      1            0
Member-table data           48 (5%)      2            2
Scan enable and scan links  18           7            2
Macro inputs                0            10           1
Total                       991          206          36
=========================== ============ ============ ============

Clock nets are 59 of the 1,233 (4.8%), on 25 of the 74 edges. Only two of
them are trunk nets with the double-width rule, so the trunk rule is not a
cause. Member-table data is 4% of the nets.

Every net on a pocket wall has a pin inside a pocket, and three quarters of
them are driven from there, mostly by repeaters of the write buses. The pockets
hold 12,300 cells (1,820 um2): 1,694 registers of the write-back queue, the
foot of each write-bus tree, and hold buffers. The walls carry 357 to 384
write-bus wires in the 42 um of a pocket, where one bus of 256 bits would
need 256, and M6 there is at 85 to 95% of its capacity.

Why the queue is spread
-----------------------

The routability part of global placement swells cells in the crowded spine up
to its limit of three. After ``3_1`` the spine between x 90 and 220 um holds
23% of its area in cells, and only 118 um2 of the queue's 1,979 um2 of
registers. The rest of the queue went to the front-end strip (776 um2), the
east end of the spine (432 um2) and the pockets (650 um2 each). The worst path
at global route shows the result: it starts at a queue register at x 2.7 um,
runs to the bus multiplexer at x 268 um, down into the south pocket and west
along M6 to bank 0 at x 74 um.

Nets fed by queue registers make 25 to 34% of the wires across each spine cut
and 40 to 63% of those on M6 over the macro rows. Across x 147.6 um that is
1,368 wires, where the two write buses need 512. Through the spine as a whole
the demand is 1,350 to 1,500 wires a cut between x 87 and 213 um, against
about 1,690 tracks. Where the M5 straps drop their vias to the M2 rails, the
pads block 20 of 125 M4 tracks in each 6 um of height, which takes 6% off the
spine's horizontal capacity in those columns. That is where the spine edges
are.

What we tried
-------------

- Soft blockages over the two pockets, placed and routed without repair: the
  queue moved into the front-end strip (1,110 um2) and the overflow rose from
  82 to 111 edges, 55 of them in the strip. Not run through the flow.
- Run 1, no swelling (``-routability_max_inflation_ratio 1``): wire length
  fell by a third and the pockets emptied. The spine was then 70 to 85%
  full, the repair, tree and hold buffers had no room, and global route ended
  at 242 edges with setup at -207 ps.
- Run 2, swelling of at most 1.5, about the 44 to 54% of cell area that
  repair, the tree and hold repair add after ``3_1``: the pocket walls came
  clear and 40 edges were left, all in the spine. Setup was -51 ps at global
  route and -25 ps after detailed routing, where the layout has +9.7 ps. The
  queue was still spread along the whole spine, so the spine's cut demand
  hardly changed. Only the routes in the denser spine were longer.
- Run 3, MATCH registers held in the north pocket during global placement
  (MATCH reads the member tables, and its other connections run up and down
  the table column): 51 edges, but the queue went further into the
  front-end strip, and setup was -123 ps at placement and -125 ps at global
  route.

================== ========== ========= ========= ========== =========== ========
Run                Overflow   Setup SS  Hold FF   Hold SS    Setup SS    Hold
                   (edges)    (ps)      (ps)      (ps)       routed (ps) buffers
================== ========== ========= ========= ========== =========== ========
Layout             74         -30.0     +10.3     +26.9      +9.7        10,616
Run 1 (no swell)   242        -206.8    +7.0      +26.8      not run     11,259
Run 2 (swell 1.5)  40         -51.0     +10.3     +20.8      -25.0       12,711
Run 3 (MATCH held) 51         -124.7    +4.4      +11.2      not run     14,082
================== ========== ========= ========= ========== =========== ========

Figures are at global route from the stage report unless marked routed.
Detailed routing of run 2 left no router DRC markers.

What was not changed or checked
-------------------------------

- The layer adjustments were left as they are. The overflow is measured
  against them, and lowering the M6 reserve would clear most of the pocket
  walls without moving a wire.
- The macro pins are fixed in their LEF (all on M4, on the channel edge), and
  the orientations already turn the read data towards the spine, so pin order
  and pin layers leave nothing to change.
- The power grid was not changed. Fewer M2-to-M5 vias in the spine would
  raise the capacity where the spine edges are, but the grid follows the
  specification, and IR drop would have to be checked again at sign-off.
- The router stops about 20 rounds after no edge exceeds its raw tracks,
  whatever the round limit (26 rounds with a limit of 100 or 300). The
  overflow was still falling by one or two edges a round when it stopped.
- The clock tree was not changed. Its nets are about 5% of the overflow.
- A region that holds the queue together cannot be built from register names
  alone. A fence keeps every other cell out during global placement, and the
  queue's multiplexers, which have no module names after synthesis, would be
  pushed outside it.

These runs were made on the layout before the clock rework. The layout of
commit 894a591, with the gate copies and delay buffers of
``clock_structure.rst``, comes to global route with 95 edges over, in the
same places. The item stays open in ``signoff/pending``.
