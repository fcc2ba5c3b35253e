Release 1.3, second build: clock power and setup margin
=======================================================

The first build of release 1.3 (commit ``3fc17e9``, release 1.2's tree on the
folded RTL) signed off OPEN on its two goals: setup at SS in ``func`` +5.2
ps against +10 ps, and 125.0 mW at the workload against 123.5 mW. This
record holds the four trials that led to the second build, each run from the
first build's detailed placement (its ``3_4_detail_place.odb``, from the
clean-clone run at 7 threads) through the tree, routing, the ECO and the Vt
recovery, at 7 threads, followed by ``signoff run --only
slack,power,clocks,electrical`` into a folder of its own. The own clock
check (``scripts/clock_tree.tcl``) ran on each trial's final DEF and the
flow's extraction.

Where the power goes
--------------------

Of the first build's 125.0 mW, 100.2 mW are the macros: 63.4 mW from their
Liberty views, almost all of it clock-pin power that does not depend on the
workload, and 36.8 mW that the limits file adds for each instance. That
leaves 24.8 mW for the standard cells, and the 1.5 mW that the goal asks for
must come from there. The sign-off command's per-instance power
(``power/instances.tsv``), grouped by instance name and cell:

============================== ======== ======== ======== ========
Group (mW, workload, TT)       First    P1       P2       P3
============================== ======== ======== ======== ========
Balance cells (``clkbal_*``)   3.49     3.49     1.62     2.32
Tree builder and macro taps    5.04     5.04     5.10     4.80
Clock gates and copies         2.08     2.08     1.66     1.61
Registers                      5.90     5.90     5.91     5.93
Other logic and repair         8.09     7.67     7.98     7.46
Hold buffers (``hold*``)       0.21     0.21     0.19     0.21
Macros, Liberty                63.41    63.41    63.40    63.40
Macros, limits file            36.80    36.80    36.80    36.80
**Total (sign-off)**           125.02   124.60   122.66   122.54
Clock power (sign-off)         10.61    10.61    8.39     8.72
Leakage (sign-off)             3.07     2.89     2.89     2.86
============================== ======== ======== ======== ========

In the first build, 1,219 BUFx2 balance buffers took 3.49 mW, more than the
specification's estimate of about 1.0 mW. Most of them (745 of 975 chains)
stood alone in front of one cell, and 392 of those cells were ICGx8DC
copies. The DC clock gates take 6.4 fF at their clock pin against 2.35 fF
for ICGx2 to ICGx5 (Liberty, SLVT), on the ungated clock, and 615 of the
976 gates and copies were ICGx8DC although the tree builder had put leaf
buffers behind most of them (one such copy drove five loads).

Trials
------

======= ======================================= ========= ========= ========= ======= ===== ====== ========
Trial   Change (cumulative)                     Flow WNS  Sign-off  Power     Hold    SLVT  Over-  Cell
                                                (ps)      WNS (ps)  (mW)      buffers share flow   area um2
======= ======================================= ========= ========= ========= ======= ===== ====== ========
First   release 1.2 tree, ECO margin 5, 2 rds   n/a       +5.2      125.02    1,889   28.0% 33     n/a
P1      ECO margin 12 ps, 3 rounds; Vt recovery +6.4      +3.9      124.60    1,895   12.1% 33     12,439
P2      gate sizing by slew; HB delay cells     +0.8      +0.3      122.66    2,023   12.2% 38     12,433
P3      write registers' clock 21 ps later      +12.0     +11.2     122.54    3,140   11.2% 44     12,212
P4      macro taps aim at 54 ps, move up a lvl  +9.8      not run   not run   1,892   10.6% 40     12,273
P5      P4's goal, taps at their nets' drivers  +6.6      not run   not run   3,878   9.4%  40     12,345
P6      P4's goal, a BUFx4 at each tap's net    +8.2      +7.8      122.55    1,198   10.8% 34     12,071
P7      P6, taps at 57 ps, tolerance 6 ps       +11.4     +11.3     122.58    1,156   10.5% 41     12,084
P8      P6, taps at 55 ps, tolerance 6 ps       +2.8      not run   not run   1,315   9.9%  36     12,135
======= ======================================= ========= ========= ========= ======= ===== ====== ========

Own clock check, SS / FF (span, latest register, macro lead; the
specification's budgets are 50 / 30, 450 / 270 and 48 to 60 / 28 to 36 ps):

======= =============== =============== ===============
Trial   Span (ps)       Latest (ps)     Macro lead (ps)
======= =============== =============== ===============
First   77.6 / 53.3     478.4 / 308.3   45.3 / 29.1
P1      78.0 / 53.3     478.8 / 308.3   45.2 / 29.1
P2      70.0 / 46.5     480.2 / 306.0   39.9 / 24.8
P3      91.9 / 67.0     493.8 / 319.2   34.2 / 22.3
P4      124.5 / 77.3    530.8 / 331.6   58.9 / 36.1
P5      83.7 / 65.7     491.0 / 320.7   48.6 / 13.5
P6      84.6 / 60.5     495.6 / 318.7   47.1 / 33.7
P7      84.7 / 60.7     496.2 / 318.3   52.0 / 36.9
P8      89.0 / 67.0     496.6 / 320.9   43.7 / 31.2
======= =============== =============== ===============

Hold at FF was +10.0 to +10.2 ps at sign-off on P1 to P3, and the clocks
and electrical checks passed on all three (clock-pin slew at TT 44.9, 39.1
and 41.7 ps against 60; port skew at most 31 ps against 44.5).

- **P1** takes the main line's ECO margin (12 ps over three rounds) and its
  Vt recovery stage. The ECO stopped at +5.95 ps: setup repair reported that
  further steps gained less than they cost at the area price for slack that
  placement stores in the database. The Vt recovery swapped 12,175 SLVT cells for LVT and kept
  setup at +6.4 ps; leakage at SS with default activity fell from 5.35 to
  4.46 mW. At the workload the standard cells lost 0.42 mW, 0.18 mW of it
  leakage. Sign-off setup fell to +3.9 ps, within the trial-to-trial spread.
- **P2** sizes every clock gate, once the tree is built, to the smallest of
  ICGx2 to ICGx8DC whose loads see at most 45 ps of slew at SS on the
  router's estimate, and balances with the delay cell closest to each
  branch's room (BUFx2, HB1xp67, HB2xp67, HB3xp67, SLVT). DC gates fell from
  about 630 to 234, and the balance from 1,219 cells to 683 (569 BUFx2, 70
  HB1xp67, 23 HB2xp67, 21 HB3xp67). Clock power fell by 2.22 mW, against
  the 2.2 mW that the specification expected of both changes together
  (1.2 mW for the gates, 1.0 mW for the delay cells). They ran together;
  the split run below measured them apart. The register span fell to 70.0
  / 46.5 ps. Setup fell to +0.3 ps at sign-off: the worst paths were the
  input ports into the receiver registers and the write paths into the bank
  channels, and the ECO stopped short as in P1.
- **P3** lets the balance aim the clock gates of the bank channels' write
  registers 21 ps past the common target, as the main line does in its ECO.
  Those registers end the write paths across the die and feed only the
  macros. The ECO then reached its 12 ps margin (+12.2 ps), and sign-off
  read +11.2 ps, meeting the goal of +10 ps. The skew costs the span 21.9 /
  20.5 ps and the latest register 13.6 / 13.2 ps against P2, and hold
  buffers rose to 3,140. Power is 122.54 mW, under the goal of 123.5 mW.
- **P4** aims the macro taps at the mean of all registers less 54 ps (the
  own check's definition) and lets a late pair take the next tree level up
  with delay cells back to the goal. The lead came into the SS band (58.9
  ps) and just over the FF one (36.1 ps), and hold buffers fell to 1,892,
  but the taps' wires on the upper tree nets delayed the registers below
  them: the span rose to 124.5 ps and the latest register to 530.8 ps, and
  the flow's setup ended at +9.8 ps. Bank 4's and 5's macros, on one tap
  net, read 400 ps on the router's estimate and 448 to 458 ps on the
  extraction. P4 was not signed off and not kept.

- **P5** keeps P4's goal and places each macro tap at the driver of the
  tree net it hangs on, so that the wire down to the macros is the tap's
  own net and the registers on that net see only the tap's input (branch
  ``rel13-p5``, commit 42829ce, run from the detailed placement of the
  release build at 7 threads). The taps took levels 1 to 4 of their paths,
  and banks 4, 5 and 7 share one tap net at the spine. We judged it at
  global routing with ``make clock-check-route`` against P3's global-route
  database on the same estimate:

  ============================ ================= =================
  Global-route estimate        P3                P5
  ============================ ================= =================
  Span SS / FF                 100.2 / 62.8 ps   92.2 / 61.1 ps
  Latest register SS / FF      529.5 / 328.8 ps  522.4 / 325.0 ps
  Macro lead SS / FF           35.1 / 22.7 ps    49.7 / 12.1 ps
  ============================ ================= =================

  The registers gained 7 to 8 ps at SS, as intended, and the lead came into
  the SS band, but at FF it fell to 12 ps. The tap's path is now mostly
  wire, up to about 100 um from the spine to bank 7's macros, and wire
  delay does not shrink with the cells at FF, so the lead at FF no longer
  follows the 0.6 ratio that the band assumes. The finished layout bore
  this out (table above, flow extraction), and its flow report put the
  clock-pin slew of bank 7's macros at 246 ps at TT, with 16 clock pins over
  the 60 ps limit. P5 was not signed off and not kept. A lead that holds at
  both corners must come from cells on the tap's path, not from wire.
- **P6** keeps each tap at its macros, as P4 does, and puts a BUFx4 (LVT)
  at the driver of the tree net in front of it, so the wire down to the
  tap hangs on a net of its own with a small load and the macros keep a
  low clock slew (branch ``rel13-p6``, commit 99c7375). At global routing
  the lead was 48.9 / 36.0 ps, both in band, and the span 90.0 / 65.9 ps
  against P3's 100.2 / 62.8 ps on the same estimate. On the
  extraction the lead is 47.1 / 33.7 ps, 0.9 ps under the SS band, and the
  span 84.6 / 60.5 ps, 7 ps under P3's at both corners. Hold buffers fell
  from 3,140 to 1,198, since the macro inputs no longer need them, but at
  the workload they were worth only 0.03 mW. ``signoff run --only
  slack,power`` gave setup +7.8 ps, short of the +10 ps goal, hold +11.2 ps
  at FF and 122.55 mW; the clocks check was stopped unfinished to free the
  machine, as P6 had missed a goal.
- **P7** aims the taps 3 ps earlier and moves them within 6 ps, the
  specification's tap tolerance (commit 7984fd3 on ``rel13-p7``): the lead
  rose to 52.0 / 36.9 ps, 0.9 ps over the FF band. **P8** aims between the
  two (55 ps, commit ae7ef24 on ``rel13-p8``) and fell to 43.7 / 31.2 ps,
  because a tap moves by whole levels and delay cells and stops as soon as
  it lands within the tolerance. The FF lead is about 0.71 of the SS lead
  on an isolated tap, against the 0.6 that the band assumes, so the two
  bands overlap only between about 48 and 50.5 ps at SS, narrower than the
  tap's steps. The FF band's upper end comes from that ratio and not from
  a timing need: setup on the macros' paths has more than 500 ps to spare.
  P7's sign-off (``--only slack,power,clocks,electrical``) gave setup
  +11.3 ps, hold +10.0 ps at FF and 122.58 mW at the workload, so P7 meets
  both goals. Its clocks check was stopped unfinished, since the release run
  below repeats it on the same layout.

Decision
--------

P3 meets both goals of release 1.3 and passes every check that it ran, so
the second build of release 1.3 was P3's code (commit ``8f44ae7`` on the
branch ``release-1.3``, with its view checksums now in
``runs/views_1_3_second.sha256``). Its clock budgets are further from the
specification than the first build's, the write registers' skew being the
price of the setup goal, and stay open in ``signoff/pending``.

P7 meets both goals as well, and against P3 it brings the macro lead from
34.2 / 22.3 ps to 52.0 / 36.9 ps, into the SS band and above the 28 ps at
FF that the macros' hold needs, takes 7 ps off the span at both corners and
needs 1,156 hold buffers instead of 3,140, at the same power. So the third
build of release 1.3 is P7's code, on the main line from commit 8e3a758,
with its view checksums in ``runs/views_1_3.sha256``. Its FF lead is 0.9
ps over the band, and the span and the latest register stay open.

Release runs
------------

``make signoff THREADS=7 SIGNOFF_JOBS=8`` as one command on a clean clone of
8f44ae7 (build/ an empty link under ``/var/cache``, the lock beside it, 82
min) rebuilt the layout stage for stage (the detailed placement and the tree
stage's database had the same checksums as the trials') and gave:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mesolite_spr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS in ``func`` is +11.17 ps, hold at FF +10.06 ps, power 122.54
mW, IR drop 1.11% on VDD, and the view check repeated every checksum of
``runs/views_1_3_second.sha256``. Every own check passed but the clock tree
check, with P3's figures above. The main line repeated this build from
commit c5fd919 with the same checksums.

The third build ran the same way on a clean clone of 0b18edd, whose flow
is that of 8e3a758 (1 h 47 min). Its netlist and every layout database up
to the routed ECO had the checksums of P7's build, and its final DEF is
the same file. The first attempt ran out of disk space in the sign-off
command's simulation and was run again from an empty build folder.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1031 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mesolite_spr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS in ``func`` is +11.27 ps, hold at FF +10.0 ps, power 122.58 mW,
clock-pin slew 39.6 ps at TT and IR drop 0.91% on VSS, and the view check
repeated every checksum of ``runs/views_1_3.sha256``. Every own check
passed but the clock tree check, with P7's figures above, and ``make
trunk-rule`` (268 rule nets, all TAPER).

The two savings of P2, apart
----------------------------

P2 changed the clock gates' sizes and the balance's delay cells in one run.
A split run S took P2's code with the HB cells left out of the balance, so
that it pads with BUFx2 alone as P1 does (branch ``rel13-split``, commit
2d3938a on 803dc06), from the same detailed placement through the tree,
routing, the ECO and the Vt recovery at 7 threads, followed by ``signoff
run --only slack,power,clocks,electrical`` into a folder of its own (48
min). Power by the same groups as above, at the workload and TT, from the
sign-off command's per-instance power:

============================== ======== ======== ========
Group (mW)                     P1       S        P2
============================== ======== ======== ========
Balance cells (``clkbal_*``)   3.49     2.30     1.62
Tree builder and macro taps    5.04     4.93     5.10
Clock gates and copies         2.08     1.62     1.66
Registers                      5.90     5.87     5.91
Other logic and repair         7.67     7.73     7.98
Hold buffers (``hold*``)       0.21     0.19     0.19
**Total (sign-off)**           124.60   122.85   122.66
Clock power (sign-off)         10.61    8.86     8.39
Leakage (sign-off)             2.89     2.88     2.89
============================== ======== ======== ========

The gate sizing alone took 1.75 mW off P1, 1.19 mW of it in the balance,
which padded with 991 BUFx2 where P1 used 1,219, and 0.46 mW in the gates.
The HB cells took 0.19 mW more in all: 0.68 mW less in the balance and 0.47
mW less clock power, against 0.42 mW more in the builder and the other
logic, groups that moved by up to 0.5 mW between the trials above. The specification expected
1.2 mW of the gates and 1.0 mW of the delay cells; the gates gave more,
most of it through a shorter balance, and the delay cells far less.

S's other figures: setup -5.4 ps at sign-off (5 of 32,729 endpoints, -5.3
ps in the flow), hold +12.1 ps at FF, clock-pin slew 42.0 ps at TT, 2,907
hold buffers, 13.6% SLVT, 140 overflow edges; the own clock check read a
span of 70.6 / 51.5 ps, a latest register of 490.2 / 315.4 ps and a macro
lead of 47.2 / 29.6 ps at SS / FF. S is a measurement and was not kept.

What was not done
-----------------

- The trials ran once each at 7 threads; trials of one design spread by up
  to about 20 ps of setup from run to run, so P1's and P2's setup losses are
  not attributed to their changes.
- P6 to P8 isolated the taps and brought the lead to the edges of both
  bands. A trim of each pair finer than a delay cell (sizing the tap or its
  isolating buffer) measured at both corners, which the 2.5 ps window
  needs, was not tried, and P6 to P8 ran once each.
