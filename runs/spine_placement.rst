Spine placement and stage order
===============================

The closing sign-off (``closing_signoff.rst``) missed setup at SS by
17.6 ps on paths from the cursor lane and the write-back queue to the far
banks' write-data registers, and global routing left 95 edges over. The
queue's registers lay spread over the whole die: at global route of the
release layout they spanned x 2.1 to 296.9 um and y 4.9 to 201.2 um, and the
worst path at global route ran 1,382 um from a queue register to bank 7. We
tried to hold the spine-centre logic together in the spine, and moved hold
repair behind the scan restitch. All runs are on eight threads from the
same netlist, judged at placement or global route.

Spine-centre region
-------------------

We seeded a cluster from the registers of the queue, both lanes' merge and
copy select, MATCH, UPDATE and the cursor lane (6,875 registers), grew it by
density as the bank clusters are grown, and gave it a placement region in
the middle of the spine, centred on the member tables' channel and sized
from its cell area at the placement density of 0.76 plus the growth from the
scan netlist to the routed ECO. That growth is 37% (9,131 um2 of cells
after the scan swap, 12,514 um2 after the ECO, release layout).

================================== ========= ========= =================
Cluster                            Cells     Area      Region needed
================================== ========= ========= =================
Grown by density                   23,377    4,660 um2 8,155 um2 (221 um)
Also cells with mostly members     28,501    5,385 um2 9,707 um2 (263 um)
around them
================================== ========= ========= =================

The spine between the macro rows is 36.9 um high and 268 um long, 9,890
um2. The spine-centre logic is about 59% of the synthesized logic, where
the plan had put 9,000 um2 of logic in the whole block, so at the placement
density it fills 82 to 98% of the spine. The placer keeps every cell that is
not a member out of a region's box, so the rest of the spine's logic (the
ADDR stage's compares, the write-bus arbitration, repair buffers) went to
the front-end strip and the pockets:

- Run A, density cluster in a box from x 64 to 285 um: 6,262 nets crossed
  x = 78 um at placement (2,320 in the release layout), 2,461 of them from
  cells outside the region into it. Placed wire length rose from 1.31 m to
  1.74 m, and global routing after the tree stopped on congestion (6,360
  nets across the west columns against 4,192 tracks).
- Run B, both clusters' rules in a box of the whole spine: setup at SS after
  placement repair was -743.6 ps (release layout -17.9 ps). The worst path
  runs from a queue register to the front-end strip, into the north
  pocket, back to the spine and on to bank 1, because its gates outside the
  cluster had no room in the spine.
- Run B with the netlist left alone in global placement (cells that
  timing-driven placement rebuilds join no region): wire length fell to
  0.88 m, setup after repair was still -576.0 ps, on the same kind of path.

Front-end region and pocket cap
-------------------------------

Run C left the spine open and gave the front end (port and result
registers, receiver, hash, descriptors, event and reset logic; 6,924 cells,
1,593 um2) the west strip as its region, with a density cap of 30% on the
two pockets beyond the member tables during global placement. Setup after
placement repair was -32.6 ps, but after the tree it was -248.7 ps (release
layout -83.0 ps) and -295.8 ps at the first global route. The ADDR stage and
the queue's arbitration, pushed out of the strip, stood at the spine's west
end and in the middle at once, and the worst path ran from an ADDR register
at x 45 um to x 292 um and back to bank 0. The run was stopped at global
route.

Hold repair after the restitch
------------------------------

The tree stage repaired hold in ``func`` before ``4_2_scan_restitch``
replaced the scan links, and the shift hold stage then repaired with
``scan_en`` free, where timing repair buffered a scan link at its driver and
slowed the functional loads on the same net. Now the tree stage repairs
setup only, and a new stage ``4_3_hold_repair`` follows the restitch: hold
repair in ``func``, then a delay buffer in front of each scan input that
misses hold with ``scan_en`` free, and the scan-enable slew repair.

=================================== ============ ============ ============
Figure (flow, SS unless noted)      Release      Run D        Run E
=================================== ============ ============ ============
Setup after the tree stage          -83.0 ps     -61.2 ps     -57.5 ps
Setup at first global route         -261.8 ps    -145.7 ps    -95.4 ps
Setup at global route               -52.9 ps     -16.2 ps     -25.1 ps
Hold at global route (FF)           +10.2 ps     +10.5 ps     +10.1 ps
Overflow edges: spine               58           41           10
Overflow edges: pocket walls        31           22           26
Overflow edges: other               6            1            0
Scan-pin hold buffers               118          5            12
=================================== ============ ============ ============

Run D is the release flow with only the stage order changed, and placement
repair legalizing with the region capture. Its placement is close to the
release layout's, so the queue is as spread as before. Run E is the flow of
release 1.1: run D's order with the spine grid of ``power_grid.rst``, the
extraction of ``timing_correlation.rst`` and the tap rule below. Routed, run
E read +3.7 ps of setup before the ECO and +4.3 ps after it, and sign-off's
slack check (``--only slack``) on its layout passed every item.

Macro taps and the late end of the tree
---------------------------------------

On run D's tree the latest registers sat under two kinds of nets: a small
delay buffer of the balance (BUFx2) that also fed the taps of banks 4 and 6,
and a BUFx8 net that fed the taps of banks 0 and 2. A tap buffer stands at
its macros, whose clock pins in the south row lie near the die edge, so each
tap hangs up to 120 um of wire on the net it taps. Three changes were tried
on the tree stage, each run through the ECO and read with the own clock
check on the ECO's extraction (the router's, before the correlation fix).

======================================= =========== =========== ============== =========== ================
Run (tree stage)                        Span SS     Span FF     Insertion max  Macro lead  Setup after ECO
                                                                SS / FF        SS / FF     (flow)
======================================= =========== =========== ============== =========== ================
Release layout                          72.2 ps     43.1 ps     443.2 / 282.0  46.3 / 28.6 -7.2 ps
E1: tap buffer at the tapped net's pin  61.7 ps     42.0 ps     437.3 / 287.7  37.9 / 5.7  +5.5 ps
E2: E1 and stronger drivers for late    55.5 ps     40.5 ps     430.5 / 278.4  35.8 / 4.1  +5.8 ps
branches
E3: tap at the macros, no tap on a      66.7 ps     56.3 ps     452.1 / 293.4  54.1 / 32.6 +5.4 ps
balance net, stronger drivers, one
more balance round below the taps
Run E: no tap on a balance net only     83.2 ps     48.1 ps     458.1 / 287.3  34.5 / 20.5 +4.3 ps
======================================= =========== =========== ============== =========== ================

With the tap buffer at the tapped net, the 120 um wire is on the buffer's
output. Wire delay does not shrink at FF as cell delay does, so the macros
lost their lead at FF (5.7 ps against 24 to 36 ps), and the macro inputs
would need hold buffers again. Stronger drivers for late branches swung
between rounds (12, 70, 1 and 95 upsized) and left FF worse in E3. The flow
keeps only the rule that a tap never hangs on a balance buffer's net. Run E,
with the spine grid and its own placement, came out with a wider span than
the release and taps that missed their lead, which shows that the tree
builder's result moves with each placement by more than these changes
move it (its register target was 430 ps in run E, 425 ps in runs D to E3 and
477 ps with the provable CRC of ``equivalence.rst``). Run E's figures are
read on OpenROAD's extraction, the others on the router's. The span,
insertion and lead budgets stay open in ``signoff/pending``.
