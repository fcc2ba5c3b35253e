Release 1.0
===========

Release 1.0 of Mesolite-SPR is built from commit 894a591, the commit whose
layout the closing sign-off run judged. It is the first release that chip
integration takes over. The block is **not signed off**.

Build
-----

The release was built from a clean clone of that commit with an empty build
folder by ``make signoff THREADS=8 SIGNOFF_JOBS=8``, which synthesizes,
lays out, routes, runs the ECO, writes the hand-off views, runs the sign-off
command with ``--record`` and then the own checks. The whole run took
55 minutes on eight threads.

Sign-off
--------

The sign-off command ran every check in both modes at SS, TT and FF, with
``--record``. Verdict: **SIGNOFF FAIL**, 26 checks passed; failed: slack
(setup in ``func`` at SS, -17.6 ps on 99 of 32,709 endpoints) and record (its
own stale pending row, since removed); not applicable: lock (the clean
clone had no lock folder beside it; CI compares it), frozen, antenna,
rebuilt, levels and faults. DRC, LVS, equivalence, gate-level simulation,
crossings, constraints, exceptions, clocks, electrical, power and IR passed.
The report lines are in ``runs/closing_signoff.rst`` and the recorded figures
in ``runs/signoff.csv``.

Own checks
----------

================= ==========================================================
Check             Result
================= ==========================================================
SLVT share        PASS, 27.6%
Outline           PASS, 309.312 x 207.120 um, 1.49:1
Clock tree        FAIL, span 72.2 ps at SS (50) and 43.1 ps at FF (30),
                  insertion max 282.0 ps at FF (270); macro lead passes
Floorplan         PASS on the final DEF, scan chains included
Scan shift        PASS, eight chains
Four-state        PASS on the RTL and the routed netlist
Hand-off views    PASS, largest arc gap 0.92 ps
================= ==========================================================

Views
-----

The views are in ``build/mesolite_spr/handoff/`` of the release build.
None of them is committed. Checksums of the release run:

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

Open items
----------

These rows of ``signoff/pending`` are open at this release:

- Setup at SS in ``func``, -17.6 ps on 99 endpoints (``mesolite_spr:slack``).
- Register clock span 72.2 ps at SS and 43.1 ps at FF against 50 and 30 ps
  (own ``clock_skew_ps``).
- Latest register clock arrival 282.0 ps at FF against 270 ps (own
  ``clock_insertion_ps``).
- Global-route overflow of 95 edges before detailed routing (own
  ``global_route_overflow``); detailed routing is clean.

What the top must still do
--------------------------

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
