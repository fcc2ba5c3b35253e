Clock distribution of release 1.3
=================================

Release 1.3 replaces the tree builder's upper tree with a trunk drawn from
the floorplan (specification, "Clock tree"). This record holds the per-level
diagnosis of release 1.2's tree, each trial of the drawn trunk and what it
decided. The figures of the trials are from the flow on this session's
build of the main line at commits up to 974094b (the walk-stall function
folded into the RTL). Sign-off was not run on any of them.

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

Open
----

- Setup in trial 5 is -62 ps in the flow's own extraction after the routed
  ECO (-52.5 ps at global routing, -57.6 ps after the ECO's first round). Its
  paths were not read yet. Repair before the ECO works on the router's
  estimate, which puts the trunk's wide wires far too slow, so repair chased
  skew that the extraction does not show; this is the first cause to check.
- The FF span (47.3 ps) and the FF lead (37.4 ps) still miss 30 and 28 to
  36 ps. The balance steps are BUFx2 SLVT cells of 23 to 31 ps at SS, about
  the whole SS span budget, so a finer step is the next change.
- ``make trunk-rule`` fails on trial 5: 10 of 27 trunk nets have TAPER
  pieces other than pin stubs, most of them single vias or patches of no
  length beside a rule-routed wire, and pieces of about 3 um at a pin. The
  trunk's wire is on the rule (about 1,200 um against 14 um TAPER in trial 4).
  Whether those pieces are faults or the check's stub rule is too narrow was
  not decided.
- The Vt recovery stage was not part of these runs (``runs/vt_recovery.rst``).
- Sign-off, the hand-off views and the own checks other than the clock check
  were not run on trials 4 and 5.
