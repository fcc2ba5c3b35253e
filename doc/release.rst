Release notes
=============

Release 1.1
-----------

Release 1.1 of Mesolite-SPR is built from commit 7f141c4. The sign-off
command gave **SIGNOFF PASS** on its layout, the first time for this block.
Every own check passes except the clock tree check, whose misses of the
specification's clock budgets stand in ``signoff/pending``, so the block is
not yet signed off in full. Its views replace those of 1.0.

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

