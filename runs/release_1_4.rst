Release 1.4: walk status and walk-end order
===========================================

Release 1.4 mends two faults of release 1.3's RTL at the ports. STATUS_READs
of STATE sent in the six cycles after an accepted MIGRATE showed the new walk
([31] and [29:23]) with the last walk's count in [11:0], because the count
was cleared by the cursor's start and not by the MIGRATE at HASH. A
MEMBER_WRITE refused BUSY by the walking path's range, and a MIGRATE refused
BUSY while a walk ran, carried the migrating bit of the header's path, so
the walk's WALK_DONE did not wait for them and their answers could arrive
after the event. Commit ed8384d clears the count on the accepted MIGRATE and
sets the bit on both kinds of refusal. The bench ``tests/walk_order`` shows
each fault at the ports; with the reverse patch applied to a copy all four
of its cases fail (``make walk-order-bad``):

.. code-block:: text

   walk_order: state_count counts after the MIGRATE in cycle 0 (i: walk inactive): 32 32 32 32 32 32 0 0 0 0 0 0 1 2 2 3 4 4 ...
   walk_order: write_busy WALK_DONE in cycle 24, 21 BUSY answers, the last to the write of cycle 21 in cycle 30
   walk_order: migrate_busy WALK_DONE of P in cycle 24, 21 MIGRATEs refused in a walk, 3 late, Q taken in cycles 25 57

With the fix the counts read 0 until the first advance, and WALK_DONE moves
to cycle 32, after the last BUSY answer. The sign-off command's lock,
design and bench checks passed on ed8384d with the same figures as release
1.3 (lookup rate 100%, walk 3,374 cycles, latency 9). ``make
mutant-proofs`` passed on it (52 min on 5 processes, beside a layout run).

The layout is a new run from synthesis with release 1.3's flow, not an ECO
of release 1.3's routed database. No ECO script or netlist patch was
written for this change. All runs below are at 7 threads.

First build
-----------

The flow of ed8384d (36 min, a build folder of its own) synthesized 46,925
cells (release 1.3: 47,345), of them the same 14,664 registers, and placed
74,926. The routed ECO's three rounds ended at +7.12, +10.56 and +9.24 ps on
the flow's extraction, under its 12 ps margin. ``signoff run --only
slack,power`` on it (30 min for slack) read less:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1824 s
   figures: power_mw=122.24 period_ns=0.889 setup_slack_ns=0.005861 hold_slack_ns=0.010447

Setup +5.86 ps misses the release's +10 ps goal. The worst paths at
sign-off were all input port paths: ``req_data[66]`` into the receiver at
+5.9 ps, ``req_data[57]`` at +8.4 ps and ``evt_ready`` into the event FIFO
at +8.9 ps and above. Two causes:

- ``req_data[66]`` passed three hold buffers (111 ps at SS) and had +36.8
  ps of hold at FF. Hold repair buffers the port paths before routing and
  before the tree's final latencies, and no later stage removes a buffer.
- Sign-off measures the port budgets from the register nearest the mean
  arrival over its own corners, here ``descriptors.entry[36].settings[10]``
  at 437.5 ps. The flow's reference arrived at 434.2 ps, so every input port
  path read 3.3 ps less at sign-off than in the flow. On release 1.3's
  third build the flow and sign-off read setup within 0.1 ps of each other
  (+11.4 and +11.3 ps).

Fixes
-----

- A hold trim stage after the ECO (``flow/6_0_hold_trim.tcl``, commit
  4edf822) walks back from every endpoint under the ECO's margin along the
  run of single-load hold buffers at the endpoint and removes a buffer
  while the endpoint keeps the hold margin and 3 ps more without it, then
  routes the merged net again. On the first build it removed one buffer of
  ``req_data[66]`` (25.8 ps at SS, 12.0 ps at FF), and the flow's setup rose
  from +9.24 to +11.77 ps with hold at FF unchanged at +10.45 ps. At sign-off
  ``req_data[57]`` (+8.4 ps, no buffer removable) and the ``evt_ready``
  paths would still have missed the goal, so the clean run that had started
  on this commit was stopped in its flow.
- ``flow/port_margin.tcl`` (commit 9494609) adds 5 ps to every port's max
  delay in the ECO, the hold trim and the Vt recovery. The ECO's rounds then
  ended at -3.65, +8.76 and +7.22 ps on the tightened ports, the hold trim
  removed three buffers (``receiver.port_request[64]``, ``[97]`` and
  ``[17]``) and reached +10.89 ps, and the Vt recovery kept it. With the
  plain constraints the flow reads +12.0 ps, on the write paths into the
  bank channels, and the ports have at least 15.9 ps.

============================== ============== ============== ==============
Figure (flow extraction)       First build    Hold trim      Port margin
============================== ============== ============== ==============
Setup at SS, ``func``          +9.24 ps       +11.77 ps      +12.0 ps
Worst path                     req_data[66]   req_data[57]   write data
Hold at FF                     +10.45 ps      +10.45 ps      +10.45 ps
Hold buffers removed           n/a            1              3
SLVT share after Vt recovery   10.27%         10.27%         10.15%
Placed cells                   74,926         74,925         74,922
Global-route overflow          69 edges       69 edges       69 edges
Sign-off setup                 +5.86 ps       not run        see below
============================== ============== ============== ==============

Release build
-------------

``make signoff THREADS=7 SIGNOFF_JOBS=8`` as one command on a clean clone of
commit 9494609 (build/ an empty link under ``/var/cache``, the lock beside
it) rebuilt the layout from synthesis in 38 min with every view checksum of
``runs/views_1_4.sha256``, and the sign-off command gave SIGNOFF PASS with
``--record`` in 1 h 43 min, the timing audits of the clocks, sdc,
constrained and exceptions checks taking most of it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2081 s
   PASS  clocks       10 of 10 items passed, 6148 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=46905 die_area_um2=64042 ... power_mw=122.24 period_ns=0.889 setup_slack_ns=0.01199 hold_slack_ns=0.010447
   SIGNOFF PASS mesolite_spr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at sign-off is now inside the block (read data into
the bank channels' write registers, +12.0 ps, as in the flow), and the
port paths have more. The own checks then passed but for the clock tree
check and ``make trunk-rule`` (180 rule nets, all 6,024 entries TAPER),
as on release 1.3: SLVT 10.1%, outline 1.49:1, floorplan, scan shift,
four-state on the RTL and the routed netlist, walk gap (12 and 13 cycles),
walk order, the view check against ``runs/views_1_4.sha256`` and both
mutant proofs (626 s and 1,915 s in the prover), and every bad case that
had run failed as it must. The chip-enable step without its lemmas (part
of ``make mutant-proofs-bad``) had not ended when this record was written,
so make's exit status is not recorded here.

=========================== ================== =================== ==================
Figure                      Release 1.3, third First build (slack) Release 1.4
=========================== ================== =================== ==================
Setup at SS, ``func``       +11.27 ps          +5.86 ps            +11.99 ps
Hold at FF                  +10.0 ps           +10.45 ps           +10.45 ps
Power at the workload       122.58 mW          122.24 mW           122.24 mW
Clock power                 8.77 mW            8.48 mW             8.48 mW
Leakage                     2.84 mW            2.84 mW             2.83 mW
Port register skew (SS)     15.1 ps            not run             25.2 ps
IR drop                     0.91%              not run             0.92%
Register span SS / FF       84.7 / 60.7 ps     not run             76.2 / 57.6 ps
Latest register SS / FF     496.2 / 318.3 ps   not run             477.8 / 310.3 ps
Macro lead SS / FF          52.0 / 36.9 ps     not run             47.7 / 35.6 ps
Hold buffers (flow report)  1,156              2,101               2,097
Synthesized / placed cells  47,345 / 75,033    46,905 / n/a        46,905 / 75,001
=========================== ================== =================== ==================

Sign-off's figures for release 1.4 are in ``runs/signoff.csv``. The clock
figures are the own clock check's on the final DEF and the flow's
extraction. Not run: a sign-off of the hold trim build alone, since its
port paths were read from the first build's report instead. The twice as
many hold buffers as on release 1.3's third build come from the new
synthesis and placement and were not traced further.
