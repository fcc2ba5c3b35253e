Release notes
=============

Release 1.4 is built from the main line at commit 9494609, and its
sign-off is SIGNOFF PASS with both release goals met (below). Release 1.3, in its third build, is built
from commit 8e3a758, where its sign-off was SIGNOFF PASS with both release
goals met. Releases 1.1 and
1.2 are built from commit 971f8df, where ``make signoff``
rebuilds release 1.1 from synthesis and release 1.2 as an ECO on its routed
database, and signs off both. They were signed off with only the limits file
locked. The main line has since locked the testbench at release 1.2's bench,
so re-running their sign-off needs the lock of their day, the limits file
alone. On a clean clone of 971f8df with an empty build folder and that lock
beside it, ``make signoff THREADS=8 SIGNOFF_JOBS=8`` as one command (2 h 17
min) gave SIGNOFF PASS for both configurations, release 1.1 with 28 checks
passed (setup +2.198 ps, hold +11.4 ps, power 124.89 mW) and release 1.2
with 29 (setup +1.784 ps, hold +11.4 ps, power 125.0 mW, 364 cells added).
The view check passed on both layouts, so every published checksum below
repeats, the SPEFs included. The own scan-shift, four-state, SLVT, outline,
floorplan and walk-gap checks passed, and the clock tree check failed on
both with the figures given below.

Release 1.4
-----------

Release 1.4 of Mesolite-SPR mends two faults of release 1.3 at the ports,
in the migration walk's status and in the order of its walk-complete event.
The layout is a new run from synthesis with release 1.3's flow and two
additions to its routed stages.

- STATE[11:0] clears when the hash stage accepts a MIGRATE, in the cycle in
  which STATE[31] and [29:23] switch to the new walk. Release 1.3 cleared
  it about six cycles later, so status reads in between showed the last
  walk's count.
- A MEMBER_WRITE refused BUSY by the walking path's range, and a MIGRATE
  refused BUSY while the walk is active, carry the migrating bit, so the
  walk's WALK_DONE follows their answers. In release 1.3 such answers could
  arrive after the event. A MIGRATE refused only because the event waits
  is not held back by the event.
- Every other result, answer, event and credit, and its timing, is as in
  release 1.3. The interface document also states, without a change to the
  RTL, what the ports show at reset entry, which held cycles BUBBLES
  counts, MIGRATE's ERROR precedence, STATE outside a walk, a set overflow
  at a full FIFO in a pop cycle, and the traffic that lets a stalled walk
  move.

Build
~~~~~

``make signoff THREADS=7 SIGNOFF_JOBS=8`` on a clean clone of commit
9494609, with an empty build folder and the lock beside it, rebuilds the
release from synthesis, signs it off with ``--record`` and runs the own
checks. The views repeat their checksums only at 7 threads. No ECO script
or netlist patch was written for this release.

Sign-off
~~~~~~~~

``make signoff THREADS=7 SIGNOFF_JOBS=8`` as one command on a clean clone of
9494609 (build/ an empty link under ``/var/cache``, the lock beside it)
gave **SIGNOFF PASS**: 28 checks passed, and the goals check passed on
both release goals, setup +11.99 ps against +10 ps and power 122.24 mW
against 123.5 mW. Frozen, antenna, rebuilt, levels, faults and record were
not applicable; record wrote 15 figures to ``runs/signoff.csv``. Hold is
+10.45 ps at FF, shift setup +7.34 ns, clock-pin slew 39.5 ps at TT, port
register skew 25.2 ps at SS in ``func`` (17.3 ps at FF), IR drop 0.92% (6.4 mV), clock
power 8.48 mW and leakage 2.83 mW. The layout repeated every view checksum
of the build in ``runs/release_1_4.rst``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2081 s
   PASS  clocks       10 of 10 items passed, 6148 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mesolite_spr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
~~~~~~~~~~

============== ===============================================================================================================
Check          Result on release 1.4
============== ===============================================================================================================
SLVT share     PASS, 10.1%
Outline        PASS, 309.204 x 207.120 um, 1.49:1
Clock tree     FAIL, span 76.2 ps at SS and 57.6 ps at FF, insertion max 477.8 and 310.3 ps, macro lead 47.7 and 35.6 ps; open
Trunk rule     FAIL, 180 of 180 rule nets TAPER (known weaknesses); the bad case fails and the good one passes as they must
Floorplan      PASS on the final DEF, eight chains of 1,833 flops
Scan shift     PASS, eight chains
Four-state     PASS on the RTL and the routed netlist
Walk gap       PASS, 12 cycles in ``workload`` and 13 in ``heavy_write``; fails on ``hot_bank`` as it must
Walk order     PASS, four cases; all four fail on the RTL before the fix, as they must
Hand-off views PASS against ``runs/views_1_4.sha256``
Mutant proofs  PASS for both survivors (626 s and 1,915 s in the prover); the bad mutant fails as it must; the step without lemmas had not ended when these notes were written
============== ===============================================================================================================

The own checks that had ended passed but for the clock tree check and
``make trunk-rule``.

Changes since 1.3
~~~~~~~~~~~~~~~~~

- RTL: the two mends above (commit ed8384d), in the cursor, the core, the
  hash stage and the top level.
- Bench: ``tests/walk_order`` with four port-level cases of the two
  faults, run by ``make ci`` and among the own checks, and
  ``walk-order-bad``, which fails all four on the RTL before the mend.
- Flow: a hold trim stage after the routed ECO removes hold buffers right
  before an endpoint that misses the ECO's setup margin where hold at FF
  keeps its margin and 3 ps more, and the ECO, the hold trim and the Vt
  recovery time the ports against their budgets plus 5 ps, since
  sign-off's port reference register can arrive later than the flow's
  (``runs/release_1_4.rst``).

======================= ==================== ====================
Figure                  Release 1.3, third   Release 1.4
======================= ==================== ====================
Setup at SS, ``func``   +11.3 ps             +12.0 ps
Hold at FF              +10.0 ps             +10.4 ps
Power at the workload   122.6 mW             122.2 mW
Clock power             8.8 mW               8.5 mW
Leakage                 2.84 mW              2.83 mW
Register span SS / FF   84.7 / 60.7 ps       76.2 / 57.6 ps
Latest register SS / FF 496.2 / 318.3 ps     477.8 / 310.3 ps
Macro lead SS / FF      52.0 / 36.9 ps       47.7 / 35.6 ps
Hold buffers            1,156                2,097
SLVT share              10.5%                10.1%
Synthesized cells       47,345               46,905
Placed cells            75,033               75,001
Cell area               12,088 um2           12,033 um2
Die                     309.420 x 207.120 um 309.204 x 207.120 um
Global-route overflow   41 edges             69 edges
======================= ==================== ====================

Views
~~~~~

The views are in ``build/mesolite_spr/handoff/`` of the release build. None
of them is committed. Checksums of the release build, also in
``runs/views_1_4.sha256``:

================================ ============ ================================================================
File                             Size (bytes) sha256
================================ ============ ================================================================
``mesolite_spr.gds``             210,244,620  665c33156be73911bee1278183c8c2478c844b666e729c4b114040cb8bc63745
``mesolite_spr.lef``             3,803,022    2d6624f02a83369c4e02bfbe93dce7fe57bb9d4759b9a0ec78ce67de75b3c2e5
``mesolite_spr.v``               10,055,579   3a1ebfdf7bfc6d7eb878d3077e6ef15e1624884e2cbdc9c6cdd7f826c3ea6fd1
``mesolite_spr_slow.lib``        625,988      f25b68ee81ffe6a36181871a0204111305b29e84314163e326278ac58964355e
``mesolite_spr_typical.lib``     631,541      3237c8a946e9eda96b624886a2fc058dfb044d56a581f69a0265a796b8adb093
``mesolite_spr_fast.lib``        612,233      118f5413107a620cbcd897d7b1d0c598a9b88d5ab477e7f9ffb1d28052886f8e
``mesolite_spr_slow.spef``       230,751,873  8de88ba692194e92b26aa77b754bdabcc98a2fd268a6f9cc8d3727b91ffbef1c
``mesolite_spr_typical.spef``    230,751,873  8de88ba692194e92b26aa77b754bdabcc98a2fd268a6f9cc8d3727b91ffbef1c
``mesolite_spr_fast.spef``       230,751,873  8de88ba692194e92b26aa77b754bdabcc98a2fd268a6f9cc8d3727b91ffbef1c
``mesolite_spr_func.sdc``        58,895       8ab9cd8cee2f794ed5af9a9feda1a4c13ec5beaf07575208aaab8a09bf920744
``mesolite_spr_shift.sdc``       58,855       30a5d94e216ed0eb549ff7b3b1c8b47232e4e6308a4a53056337622e6bcdd6ec
``mesolite_spr_scan_chains.txt`` 732,769      eed17238a9d83d40817fa7529ff38a05dcdc8810418ffe7f11e5c603d6fec560
================================ ============ ================================================================

Known weaknesses
~~~~~~~~~~~~~~~~

- Those of release 1.3, with this build's clock figures in the own checks
  above and in ``signoff/pending``.
- Global-route overflow rose to 69 edges (release 1.3: 41); detailed
  routing is clean.
- The port margin covers the 3.3 ps by which sign-off's port reference
  arrived later than the flow's on the first build. The offset depends on
  the layout, and the flow does not measure it.
- The drawn trunk's published checksums (``runs/views_trunk.sha256``) are
  those of release 1.3's RTL, so with ``clock_distribution`` at ``trunk``
  the view check fails on the main line until the trunk is built again.

Release 1.3
-----------

Release 1.3 of Mesolite-SPR has release 1.2's function, with the walk-stall
change in the RTL, and is the first release built from synthesis with it.
Its layout uses release 1.2's clock tree with four changes that bring setup
and power within the release's goals: clock gates sized by the slew at
their loads, HB delay cells in the latency balance, the bank channels'
write registers clocked 21 ps after the others, and a larger ECO margin
with a Vt recovery stage after it. The third build also feeds each macro
pair's clock buffer from a small buffer at its tree net, which brings the
macros' clock lead near the specification's bands. The clock distribution drawn from the
floorplan, which was this release's aim, is on the main line: on its best
trial it met the macro lead and, on another trial, the insertion budgets,
but it missed setup margin and cost 3.8 mW more power than the release 1.2
tree, so the layout with the better sign-off result was released
(``runs/clock_distribution.rst``).

Build
~~~~~

The third build of release 1.3 is built from commit 8e3a758 on the main
line, with the setting ``clock_distribution`` at its default, ``builder``.
``make signoff THREADS=7 SIGNOFF_JOBS=8`` on a clean clone, with an empty
build folder and the lock beside it, rebuilds it from synthesis, signs it
off with ``--record`` and runs the own checks. The thread count must stay
at 7 for the views to repeat their checksums. Two builds are superseded:
the first from commit 3fc17e9, which signed off OPEN on both goals (setup
+5.241 ps, power 125.02 mW), and the second from commit 8f44ae7 on the
branch ``release-1.3``, which signed off PASS (setup +11.17 ps, 122.54 mW)
with a macro clock lead of 34.2 / 22.3 ps at SS / FF and which the main
line repeated from commit c5fd919. Their view checksums are kept in
``runs/views_1_3_first.sha256`` and ``runs/views_1_3_second.sha256``.

Sign-off
~~~~~~~~

``make signoff THREADS=7 SIGNOFF_JOBS=8`` as one command on a clean clone of
0b18edd, whose flow is that of 8e3a758 (build/ an empty link under
``/var/cache``, the lock beside it, 1 h 47 min), gave **SIGNOFF PASS**: 28
checks passed, and the goals check passed on both release goals, setup
+11.27 ps against +10 ps and power 122.58 mW against 123.5 mW. Frozen,
antenna, rebuilt, levels, faults and record were not applicable; record
wrote 15 figures to ``runs/signoff.csv``. Hold is +10.0 ps at FF, shift
setup +7.73 ns, clock-pin slew 39.6 ps at TT, port register skew 15.1 ps at
SS in ``func``, IR drop 0.91% on VSS (6.4 mV) and 0.87% on VDD, clock power
8.77 mW and leakage 2.84 mW. The layout is the one of trial P7 in
``runs/release_1_3_power.rst``, which the clean run repeated stage for
stage.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1031 s
   PASS  clocks       10 of 10 items passed, 3148 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mesolite_spr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that had ended passed but for the clock tree check and
``make trunk-rule``.

Own checks
~~~~~~~~~~

============== ===============================================================================================================
Check          Result on release 1.3, third build
============== ===============================================================================================================
SLVT share     PASS, 10.5%
Outline        PASS, 309.420 x 207.120 um, 1.49:1
Clock tree     FAIL, span 84.7 ps at SS and 60.7 ps at FF, insertion max 496.2 and 318.3 ps, macro lead 52.0 and 36.9 ps; open
Trunk rule     FAIL, 268 of 268 rule nets TAPER (known weaknesses); the bad case fails and the good one passes as they must
Floorplan      PASS on the final DEF, eight chains of 1,833 flops
Scan shift     PASS, eight chains
Four-state     PASS on the RTL and the routed netlist
Walk gap       PASS, 12 cycles in ``workload`` and 13 in ``heavy_write``; fails on ``hot_bank`` as it must
Hand-off views PASS against ``runs/views_1_3.sha256``
Mutant proofs  PASS for both survivors (626 s and 1,915 s in the prover); the bad mutant fails as it must; the step without lemmas had not ended when these notes were written
============== ===============================================================================================================

Changes since 1.2
~~~~~~~~~~~~~~~~~

- The walk-stall change is in the RTL, the bench and ``design.json``, so the
  layout is built from synthesis and not as an ECO. Function and timing at
  the ports are those of release 1.2.
- The ``clk`` pin and every other pin stay where release 1.2 has them.
- Each clock gate and gate copy is set, once the tree is built, to the
  smallest size whose loads see at most 45 ps of slew at SS on the router's
  estimate. DC gates fell from about 630 to 234.
- The latency balance uses the one delay cell closest to each branch's room
  (BUFx2, HB1xp67, HB2xp67 or HB3xp67), 943 cells against 1,219 BUFx2.
- The clock gates of the bank channels' write registers aim 21 ps past the
  balance target. Those registers end the longest paths and feed only the
  macros.
- Each macro pair's BUFx12 stays at its macros and is fed by a BUFx4 at the
  driver of the tree net it hangs on, aimed at the mean of all registers
  less 57 ps at SS within 6 ps. The registers on that net see only the
  small buffer's input, and the macro inputs need far fewer hold buffers.
- The routed ECO keeps 12 ps of setup margin over three rounds, and a Vt
  recovery stage then swaps SLVT cells with slack to spare for LVT (15,342
  swaps) by master alone.

======================= ==================== ==================== ====================
Figure                  Release 1.2          Release 1.3, second  Release 1.3, third
======================= ==================== ==================== ====================
Setup at SS, ``func``   +1.8 ps              +11.2 ps             +11.3 ps
Hold at FF              +11.4 ps             +10.1 ps             +10.0 ps
Power at the workload   125.0 mW             122.5 mW             122.6 mW
Clock power             10.8 mW              8.7 mW               8.8 mW
Leakage                 3.05 mW              2.86 mW              2.84 mW
Register span SS / FF   83.3 / 48.1 ps       91.9 / 67.0 ps       84.7 / 60.7 ps
Latest register SS / FF 458.9 / 287.8 ps     493.8 / 319.2 ps     496.2 / 318.3 ps
Macro lead SS / FF      34.9 / 20.7 ps       34.2 / 22.3 ps       52.0 / 36.9 ps
Hold buffers            3,367                3,140                1,156
SLVT share              26.5%                11.2%                10.5%
Placed cells            77,757               76,124               75,033
Cell area               12,493 um2           12,212 um2           12,088 um2
Die                     309.312 x 207.120 um 309.420 x 207.120 um 309.420 x 207.120 um
Global-route overflow   36 edges             44 edges             41 edges
======================= ==================== ==================== ====================

The power split by group and the trials behind each change are in
``runs/release_1_3_power.rst``. The write registers' skew is what the setup
goal costs in the clock budgets: without it the second build's span was
70.0 / 46.5 ps.

Views
~~~~~

The views are in ``build/mesolite_spr/handoff/`` of the release build. None
of them is committed. Checksums of the third build's release run, also in
``runs/views_1_3.sha256``:

================================ ============ ================================================================
File                             Size (bytes) sha256
================================ ============ ================================================================
``mesolite_spr.gds``             203,807,454  16bf09dd6129b76eaba8d261fa65210503fbbfda5b7a3fbfea70248f0f021f12
``mesolite_spr.lef``             3,892,713    909530a7c28d3b688f120fe916889a31639132e59848edfc60e0aabfad0652fe
``mesolite_spr.v``               10,058,651   a08c38e92911656ec2e65be04a9b93900deb1330750ab167b46b307f8b830ebd
``mesolite_spr_slow.lib``        626,253      e3f32a7aa89bc4098f68e468b6d28494f627774396d211fe87aac27003ebd8c4
``mesolite_spr_typical.lib``     628,513      8f9946fa7e639ea92617ba932176e58d65257afe2247ebc4ea511348e32cc6a5
``mesolite_spr_fast.lib``        623,993      0ef38c14a162c694a39d04cfce46808df8945077b7b09ad51d53654d5ab65871
``mesolite_spr_slow.spef``       221,100,918  ccb55ca4cd82b60095a84e0d7c08d9c03c60bcc29a3922c1c21837e3290d8334
``mesolite_spr_typical.spef``    221,100,918  ccb55ca4cd82b60095a84e0d7c08d9c03c60bcc29a3922c1c21837e3290d8334
``mesolite_spr_fast.spef``       221,100,918  ccb55ca4cd82b60095a84e0d7c08d9c03c60bcc29a3922c1c21837e3290d8334
``mesolite_spr_func.sdc``        58,895       8ab9cd8cee2f794ed5af9a9feda1a4c13ec5beaf07575208aaab8a09bf920744
``mesolite_spr_shift.sdc``       58,855       30a5d94e216ed0eb549ff7b3b1c8b47232e4e6308a4a53056337622e6bcdd6ec
``mesolite_spr_scan_chains.txt`` 732,769      ee91aff75fae25b7dea48246776fa3a37098e1a1396f80cf619b0486b29fd728
================================ ============ ================================================================

Known weaknesses
~~~~~~~~~~~~~~~~

- Those of release 1.2, except that the layout is no longer an ECO.
- The clock budgets of the specification are missed: the register span
  (84.7 / 60.7 ps) and the latest register (496.2 / 318.3 ps) at both
  corners, and the macro lead at FF by 0.9 ps (36.9 ps against at most 36),
  although it is above the 28 ps that the macros' hold needs
  (``signoff/pending``).
- The tree's upper nets carry a rule of twice each layer's width and
  spacing, which is not in the layers' width tables, so all 9,541 routed
  entries of the 268 rule nets are TAPER and the tree is routed at default
  width and spacing, as in releases 1.1 and 1.2 (``make trunk-rule``
  fails).
- The two mutant survivors of release 1.2 are unchanged: both change
  ``rsp_data`` only while ``rsp_valid`` is low. The port digests show no
  other difference, and the port proofs of both mutants pass on this RTL
  (``runs/mutant_proofs.rst``).

Release 1.2
-----------

Release 1.2 of Mesolite-SPR adds a walk-stall report: a migration walk that
makes no progress for 4,096 cycles raises one WALK_STALLED event (type 3) and
sets STATE[12], so the control plane can throttle the hot flows that starve
the cursor (design review, row S1). It is built as a functional ECO on the
routed database of release 1.1, from commit f550101. The sign-off command
gave **SIGNOFF PASS** on the ECO's layout with its own configuration, and
again on release 1.1's layout with the release's configuration. The own
clock tree check misses the specification's budgets on both, so the block is
not yet signed off in full.

.. image:: images/layout_1_2.png
   :alt: Placement of the release 1.2 layout with the ECO's cells in red

Build
~~~~~

``make eco`` builds release 1.2 from the release 1.1 database as ``make``
rebuilds it: the patched copy of the tree, its synthesis, the netlist patch
and stages 7_2 to 7_5, the GDS and the hand-off views. The sign-off command
ran on this session's build folder, which started empty, first with
``signoff/mesolite_spr.toml`` and then with
``signoff/mesolite_spr_walk_stall.toml``, both with ``--record``, followed by
``make own-checks`` and ``make own-checks-eco``. This is the order of ``make
signoff``, but the runs were started by hand. On a clean clone with an
empty build folder and the lock beside it, ``make eco THREADS=8`` (commit
b948a9f, 18.5 minutes) repeated all twelve view checksums, and the ECO's
sign-off with ``--record`` and ``make own-checks-eco`` on that build (commit
6f2085c, documentation changes only, 64 minutes) gave the same SIGNOFF PASS,
figures and own-check results. ``make signoff`` as one command on a clean
clone of 971f8df then repeated both sign-offs, as stated at the top.

Sign-off
~~~~~~~~

Release 1.2: **SIGNOFF PASS**, 29 checks passed, with antenna, rebuilt,
levels, faults and record not applicable. Setup at SS is +1.8 ps in
``func`` and +6.92 ns in ``shift``, hold +11.4 ps at FF. The frozen check
found no start cell moved and no change to ports, pins, pin order, outline
or clock tree beyond the listed cells. Release 1.1 on the same build:
**SIGNOFF PASS**, 28 checks, with the figures of its own notes below.
``runs/walk_stall_eco.rst`` holds the report lines.

Own checks
~~~~~~~~~~

================= ==========================================================
Check             Result on release 1.2
================= ==========================================================
SLVT share        PASS, 26.5%
Outline           PASS, 309.312 x 207.120 um, 1.49:1
Clock tree        FAIL, span 83.3 ps at SS and 48.1 ps at FF, insertion max
                  458.9 and 287.8 ps, macro lead 34.9 and 20.7 ps; open in
                  ``signoff/pending``
Floorplan         PASS on the final DEF, eight chains of 1,833 flops
Scan shift        PASS, eight chains
Four-state        PASS on the patched RTL and the routed netlist
Walk gap          PASS, 12 cycles in ``workload`` and 13 in ``heavy_write``;
                  fails on ``hot_bank`` as it must
Hand-off views    PASS against ``runs/views_1_2.sha256``, arc gap 0.91 ps
================= ==========================================================

Changes since 1.1
~~~~~~~~~~~~~~~~~

- WALK_STALLED event and STATE[12], with their rules in the interface notes
  under "Walk stall". Where no walk stalls, every result, event and answer
  and its timing is as in release 1.1, except that a WALK_STALLED that waits
  in a full FIFO can make a set-overflow event drop.
- The netlist patch added 274 cells (260 gates and 14 scan flops), removed
  149 and resized none. Timing and hold repair of the patch's own nets added
  90 buffers, so 364 cells were added in all (goal 775). No start cell moved.
  The router rerouted 903 nets in the sign-off command's count, the
  changed nets and 92 start nets beside them.
- Setup at SS went from +2.2 to +1.8 ps. Release 1.1's worst endpoints lost
  up to 5.4 ps in the flow's view, from wires that the router laid beside
  upper clock nets, and the port endpoints gained (``runs/walk_stall_eco.rst``).
- Clock-pin slew rose from 37.3 to 47.1 ps at TT (limit 60 ps), on the leaf
  of one new flop.
- The hand-off SPEF has a fixed ``*DATE`` line, so a rebuild repeats its
  checksum. ``make check-views`` holds every view to the published checksums.

Views
~~~~~

The views are in ``build/walk_stall/handoff/`` of the release build. None of
them is committed. Checksums of the release run, also in
``runs/views_1_2.sha256``:

================================ ============ ==================================================================
File                             Size (bytes) sha256
================================ ============ ==================================================================
``mesolite_spr.gds``             204,983,806  9ced7b6695baa63f7b96e343fea447df4907eb8e08bb45d7288429f1a8e8fdae
``mesolite_spr.lef``             3,984,122    800a2b33376eaf990b871bb887ac2432d4d774ac7009c56164f32bd95eecac77
``mesolite_spr.v``               10,315,631   492621f00e4af1f65fd0ccb43b39c89335e95638f64636839eeb7d3e70b8bbdc
``mesolite_spr_slow.lib``        619,233      6984b7c5383e9e55d60e9ec70521dda371258744444b6269bb991ce3a263d234
``mesolite_spr_typical.lib``     631,399      66bf75e1677d9bae8734fbf1c59ee54c4c842bef15e727f74b2135454094460b
``mesolite_spr_fast.lib``        626,079      63575ad3ab85caa8ca4f043816b91868114018b8a680b02e9e65748e714f96af
``mesolite_spr_slow.spef``       224,172,556  e4907ebeeea090176242c2c8d5ddf7d462803df227c5913bd8fb9e68074babb0
``mesolite_spr_typical.spef``    224,172,556  e4907ebeeea090176242c2c8d5ddf7d462803df227c5913bd8fb9e68074babb0
``mesolite_spr_fast.spef``       224,172,556  e4907ebeeea090176242c2c8d5ddf7d462803df227c5913bd8fb9e68074babb0
``mesolite_spr_func.sdc``        58,895       8ab9cd8cee2f794ed5af9a9feda1a4c13ec5beaf07575208aaab8a09bf920744
``mesolite_spr_shift.sdc``       58,855       30a5d94e216ed0eb549ff7b3b1c8b47232e4e6308a4a53056337622e6bcdd6ec
``mesolite_spr_scan_chains.txt`` 732,769      172c0d0435902b50ff47c5f221b91722e5696bd0eba033f82e251844541c7e0a
================================ ============ ==================================================================

``make eco THREADS=8`` on a clean clone of commit b948a9f, with an empty
build folder, rebuilt release 1.1 and the ECO in 18.5 minutes and repeated
all twelve checksums.

Known weaknesses
~~~~~~~~~~~~~~~~

- Those of release 1.1 below, except that a stalled walk is now reported.
  It still stalls.
- The flow's own equivalence job gives no answer on a netlist behind the
  clock tree, so the patch was checked before placement by the sign-off
  command's equivalence check.
- Two mutant survivors of the ECO's configuration lie in release 1.1 logic
  and have no new test (``runs/walk_stall_eco.rst``).
- The walk-gap figure comes from the RTL only; netlist runs check only that
  no WALK_STALLED is raised outside the runs that stall a walk on purpose.

Release 1.1
-----------

Release 1.1 of Mesolite-SPR is built from commit 7f141c4. The sign-off
command gave **SIGNOFF PASS** on its layout, the first time for this block.
Every own check passes except the clock tree check, whose misses of the
specification's clock budgets stand in ``signoff/pending``, so the block is
not yet signed off in full. Its views replace those of 1.0.

.. image:: images/layout.png
   :alt: Placement of the release 1.1 layout with the cells coloured by group

Build
~~~~~

A clean clone of commit 7f141c4, with an empty build folder and the locked
limits beside it, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in 80
minutes: synthesis, layout, routing, the ECO, the hand-off views, the
sign-off command with ``--record``, then the own checks. The only own check
that failed in that run was the floorplan check's scan-enable walk, which
stopped after 32 repeaters where the layout has 33. Commit e69ea7a changed
only that check, and ``make own-checks`` on the same build folder then
passed every own check. The flow's files are the same in both commits.

Sign-off
~~~~~~~~

Verdict **SIGNOFF PASS**, 28 checks passed. Not applicable: frozen,
antenna, rebuilt, levels, faults and record (15 figures written to
``runs/signoff.csv``). Setup at SS is +2.2 ps in ``func`` and +6.92 ns in
``shift``, hold +11.4 ps at FF. The report lines are in
``runs/release_signoff.rst``.

Own checks
~~~~~~~~~~

================= ==========================================================
Check             Result
================= ==========================================================
SLVT share        PASS, 26.3%
Outline           PASS, 309.312 x 207.120 um, 1.49:1
Clock tree        FAIL, span 83.2 ps at SS (50) and 48.1 ps at FF (30),
                  insertion max 458.1 ps at SS (450) and 287.3 ps at FF
                  (270), macro lead 34.5 ps at SS (40 to 60) and 20.5 ps at
                  FF (24 to 36); open in ``signoff/pending``
Floorplan         PASS on the final DEF, scan chains included (commit e69ea7a)
Scan shift        PASS, eight chains
Four-state        PASS on the RTL and the routed netlist
Hand-off views    PASS, largest arc gap 0.90 ps
================= ==========================================================

The clock tree check is one of the project's own checks under keys without
a colon in ``signoff/pending``. The sign-off command's own clock checks
(clock-pin slew, port register skew) pass.

Changes since 1.0
~~~~~~~~~~~~~~~~~

- The flow extracts routed parasitics with OpenROAD, as sign-off does, so the
  ECO repairs to sign-off's figures (``runs/timing_correlation.rst``).
- Under the spine a rail has a via stack on every second M5 strap pair only,
  which took global-route overflow in the spine from 58 to 10 edges
  (``runs/power_grid.rst``). Static IR drop is 0.81% on VDD and 0.90% on
  VSS, against 0.83% and 0.68%.
- Hold repair follows the scan restitch, and scan and scan-enable pins get
  delay buffers in front of the pin only (``runs/spine_placement.rst``).
- No macro tap hangs on a balance buffer's net.
- Setup at SS went from -17.6 ps on 99 endpoints to +2.2 ps.
- RTL and synthesis are unchanged. The logic is the same as in 1.0.

Views
~~~~~

The views are in ``build/mesolite_spr/handoff/`` of the release build. None
of them is committed. Checksums of the release run:

================================ ============ ==================================================================
File                             Size (bytes) sha256
================================ ============ ==================================================================
``mesolite_spr.gds``             204,484,924  3ff9fc92ac3fc7a7d1c49fa019e1326ded332af952d3934a13cb568917da4afc
``mesolite_spr.lef``             3,974,357    cbe7e2ab91071b5b6f5134e0f794d6455295bb96f9cef45362a5328e36379b5e
``mesolite_spr.v``               10,287,396   3d354597aa4e19948c8c2e87d7533aed463e88d40955ebfa390cd2d6a32c9e26
``mesolite_spr_slow.lib``        619,718      77b26fe804607343b773698d89c3c298c4c279216bcbb08dd660c7803a065cdb
``mesolite_spr_typical.lib``     632,664      f8e71abd04c1f2eb2ddfa454dfc4147411624bd5c9fbfef6d141bd3dbec73d1b
``mesolite_spr_fast.lib``        627,372      5c5300516619cbe3dcdad4ee590c625fe17f3e81cb072a51ea75851125fb6124
``mesolite_spr_slow.spef``       223,231,988  78d2aaa322aec92a7ffe9e81d23f41b201181ef37cb0cdee9e73e883b7a2a839
``mesolite_spr_typical.spef``    223,231,988  78d2aaa322aec92a7ffe9e81d23f41b201181ef37cb0cdee9e73e883b7a2a839
``mesolite_spr_fast.spef``       223,231,988  78d2aaa322aec92a7ffe9e81d23f41b201181ef37cb0cdee9e73e883b7a2a839
``mesolite_spr_func.sdc``        58,895       8ab9cd8cee2f794ed5af9a9feda1a4c13ec5beaf07575208aaab8a09bf920744
``mesolite_spr_shift.sdc``       58,855       30a5d94e216ed0eb549ff7b3b1c8b47232e4e6308a4a53056337622e6bcdd6ec
``mesolite_spr_scan_chains.txt`` 732,136      5356730265d492c7bd5431f7d6841c689848445ecb166906f4e6996be57363d2
================================ ============ ==================================================================

The three SPEF files are one extraction, since the kit has one set of rules.
The extractor wrote the time of the run into their ``*DATE`` line, so no
rebuild repeats the SPEF checksums above. From release 1.2 on the hand-off
stage writes ``*DATE "not recorded"`` instead, and a rebuild of 1.1 gives
SPEF files of 223,231,964 bytes with sha256
63afd60ef17e66bdaf9dec395a2dbf15b2adbeb7e343f3242790ee514518da07. The layout
and every other view are unchanged: a rebuild from the same flow files in
a new build folder gave the nine other checksums above. ``runs/views_1_1.sha256``
holds the twelve checksums that a rebuild repeats, and ``make check-views``
fails on a view that differs from it anywhere.
What the views rest on is in the integration notes. The macros' timing is
typical-only and the power and IR figures use the macros' Liberty at the
workload, so figures that depend on them are estimates.

Known weaknesses
~~~~~~~~~~~~~~~~

- Equivalence is proved in functional mode only. Sign-off's equiv and rtl
  checks and the flow's own equivalence run hold ``scan_en`` at 0, and the
  scan outputs are not compared. The RTL has no scan chains, so shift mode
  has no counterpart to prove against, and the chains are checked only by
  the scan shift simulation.
- In the rtl check, 27 of 46,557 compare points (the CRC bits
  ``hash_stage.hash_op[119]`` to ``[145]``) rest on 20,000 random cycles, not
  on a proof. A provable form of the CRC was built and proved, but its layout
  missed setup, so it is not in this release (``runs/equivalence.rst``).
- The clock tree misses the specification's span, insertion and macro-lead
  budgets (own check above). Hold passes at every corner with hold buffers.
- Global routing leaves 36 edges over the adjusted capacity before detailed
  routing, 26 of them at the member-table pocket walls. Detailed routing is
  clean.
- The scan enable reaches five address flops of bank 4 through 33 repeaters,
  left by timing repair. Shift setup is +6.92 ns.
- A walk can still stall under traffic that reads one bank or one
  member-table macro every cycle with changing rows (design review, row S1).

What the top must still do
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Place the four copies with the lookup links facing the match-action stage,
  keep the halo that the integration notes give, and connect the M7 supply
  straps from above.
- Balance its clock to the block's insertion delay at SS and FF from the
  integration notes, and meet the port budgets at its side.
- Apply its own on-chip-variation derate to the timing views' delay arcs.
- Share the 3% IR-drop budget per rail between its grid and the block's.
- Fill or keep as black boxes the 20 empty macro cells in the GDS merge.
- Hold ``scan_en`` low in functional operation and reset the sender's
  credit count with the block.

Release 1.0
-----------

Release 1.0 of Mesolite-SPR is built from commit 894a591, the commit whose
layout the closing sign-off run judged. It is the first release that chip
integration takes over. It was **not signed off**: the closing run gave
SIGNOFF FAIL, with setup in ``func`` at SS missed by 17.6 ps on 99 of
32,709 endpoints (``runs/closing_signoff.rst``). Its view checksums:

================================ ============ ==================================================================
File                             Size (bytes) sha256
================================ ============ ==================================================================
``mesolite_spr.gds``             206,464,904  0af3054bd69668b48c2a2c247acbe63668d8342268ffcbcaad708b705a312cea
``mesolite_spr.lef``             4,025,727    b37326c3255102d4dee9f9d7c62490dd927deade43161ba60b9bb2adb0789285
``mesolite_spr.v``               10,312,316   7b4a0d1a40695833798515d9aaee7c017e52881f264f2d527c80e2f7c05cf6cf
``mesolite_spr_slow.lib``        617,334      7e87fb95d555278aa2005a6cd86827bc2bdedf8521937f3e00bb9fef7c56f41d
``mesolite_spr_typical.lib``     627,065      fa12641a1e550905689bc635dc0507c7aa9d0ad069f9564a81cd1d340cf66181
``mesolite_spr_fast.lib``        623,746      de8ff34e2773d3f525f1c11485f9c648b108b799b28b9b8e3ac1f448677649c0
``mesolite_spr_slow.spef``       218,140,033  8dd0d103ee3f876ce9b159a01a3a8be11b4db65f397c7bdce893e2bb6e741419
``mesolite_spr_typical.spef``    218,140,033  8dd0d103ee3f876ce9b159a01a3a8be11b4db65f397c7bdce893e2bb6e741419
``mesolite_spr_fast.spef``       218,140,033  8dd0d103ee3f876ce9b159a01a3a8be11b4db65f397c7bdce893e2bb6e741419
``mesolite_spr_func.sdc``        58,895       8ab9cd8cee2f794ed5af9a9feda1a4c13ec5beaf07575208aaab8a09bf920744
``mesolite_spr_shift.sdc``       58,855       30a5d94e216ed0eb549ff7b3b1c8b47232e4e6308a4a53056337622e6bcdd6ec
``mesolite_spr_scan_chains.txt`` 732,136      4d2bd9da98cc6f24f9ac95932b0026e18977b2b249313a14d22e15bb5a3c968c
================================ ============ ==================================================================

The three SPEF files are one extraction, since the kit has one set of rules.
The chain-order file was traced from the release netlist after the run, by
the ``--order`` option that ``scripts/scan_chains.py`` gained in the next
commit; ``make handoff`` now writes it.

What the views rest on is in the integration notes. The macros' timing is
typical-only and the power and IR figures use the specification's macro
powers, so figures that depend on them are estimates.

