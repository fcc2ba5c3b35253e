Release 1.1 sign-off
====================

A clean clone of commit 7f141c4, with an empty build folder under
``/var/cache`` and the locked limits beside it, ran ``make signoff
THREADS=8 SIGNOFF_JOBS=8`` in 80 minutes. The layout is run E of
``spine_placement.rst``: the release 1.0 placement flow with the spine grid
of ``power_grid.rst``, OpenROAD's extraction (``timing_correlation.rst``),
hold repair after the restitch and the tap rule.

Sign-off
--------

The verdict line and the checks that carry notes::

  SIGNOFF PASS mesolite_spr: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
  PASS  slack        36 of 36 items passed, 1092 s
  PASS  clocks       10 of 10 items passed, 3378 s
  PASS  rtl          7 of 7 items passed, 460 s
        note: compared only with scan_en = 0
        note: not a full proof: 27 of 46557 compare points rest on 20000
          random cycles (hash_stage.hash_op[119], hash_stage.hash_op[120],
          hash_stage.hash_op[121] and 24 more)
  PASS  equiv        6 of 6 items passed, 291 s
        note: compared only with scan_en = 0
  PASS  ir           2 of 2 items passed, 1397 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared

The timing checks took most of the run: their exception audits in ``func``
and ``shift`` at SS ran 40 minutes each on one thread.

=============================== ================== ==================
Figure                          Release 1.0        Release 1.1
=============================== ================== ==================
Setup at SS, ``func``           -17.6 ps (99 ends) +2.2 ps
Setup at SS, ``shift``          +7.50 ns           +6.92 ns
Hold at FF                      +11.0 ps           +11.4 ps
Clock latency SS / TT / FF      381.9 / 294.4 /    385.8 / 295.7 /
                                246.8 ps           246.6 ps
Port register skew              42.4 ps            43.3 ps
Clock-pin slew at TT            37.6 ps            37.3 ps
Power at the workload           125.1 mW           124.9 mW
IR drop VDD / VSS               0.83% / 0.68%      0.81% / 0.90%
Cell area                       12,513.9 um2       12,467.5 um2
Wire length                     1.551 m            1.527 m
=============================== ================== ==================

Flow figures of the same layout (``6_1_finish`` stage report): setup at SS
+4.3 ps, hold at FF +11.4 ps, 77,463 cells, 3,903 hold buffers of which 143
on scan pins, 36 overflow edges at global route (10 in the spine, 26 at the
pocket walls), no router DRC marker. The flow reads setup 2.1 ps better than
sign-off on this layout, against 10 ps before the extraction change.

Own checks
----------

In that run every own check passed except the clock tree check and the
floorplan check. The floorplan check's scan-enable walk stopped after 32
repeaters, and five address flops of bank 4 lie 33 repeaters from the
``scan_en`` port. Commit e69ea7a lets the walk run to the port or to a loop,
and ``make own-checks`` on the same build folder then passed it. The clock
tree check fails as listed in ``signoff/pending``::

  clock_tree: FAIL, register skew 83.2 ps is over 50 ps
  clock_tree: FAIL, register insertion 458.1 ps is over 450 ps
  clock_tree: FAIL, macro clock offset 34.5 ps is outside 40 to 60 ps
  clock_tree: FAIL, register skew 48.1 ps is over 30 ps
  clock_tree: FAIL, register insertion 287.3 ps is over 270 ps
  clock_tree: FAIL, macro clock offset 20.5 ps is outside 24 to 36 ps

What went unchecked
-------------------

- The scan-enable depth of 33 repeaters was not traced to the repair step
  that built it.
- The flow's 2.1 ps optimism on setup was not traced.
