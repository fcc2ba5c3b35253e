Vt recovery on the routed release 1.2 database
==============================================

The stage ``6_1_vt_recovery`` runs between the routed ECO and fill. It
swaps SLVT cells that have setup slack to spare for the LVT cell of the same
outline, by master swap only, so that no cell moves and no wire changes. We
tried it by hand on the routed release 1.2 database before fill
(``7_4_eco_route.odb`` of the walk-stall ECO, built by an older flow with the
same libraries), with the stage's environment from the Makefile and 4
threads. The full flow was not run.

Method
------

The stage extracts the routed database once and reads the SPEF at SS and FF
in ``func`` mode. Tree cells, cells with a pin on the clock network and
dont_touch cells are left out. So is a cell whose LVT twin is missing, on the
flow's dont-use list, or differs in size or in its pin and obstruction shapes
on the routing and cut layers (only the implant layers differ in the kit).

Candidates are swapped in batches of 500, from the most setup slack down.
After each batch a swapped cell with less than the ECO's setup margin (5 ps)
on any path through it is a violator. Violators with equal slack are taken as
one path, and enough of them are swapped back to recover the missing slack,
judged from the drop shared over the path's swapped cells. A cell that went
back is tried again in a later pass only where its slack now covers that
estimate, and the passes end when one keeps no swap. The worst setup slack
at SS may not fall below the margin or its start value, whichever is lower,
and hold at FF not below the hold margin (10 ps) or its start value. Where
one of these misses with no violator in the batch, the batch cells that share
a net with a cell of a failing path go back for good. The lower pin
capacitance of an LVT cell speeds up its driver, and the timer takes the
worst slew over all inputs of a cell, so a swap can move a path that does not
pass it. At the end the SPEF is read again, every check is repeated, shift
mode is timed with ``scan_en`` free, and placement and wires are compared
with the start.

Result
------

Both runs passed all checks. The stage's own figures:

================================== ================ ================
Figure                             Before           After
================================== ================ ================
SLVT cells                         20,591 (26.5%)   8,366 (10.8%)
Setup at SS, ``func``              +1.46 ps         +1.99 ps
Hold at FF, ``func``               +11.36 ps        +11.36 ps
Setup at SS, ``shift``             +6,921.2 ps      +6,824.7 ps
Hold at FF, ``shift``              +11.36 ps        +11.36 ps
Leakage at SS, whole block         5.178 mW         4.295 mW
Leakage at SS, standard cells      2.600 mW         1.717 mW
Total power at SS                  195.65 mW        189.99 mW
================================== ================ ================

Of 20,591 SLVT cells, 3,231 were tree cells or had a clock pin, and 17,360
had a usable LVT twin. 17,266 of those had at least 5 ps of setup slack and
were candidates. 20,479 swaps were tried over 17 passes, 8,254 went back and
12,225 stayed. Three batches needed the path fallback, which sent back 2, 3
and 1 cells. The run took 3 min 13 s of wall time at 4 threads (1.46 GB),
139 s of it in the swap passes and the rest in loading, extraction and the
checks.

The power comes from the default activity at SS and is an estimate, since
the workload's activity was not loaded. The macros' 2.578 mW of leakage is
unchanged, so the standard cells lost 34% of their leakage.

The stage report, run on the input and on the output in a fresh session for
each mode, agreed: setup at SS +1.5 to +2.0 ps, hold at FF +11.4 ps in both
modes, cell area 12,489.7 um2 on both.

A second run on the output kept 166 more swaps (10.77% to 10.56% SLVT,
leakage 4.295 to 4.283 mW) in 11 passes and 1 min 35 s. The estimates that
stop retries live only within one run, so a new run retries every cell once
more. The stage is therefore not idempotent, although a repeat gains little.

A scratch copy of the stage that swapped the worst remaining SLVT cell (2.0
ps of slack) after the passes and moved it by one site stopped with exit 1
and wrote no database: "setup slack -5.43 ps is below 1.99 ps; 3 swapped
cells have less than 5.0 ps of setup slack; a cell or a wire changed beside
the masters".

The finish stage read the output and placed its fill, with no message from
``check_placement``.

What was not checked
--------------------

- DRC and LVS were not run on the output. The DRC figure of the stage report
  is the ECO's router check, copied in for the test, since no wire changed.
- Implant and Vt spacing rules are not in the flow's checks. The rows
  already mix the three flavours.
- Sign-off, the hand-off views and the own checks were not run on the result.
