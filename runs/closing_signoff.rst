Closing sign-off run
====================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit
894a591 with an empty build folder: synthesis, the layout flow with the new
clock structure and the two-round ECO, the hand-off views, the sign-off
command with ``--record`` on every check, both modes and SS, TT and FF, and
then the own checks. The whole run took 55 minutes on eight threads:
about 10 for the flow, 41 for the sign-off command and 4 for the own
checks. The clone has no lock folder beside it, so the lock check was not
applicable there; CI compares the lock on every landing.

Verdict
-------

::

  SIGNOFF FAIL mesolite_spr (not signed off): 26 passed; failed: slack, record;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

  PASS  size         PASS  structure    PASS  bench        PASS  placement
  PASS  design       PASS  crossings    PASS  coverage     PASS  equiv
  PASS  rtl          PASS  grid         PASS  lvs          PASS  gatesim
  PASS  macros       PASS  parasitics   PASS  electrical   FAIL  slack
  PASS  corners      PASS  power        PASS  mutants      PASS  drc
  PASS  ir           PASS  routing      PASS  exceptions   PASS  constrained
  PASS  clocks       PASS  sdc          PASS  goals        FAIL  record

  fail setup/func/SS: -0.017585 ns (at least 0),
    core.cursor_lane.stage_bucket[43]$_DFF_P_/QN to
    core.bank[1].channel.write_data[122]$_DFF_P_/D;
    99 of 32709 endpoints miss, by 0.404 ns in all
  fail pending/*: nothing fails under the pending row mesolite_spr:record:
    remove the row
  note: 15 figures were written to runs/signoff.csv, not compared

The record check failed only on its own pending row, which a whole run with
``--record`` made stale; the row is removed and ``runs/signoff.csv`` now holds
this run's 15 figures. Equivalence proved the copied clock gates as enables
(``equiv`` and ``rtl`` pass, in functional mode only).

Figures
-------

================================ ======================= ==================
Figure                           Value                   Limit
================================ ======================= ==================
Setup, func, SS / TT / FF        -17.6 / +86.7 / +132.7  0
                                 ps
Setup, shift, SS                 +7,500 ps               0
Hold, SS / TT / FF (both modes)  +27.5 / +16.7 / +11.0   0
                                 ps
Mean clock arrival SS / TT / FF  381.9 / 294.4 / 246.8   (figure)
                                 ps
Register clock skew              67.0 ps                 (figure)
Port register skew               42.4 ps                 5% of the period
Clock-pin slew, TT               37.6 ps                 60 ps
Power at the workload            125.1 mW, estimate      (figure)
Static IR drop, VDD / VSS        0.83% / 0.68%,          3%
                                 estimate
DRC, router violations           0, 0                    0
Cell area                        12,514 um2              (figure)
Die area                         64,064.7 um2            64,100 um2
================================ ======================= ==================

Own checks
----------

``make own-checks`` ran after the sign-off command on the same build:

========================= ==================================================
Check                     Result
========================= ==================================================
SLVT share                PASS, 27.6% (at most 35%)
Outline                   PASS, 309.312 x 207.120 um die, 1.49:1, 53.0%
                          starting utilization
Clock tree, SS            FAIL, span 72.2 ps (50), insertion max 443.2 ps
                          (450), macro lead 46.3 ps (40 to 60)
Clock tree, FF            FAIL, span 43.1 ps (30), insertion max 282.0 ps
                          (270), macro lead 28.6 ps (24 to 36)
Floorplan, final DEF      PASS, settings, outline, macros, keep-outs, pin
                          sides, scan chains, Vt share, routing layers
Scan shift                PASS, eight chains of 1,831 and 1,832 flops, 0
                          wrong bits
Four-state, RTL           PASS, no unknown control output after reset
Four-state, netlist       PASS, routed netlist
Hand-off views            PASS, largest arc gap 0.92 ps (2 ps allowed)
========================= ==================================================

What failed and why
-------------------

- Setup at SS in ``func``: 99 endpoints, all from the cursor lane and the
  queue in the spine to the channel registers of the far banks. Sign-off
  reads 10 ps worse than the flow's own extraction (-7.2 ps). The cause and
  the ECO's limit are in ``eco.rst``; the row stays in ``signoff/pending``.
- The own clock check misses its skew budget at SS and FF and its insertion
  budget at FF; see ``clock_structure.rst``.

Not run here: the row-pipeline and migration models (``make model``, outside
sign-off), and a lock comparison (done by CI).
