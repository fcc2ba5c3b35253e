Clock distribution of release 1.3
=================================

Release 1.3 replaces the tree builder's upper tree with a trunk drawn from
the floorplan (specification, "Clock tree"). This record holds the per-level
diagnosis of release 1.2's tree, each trial of the drawn trunk and what it
decided. The figures of the trials are from the flow on this session's
build of the main line at commits up to 974094b (the walk-stall function
folded into the RTL), and from commit d8d38ca for trials 6 to 10. Sign-off
ran in part on trials 6 and 10 (below).

Release 1.2, by level
---------------------

``make clock-levels`` on the release 1.2 layout (walk-stall ECO, final DEF
and hand-off SPEF), builder classes. Each stage is a tree cell's delay and
the wire to the next stage. Registers, SS:

=========== ===== ========= ========= ================== ==============
Class       Cells Stage avg Stage max Insertion per pin  Wire avg / max
=========== ===== ========= ========= ================== ==============
port        n/a   14.4 ps   14.4 ps   14.4 ps            15 um
upper tree  75    37.2 ps   67.8 ps   227 / 275 / 319 ps 70 / 238 um
builder     861   33.4 ps   55.8 ps   22 / 52 / 142 ps   20 / 259 um
gate copies 973   27.2 ps   86.7 ps   0 / 23 / 87 ps     43 / 197 um
balance     1,080 23.0 ps   34.7 ps   0 / 48 / 86 ps     0.3 / 2.8 um
=========== ===== ========= ========= ================== ==============

Insertion per pin is min / mean / max. At FF the upper tree gives 182 of the
263 ps mean and the balance buffers 28 ps. Every register sees five to eight
upper-tree buffers, the latest and the earliest share the tree down to the
third level (156.9 ps), and below it the latest path carries two balance
buffers and one builder level more than the earliest. The balance so adds
span as well as removing it. The macro taps cost 69 ps at SS (a BUFx12 on
53 fF) and branch off after five or six upper levels, which left the lead at
35.0 ps. The 516 nets that carried the old trunk rule are all TAPER in the
final DEF (13,203 entries, ``make trunk-rule`` fails as it must), so none of
the upper tree's wire was wide.

Trials
------

======= ============================================ ============== ========================= ========================
Trial   Change                                       Judged at      Registers (SS)            Decision
======= ============================================ ============== ========================= ========================
1       root, centre, one spine net to six column    tree stage,    248 to 499 ps before the  spine net of 260 um: 74
        nodes, 18 taps, builder on taps and gates    estimate       balance                   ps across it, taps 73 ps
                                                                                              apart
2       repeaters every 50 to 60 um, NDR at the end  tree stage,    325 to 543 ps before the  eight cells to a tap:
                                                     estimate       balance                   taps at 255 to 295 ps;
                                                                                              builder adds two levels
                                                                                              behind each gate
3       five cells to a tap, builder on tap nets     tree stage,    342 to 465 ps before,     estimate puts the west
        only, SLVT gate copies, NDR and layers as    estimate       404 to 474 ps after the   half 55 ps late (rule
        the trunk is built                                          balance                   estimate, below)
4       balance counted from each tap, macro pairs   extracted      span 73.1, max 409.4,     trunk taps 200 to 243
        on their region's tap                        (flow)         lead 54.8 ps              ps: lines of 127 and
                                                                                              55 um from the centre
5       centre midway between the middle columns,    extracted      span 58.1, max 395.1,     best tree so far, setup
        a driver per line, lines of a level          (flow)         lead 52.8 ps              -62 ps in the flow
        matched in length
======= ============================================ ============== ========================= ========================

Trials 1 to 3 were stopped after the tree stage. In trial 3 the same 107 um
line read 68 ps with the trunk rule and 21 ps without it on the router's
estimate, and 17 ps in trial 4's extraction, so the estimate of the wide
wires is unusable and the tree stage stopped trusting it: from trial 4 the
balance and the macro taps count from the tap's own arrival. The own clock
check at global routing (``make clock-check-route``) reads the same estimate,
so it could not judge the trunk, and trials 4 and 5 were run to the finished
layout and judged on the flow's extraction instead.

Trials 4 and 5 against release 1.2, own clock check on the flow's
extraction of the finished layout (``6_1_finish_report.spef``):

=========================== ================ ================ ================
Figure                      Release 1.2      Trial 4          Trial 5
=========================== ================ ================ ================
Span SS / FF                83.3 / 48.1 ps   73.1 / 63.4 ps   58.1 / 47.3 ps
Latest SS / FF              458.9 / 287.8 ps 409.4 / 276.1 ps 395.1 / 266.6 ps
Mean SS / FF                413.0 / 263.3 ps 371.2 / 238.9 ps 364.6 / 240.3 ps
Macro lead SS / FF          34.9 / 20.7 ps   54.8 / 39.1 ps   52.8 / 37.4 ps
Hold buffers                3,367            2,253            1,881
Tree cells (stage report)   n/a              2,066            2,080
SLVT share                  26.5%            28.2%            20.0%
Setup SS ``func`` (flow)    +1.46 ps         -26.0 ps         -62.1 ps
Global-route overflow       36 edges         n/a              32 edges
=========================== ================ ================ ================

Trial 4's levels at SS (``make clock-levels``, drawn classes): root 50 ps,
centre lines 39 to 56 ps, halves 44 to 54 ps, column nodes 38 to 43 ps, taps
20 to 36 ps, so the taps arrived 200 to 243 ps after the pin. The two centre
lines were routed 127 and 55 um long. That mismatch, and the spine taps'
short lines against 60 um to the row taps, set most of the 73 ps span. Trial
5 moved the centre midway between the two middle columns and gave each line
its own driver, so each level's lines can be routed to one length.

Trials 6 to 10
--------------

Trial 5's setup paths showed the cause of its -62 ps: repair before the ECO
had worked on a clock that the extraction did not show. The router's
estimate of the wide trunk wires put the west half's taps 55 ps early, so
repair left the long write paths from the front end to the bank channels
830 ps long, where release 1.2's layout has them at 761 ps. From trial 6 the
trunk's rule is assigned only ahead of detailed routing, and every estimate
before it sees the trunk at default width, which is within a few ps of the
extraction.

======== =============================================== =========== ============= =========== ========== ==========
Trial    Change                                          Span SS/FF  Latest SS/FF  Lead SS/FF  Setup SS   Power
======== =============================================== =========== ============= =========== ========== ==========
6        rule at detailed routing, common balance target 64.9 / 42.7 411.1 / 268.2 49.2 / 33.7 -0.51 (so) n/a
7        root line on the rule, copies split, ECO 12 ps  n/a         n/a           n/a         -18.6      n/a
7b       as 7, repair margin 10 ps behind the tree       n/a         n/a           n/a         -24.6      n/a
8        ECO balance on the extraction                   54.8 / 28.8 425.3 / 275.5 66.8 / 44.8 -19.7      n/a
9        whole steps, write skew 21 ps, macro lead again n/a         n/a           n/a         -0.1       n/a
9b       as 9, write skew 42 ps (6 threads)              n/a         n/a           n/a         -6.7       n/a
10       as 9, three ECO rounds                          77.7 / 52.8 447.5 / 292.2 50.7 / 35.1 +0.4       128.8 (so)
12       as 10, gates sized by the slew at their loads   65.7 / 41.7 438.9 / 282.2 52.4 / 36.1 +2.6 (so)  126.0 (so)
1.2 tree commit 2b5fda0, release 1.2 tree, folded RTL    77.6 / 53.3 478.4 / 308.3 45.3 / 29.1 +5.2 (so)  125.0 (so)
======== =============================================== =========== ============= =========== ========== ==========

Times are in ps and power in mW at the workload. The clock figures are the
own clock check on the flow's extraction, setup the flow's, and "(so)" marks
the sign-off command's figure (``--only timing`` on trial 6, ``--only
power`` on trial 10, ``--only slack,power,electrical`` on trial 12, a full
run on the last row). Trials 6 to 12 ran at 8 threads, the last row at 7.

- Trial 6 failed sign-off on two counts: setup -0.507 ps on 2 of 32,754
  endpoints, and clock-pin slew of up to 137.5 ps at TT on 14 pins. Those
  pins hang on clock gate copies of fewer than eight registers spread over
  up to 146 um, which the builder leaves unbuffered. From trial 7 such a
  part is split down to single registers, and the worst clock-pin slew is
  44.5 ps. Trial 6 also showed that the pattern for the trunk lines missed
  the root line, which had neither its layers nor its rule.
- Trials 7 and 7b differ from trial 6 before the ECO only in the copies and
  the root line, yet their first global routes read -115 and -120 ps where
  trial 6 read -11 ps, and both ended near -20 ps. In trial 7 the worst
  paths start at the front-end strip's spine tap at 391 to 398 ps and end at
  bank write registers at about 370 ps. Small changes move setup by about
  20 ps from one trial to the next, so no single trial decides an idea.
- Trial 8 pads the early branches again in the ECO's first round, on the
  extracted arrivals. The FF span met 30 ps, but the macros' lead went to
  66.8 / 44.8 ps, since the registers moved and the macros did not, and the
  latest register at FF rose to 275.5 ps from the rounding of the steps.
- Trial 9 pads by whole steps only, sets the macro pairs' lead again on the
  padded registers, and delays the 48 clock gate copies of the bank
  channels' write registers by one step beyond the target. Those registers
  end the longest paths of the block and feed only the macros' inputs. The
  ECO went from -22.6 to -0.05 ps. Two steps (trial 9b) gave -6.7 ps.
- Trial 10 adds a third ECO round, which gained 0.5 ps. The write registers
  arrive 30 ps after the others on average (425 against 395 ps at SS), so
  the span and the latest arrival at FF miss again.

Power
-----

Sign-off's power on trial 10 is 128.8 mW, with 14.5 mW of clock power,
against 125.0 and 10.6 mW for the release 1.2 tree on the same RTL. The
flow's own power report at SS (default activity) splits the tree by group:

=========== =============== ================
Group       Trial 10        Release 1.2 tree
=========== =============== ================
Clock gates 1,045, 10.85 mW 976, 7.60 mW
Builder     615, 6.38 mW    782, 6.18 mW
Balance     956, 2.86 mW    1,219, 3.16 mW
Trunk       45, 0.52 mW     n/a
Macro taps  10, 0.29 mW     10, 0.29 mW
=========== =============== ================

The trunk itself costs 0.5 mW. The clock gate copies cost 3.2 mW more:
994 of the 1,045 are ICGx8DC in the database after the tree stage, though
the stage sizes them x2, x4 or x8DC by their load, while the release 1.2
tree keeps a mix of sizes. A copy of the tree stage stopped right after the
builder shows where: after cloning, 598 copies are ICGx2, 339 ICGx4 and 108
ICGx8DC, and after ``clock_tree_synthesis`` 964 are ICGx8DC, 21
ICGx6p67DC, 41 ICGx5p33DC and 19 ICGx2p67DC. The builder sizes the gates
that it finds below its roots. The savings that the specification expected
("Clock tree") were not reached.

Trial 11 set each copy back to the size of its load right after the
builder (937 copies) and ran from the tree stage at 8 threads. Cell area
fell from 12,830 to 12,213 um2, but the clock-pin slew at TT rose to
106.5 ps on registers of a write-back queue entry (limit 60 ps), setup
ended at -5.8 ps in the flow and global-route overflow at 63 edges.
Sign-off's power (``--only power``) fell to 125.98 mW, with 11.9 mW of
clock power against 14.5 mW in trial 10, so the gate sizes account for
2.8 mW of the drawn trunk's excess. The
small copies cannot drive their registers over the channel lengths that
the builder sized them for. The change was not kept on the main line.

Trial 12 sizes every clock gate and copy once the tree is built, before the
balance, to the smallest of ICGx2 to ICGx8DC whose loads see at most 45 ps
of slew at SS on the router's estimate, as release 1.3 does on its branch
(``runs/release_1_3_power.rst``). It ran from the tree stage at 8 threads (commit 3cdd526).
The sizes came out as 271 ICGx2, 179 ICGx3, 207 ICGx4, 107 ICGx5, 48
ICGx5p33DC, 94 ICGx6p67DC and 139 ICGx8DC. Sign-off (``--only
slack,power,electrical``) read setup +2.6 ps, hold +10.8 ps at FF and 126.04
mW with 12.0 mW of clock power, 2.7 mW under trial 10, and the flow's
clock-pin slew stayed at 44.9 ps at TT. The register span fell to 65.7 /
41.7 ps, the latest register met 450 ps at SS (438.9 ps), and global-route
overflow fell to 30 edges from 265. Hold buffers fell to 1,486. The
change is kept on the main line, and ``runs/views_trunk.sha256`` holds
trial 12's view checksums. The own clock check and ``make trunk-rule``
(still failing on 4 of 27 nets) were run on it, and later the full sign-off
(below).

Trials 13 to 19
---------------

Trials 13 to 19 ran at 8 threads from the tree stage of trial 12, or from
the ECO where only the ECO changed, on the branch ``trial13`` (commit
2e4d6d5). The flow ran to the end in 16 to 18 minutes, so each trial was
judged on the own clock check and the flow's setup on the extraction of the
finished layout. Sign-off was not run on any of them.

======== =============================================== =========== ============= =========== ========== ============
Trial    Change                                          Span SS/FF  Latest SS/FF  Lead SS/FF  Setup SS   Hold buffers
======== =============================================== =========== ============= =========== ========== ============
12       as kept on the main line                        65.7 / 41.7 438.9 / 282.2 52.4 / 36.1 +4.5       1,486
13       HB delay cells in the balance and the ECO       89.2 / 58.7 463.3 / 298.0 44.6 / 30.7 -2.2       1,581
14       HB cells only in front of loads up to 3 fF;     70.1 / 47.2 449.7 / 291.9 47.2 / 32.3 -8.4       1,490
         short trunk lines at default width
15       each padded branch measured again, its last     56.1 / 38.7 420.1 / 272.3 51.3 / 34.8 -20.3      782
         cell swapped for a faster one or removed while
         it ends more than 3 ps past its target
16       (ECO only) early branches below the write       55.6 / 38.6 420.3 / 272.2 51.3 / n/a  -20.5      782
         gates padded to the skewed target
17       BUFx4 as the last, fastest step of the fit      56.5 / 39.7 420.3 / 273.4 51.5 / 35.0 -23.7      783
18       (ECO only) write gates may end 8 ps past their  57.1 / 39.7 421.4 / 273.4 50.2 / 35.0 -20.1      787
         skewed target
19       tree stage's rounds allow half a step past the  61.1 / 40.4 440.6 / 287.5 49.6 / 33.6 -33.6      1,586
         target, as their rounding does
======== =============================================== =========== ============= =========== ========== ============

Setup is the flow's worst slack at SS in ``func``; trial 12's row is its
repeat on this session's build, which gave the same layout. Trial 17 built
the same tree as trial 15, since its faster step was never kept there.

- Trial 13 put release 1.3's HB cells into the balance, and the write
  registers reached 463 ps. In the extraction an HB1xp67 in front of a DC
  clock gate (6 to 7 fF at CLK) took 55 ps and an HB2xp67 65 ps, against the
  28 and 39 ps that hold for loads of 2 to 3 fF. A BUFx2 there took 29 to
  31 ps against 21 ps.
- Trial 14 keeps HB cells off loads above 3 fF. It also leaves the 8 trunk
  lines whose cells stand within 10 um of each other (each spine node and
  its tap) at default width, since the router tapers all of their wire.
- Trial 15 measures each padded branch again and, while it ends more than
  3 ps past its target, swaps its last cell for a faster one or removes it.
  The span and the latest register were the best of any finished trial and
  the hold buffers halved, but setup fell to -20.3 ps. The worst path ends
  at a bank 7 write register behind an ICGx8DC copy that kept no skew: its
  room was 23 ps, the smallest step in front of that gate 29 ps, and the fit
  removed it.
- Trials 16 to 18 tried to give those gates their skew back. No early
  branch below a write gate qualified for padding, BUFx4 was still too slow
  in front of the DC gates (one kept), and 8 ps of tolerance left the
  earliest write register at 371.7 ps. The worst paths then moved to the
  lookup lane's copy register, captured 34 ps earlier than its launch.
- Trial 19 let the tree stage's rounds end half a step past the target, as
  their rounding to the nearest step allows. Setup fell to -33.6 ps.

The fit keeps the balance from overshooting, but it leaves early branches
early, and the setup paths into them lose more than the span gains. Between
trials 12 and 19 the flow's setup moved by 38 ps for clock changes of a few
ps per register, so on the drawn trunk setup cannot be traded against the
span in small steps. No trial of this series was kept.

Trial 20 took only the change to the short trunk lines onto trial 12 and
ran from detailed routing (branch ``trial20``). Setup was +4.6 ps in the
flow, the span 67.7 / 41.5 ps, the latest register 444.7 / 285.3 ps and the
lead 48.9 / 33.7 ps, with 1,413 hold buffers. ``make trunk-rule`` still
failed on 4 of the 19 nets that kept the rule: TAPER pieces of 6.3 and 9.6
um at the centre lines' drivers and of 1.5 and 2.7 um where the bank 3 half
line meets its column nodes, and a 20 nm patch. The router tapers wire well
beyond the pin itself, so leaving the short lines at default width does not
close the check, and the change was not kept.

Trials 21 to 23
---------------

Each ran from trial 12's build (commit 43d13c6, whose views repeat trial
12's) in a build folder of its own, trials 21 and 23 at 7 threads and trial
22 at 8.

Trial 21 (branch ``trial21``, commit b0a1a90) aims at the drawn trunk's
clock power. The sign-off command's per-instance power of trial 12 (at the
workload, TT) puts 6.59 mW in the builder's buffers against 4.44 mW in
release 1.3's, with fewer cells (615 against 782). On trial 12's extraction
(``clkbuf*`` cells, SS), 396 of its 490 leaves are BUFx8 or BUFx12 with a
mean of 5 loads and 12 to 14 um of wire, and drive them at 17 to 18 ps of
slew, where release 1.3's leaves (456 of 700 BUFx4) drive 8 to 11 loads at
23 to 26 ps. Resizing trial 12's finished database by hand, with its
extraction, to the smallest buffer whose loads see at most 30 ps at SS cut
the builder's power at SS with default activity from 5.80 to 4.39 mW, moved
the latest register by less than 2 ps and cost 3.4 ps of setup before any
repair; a limit of 45 ps cut it to 3.96 mW but cost 23.5 ps of setup.
Trial 21 therefore sizes each builder buffer in the tree stage, after the
clock gates and before the balance, to the smallest of BUFx4, BUFx8 and
BUFx12 whose loads see at most 30 ps at SS on the router's estimate (the
leaves first, then the buffers above them from the latest input up).

=========================== ================ ================
Figure                      Trial 12         Trial 21
=========================== ================ ================
Leaves BUFx4 / x8 / x12     94 / 209 / 187   261 / 129 / 100
Upper BUFx4 / x8 / x12      41 / 26 / 58     58 / 43 / 24
Balance cells (final)       1,018            758
Tree groups, SS default     16.39 mW         15.12 mW
 of which builder, balance  5.80, 2.30 mW    4.98, 1.77 mW
Setup after the tree stage  -78.6 ps         -130.5 ps
Setup, finished (flow)      +4.5 ps          -39.8 ps (-3,452)
Global-route overflow       30 edges         546 edges
Span SS / FF                65.7 / 41.7 ps   62.2 / 43.4 ps
Latest SS / FF              438.9 / 282.2 ps 441.1 / 285.2 ps
Macro lead SS / FF          52.4 / 36.1 ps   57.8 / 38.7 ps
Hold buffers                1,486            1,590
SLVT share                  11.9%            19.5%
DRC markers after the ECO   0                1 (M7 rect-only rule, a trunk net)
=========================== ================ ================

The tree's own power fell by 1.3 mW at SS with default activity, and the
balance needed 260 fewer buffers. But setup was already 52 ps worse after
the tree stage's repair, with the balance ending at about the same
arrivals (386.7 to 435.5 ps against 385.6 to 433.9 ps). The repair left
long paths unrepaired that trial 12's repair had mended, the later stages
added about 1,000 repair cells, global routing overflowed on 546 edges and
the ECO stopped at -35.8 ps. The 20 worst paths of the finished layout, at -26.3 to -39.8 ps, end at
registers of the kinds that end trial 12's list at +4.5 to +7.9 ps: the bank
channels' address and write registers, the copy and stage registers, and the
hash stage behind the receiver. Sign-off
was not run, since setup missed by far, and the change was not kept. How
much of the loss is the smaller buffers' and how much the spread from trial
to trial was not separated. A second sample at another thread count gives
none: trial 12 run again from the tree stage at 7 threads wrote the same
detailed-routing and final DEF as at 8 threads.

Trial 23 (branch ``trial23``, commit 338af50) moved the same sizing into the
ECO's first round on trial 12's routed block, on the extraction and ahead
of the ECO's balance, so that the tree stage and the routing stay trial
12's. It ran from detailed routing at 7 threads. The sizes came out 322 /
120 / 48 leaves and 70 / 34 / 21 upper buffers (BUFx4 / x8 / x12). The
first round's repair reached +2.0 ps on its estimate, but the reroute of
the resized cells' nets, 615 clock nets among the repaired ones, left -28.9
ps, and the later rounds ended at -16.8 ps (-451 ps in all). The tree's
groups fell from 16.39 to 15.08 mW at SS with default activity (builder
4.54 mW), the span read 64.5 / 45.6 ps, the latest register 439.9 / 285.2
ps and the lead 55.7 / 37.0 ps, with 1,581 hold buffers and 30 overflow
edges. Sign-off was not run, and the change was not kept.

On both trials the smaller buffers cut about 1.3 mW of the tree's power at
SS with default activity. The by-hand resizing of trial 12 cut 1.41 mW
there, which scales to about 1.6 mW at the workload by the builder's two
figures (6.59 mW at sign-off against 5.80 mW at SS). With the HB cells' 0.19 mW of release 1.3's
split run (``runs/release_1_3_power.rst``), the drawn trunk would still end
near 124.3 mW against the goal of 123.5 mW, before any setup it costs; its
own 45 LVT trunk drivers and wide lines take 0.6 mW at the workload, which
release 1.3's tree does not spend.

Trial 22 (branch ``trial22``, commit 1f93c5f) let setup repair on the
global routes give long late nets a wider spacing (an option of the router,
named in ``tools/README.rst``), for the long write paths across the die. The detailed-routing DEF came out identical to trial 12's,
so the option changed no net, and the run was stopped in its last stage.

Shared clock on the worst paths
-------------------------------

The 300 worst setup paths at SS (one per endpoint), timed by OpenROAD on
each finished database with its extraction, were read for the clock
reconvergence pessimism that the timer gives back on the launch and capture
clocks' common part:

=================================== ================ ================
Figure                              Trial 12         Release 1.3 (P3)
=================================== ================ ================
Slack of the 300 paths              -1.6 to +12.9 ps +7.9 to +13.5 ps
Pessimism given back, median        6.1 ps           14.1 ps
 of the worst 50, mean              7.9 ps           15.2 ps
=================================== ================ ================

On the drawn trunk most worst paths run between registers under the two
centre lines, whose clocks share only the pin and the root buffer, so 6.1
ps comes back; release 1.3's builder tree shares about 140 ps of its upper
levels on its worst paths, so 14.1 ps comes back. With 5% on each side, the
variation that such a path pays is about a tenth of the unshared latency
less the pessimism given back: about 32 ps on trial 12 (latencies near 390
and 375 ps) and about 31 ps on release 1.3 (near 460 and 440 ps), so the two
trees pay about the same, the trunk through less sharing and release 1.3
through more latency. Setup on the drawn trunk gains only where the latency
below the centre lines falls (about 340 ps, of which some 185 ps lie below
the taps), not from a longer shared root line, which adds as much latency as
it shares.

Trial 12, full sign-off
-----------------------

The sign-off command ran in full (``signoff run signoff/mesolite_spr.toml
-j 8``, without ``--record``) on a build of commit 43d13c6, whose hand-off
views repeat ``runs/views_trunk.sha256``, so the layout is trial 12's. It
took 54 minutes. Excerpt:

.. code-block:: text

   OPEN  goals        4 of 6 items passed, 0 s
           fail setup_slack_ns: 0.002609 (at least 0.01)
           fail power_mw: 126.04 (at most 123.5)
   PASS  clocks       10 of 10 items passed, 3220 s
   PASS  ir           2 of 2 items passed, 1415 s
   SIGNOFF OPEN mesolite_spr (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the two goals passed: hold +10.76 ps, clock-pin slew 44.9
ps at TT, port skew 18.9 ps at SS in ``func``, IR drop 0.84% on VDD and
1.29% on VSS, clock power 12.04 mW. The own checks on the same build passed
but for the clock tree check (the figures of trial 12 above) and ``make
trunk-rule``.

Decision
--------

No trial of the drawn trunk met setup with margin, and its power is 3.8 mW
above the release 1.2 tree's. The release 1.2 tree on the folded RTL gave
SIGNOFF PASS in its own build (+5.2 ps, 125.0 mW), so release 1.3 is that
layout, first built on the branch ``release-1.3`` and, in its third build,
on the main line (``doc/release.rst``). The drawn trunk stays buildable on
the main line with the setting ``clock_distribution`` at ``trunk``.

Open
----

- No finished trial met the span at either corner with setup above +5 ps
  in the flow. Trial 12 (+2.6 ps at sign-off) keeps the write registers 21
  ps late for setup, which costs the span that the balance wins, and trial
  15 (56.1 / 38.7 ps) lost 20 ps of setup.
- Setup moves by 20 to 38 ps between trials for clock changes of a few ps
  per register, more than any single change gains.
- The HB cells' delays depend on their load. In front of the DC clock gates
  no delay cell gives less than 27 ps, so a room of 20 to 25 ps there is
  either left or overshot.
- ``make trunk-rule`` fails on trials 12 and 20: the router leaves TAPER
  wire up to 10 um long at the centre lines' drivers and where half lines
  meet their column nodes.
- Global routing of trials 7 to 10 left 265 edges over capacity, trials 12
  to 20 28 to 48. Detailed routing was clean on every trial.
