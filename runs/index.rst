Runs
====

One row per layout run that decided something. Times are at SS in ``func``
unless noted; hold is at SS with ideal clocks before the clock tree.

======================== ======== =========== ======== ========== ========== ======== ===== ============
Run                      RTL      Stage       WNS (ps) TNS (ps)   Hold (ps)  Overflow DRC   Cell area
======================== ======== =========== ======== ========== ========== ======== ===== ============
first_placement (RVT)    308d14a  placed      -183.6   -227,231   +2.4 ideal n/a      n/a   8,225 um2
first_placement (SLVT)   294aa6e  placed      +9.0     0          +2.7 ideal n/a      n/a   8,063 um2
first_route              294aa6e  routed      -2.5     -2.5       +6.2 FF    111      0     12,288 um2
first_signoff            294aa6e  sign-off    -21.1    -65.7      +3.5       n/a      0     12,036 um2
eco                      294aa6e  ECO routed  +3.7     0          +9.4 FF    159      0     12,709 um2
clock_slew               294aa6e  ECO routed  +6.2     0          +11.1 FF   74       0     12,768 um2
second_signoff           294aa6e  sign-off    -3.2     -3.2       +0.7       n/a      0     12,712 um2
final_partial            294aa6e  sign-off    +5.6     0          +5.8 FF    n/a      0     12,768 um2
overflow (no swelling)   294aa6e  global rt   -206.8   n/a        +7.0 FF    242      n/a   n/a
overflow (swelling 1.5)  294aa6e  routed      -25.0    n/a        +10.3 FF   40       0     n/a
overflow (MATCH pocket)  294aa6e  global rt   -124.7   n/a        +4.4 FF    51       n/a   n/a
clock (placement est.)   294aa6e  global rt   -74.1    -4,492.9   +10.3 FF   168      n/a   12,276 um2
clock (rule on delays)   294aa6e  global rt   -32.1    -1,383.0   +10.6 FF   293      n/a   12,603 um2
clock_structure          294aa6e  ECO routed  -7.2     -247.1     +11.2 FF   95       0     12,510 um2
closing_signoff          294aa6e  sign-off    -17.6    -404       +11.0      95       0     12,514 um2
correlation (ECO)        294aa6e  ECO routed  -22.3    -1,382.0   +11.0 FF   95       0     12,505 um2
correlation (sign-off)   294aa6e  sign-off    -22.3    -1,332     +11.0      95       0     n/a
power_grid (spine vias)  294aa6e  ECO routed  -6.2     -45.9      +10.6 FF   45       0     12,541 um2
spine (A, 221 um box)    294aa6e  placed      n/a      n/a        n/a        n/a      n/a   n/a
spine (B, whole spine)   294aa6e  placed      -743.6   n/a        n/a        n/a      n/a   n/a
front end (C, region)    294aa6e  global rt   -295.8   n/a        n/a        n/a      n/a   n/a
hold order (D)           294aa6e  global rt   -16.2    n/a        +10.5 FF   64       n/a   n/a
release 1.1 flow (E)     294aa6e  ECO routed  +4.3     0          +11.4 FF   36       0     n/a
release 1.1 (E, slack)   294aa6e  sign-off    met      0          met        36       n/a   n/a
provable CRC             crc form ECO routed  -4.5     -40.1      +10.2 FF   n/a      n/a   n/a
release_signoff (1.1)    294aa6e  sign-off    +2.2     0          +11.4      36       0     12,468 um2
walk stall (one leaf)    eco 1.2  ECO routed  -4.2     n/a        +11.4 FF   n/a      0     n/a
walk stall (leaf rule)   eco 1.2  ECO routed  -6.0     n/a        +11.4 FF   n/a      0     n/a
walk stall (leaf margin) eco 1.2  sign-off    +1.9     0          +11.4      n/a      0     n/a
release 1.2 flow         eco 1.2  ECO routed  +1.5     0          +11.4 FF   n/a      0     n/a
release_signoff (1.2)    eco 1.2  sign-off    +1.8     0          +11.4      n/a      0     12,493 um2
vt_recovery              eco 1.2  Vt recovery +2.0     0          +11.4 FF   n/a      n/a   12,490 um2
clock (1.2 by level)     eco 1.2  sign-off    +1.8     0          +11.4 FF   36       0     n/a
clock trial 4            2b5fda0  routed      -26.0    n/a        +10.9 FF   n/a      n/a   12,794 um2
clock trial 5            2b5fda0  routed      -62.1    n/a        +10.7 FF   32       n/a   n/a
clock trial 6            2b5fda0  routed      -0.5     -0.8       +12.4 FF   43       0     12,451 um2
clock trial 6 (slack)    2b5fda0  sign-off    -0.5     -0.6       +12.4      43       n/a   n/a
clock trial 8            2b5fda0  routed      -19.7    -898.0     n/a        265      0     n/a
clock trial 10           2b5fda0  routed      +0.4     0          +10.5 FF   265      0     12,830 um2
clock trial 11           2b5fda0  routed      -5.8     -49.3      +10.1 FF   63       0     12,213 um2
clock trial 12           2b5fda0  routed      +4.5     0          +10.8 FF   30       0     12,245 um2
clock trial 12 (so)      2b5fda0  sign-off    +2.6     0          +10.8      30       n/a   n/a
clock trial 13           2b5fda0  routed      -2.2     -9.7       +10.0 FF   48       0     12,168 um2
clock trial 14           2b5fda0  routed      -8.4     -198.2     +10.3 FF   28       0     12,253 um2
clock trial 15           2b5fda0  routed      -20.3    -1,168.9   +10.1 FF   30       0     12,090 um2
clock trial 17           2b5fda0  routed      -23.7    -1,788.2   +10.1 FF   30       0     12,089 um2
clock trial 18           2b5fda0  routed      -20.1    -1,290.0   +10.1 FF   30       0     12,089 um2
clock trial 19           2b5fda0  routed      -33.6    -3,217.4   +11.5 FF   40       0     12,384 um2
clock trial 20           2b5fda0  routed      +4.6     0          +10.0 FF   30       0     12,233 um2
clock trial 21           2b5fda0  routed      -39.8    -3,452.0   +10.5 FF   546      1     12,333 um2
clock trial 23           2b5fda0  routed      -16.8    -451.2     +10.2 FF   30       0     12,218 um2
1.2 tree, folded RTL     2b5fda0  sign-off    +5.2     0          +10.1      33       0     12,442 um2
release_signoff (1.3a)   2b5fda0  sign-off    +5.2     0          +10.1      33       0     12,442 um2
power P1 (ECO, Vt)       2b5fda0  sign-off    +3.9     0          +10.2      33       n/a   12,439 um2
power P2 (gates, HB)     2b5fda0  sign-off    +0.3     0          +10.0      38       n/a   12,433 um2
power S (gates alone)    2b5fda0  sign-off    -5.4     -12.5      +12.1      140      0     12,210 um2
power P3 (write skew)    2b5fda0  sign-off    +11.2    0          +10.1      44       n/a   12,212 um2
power P4 (macro taps)    2b5fda0  routed      +9.8     0          +10.0 FF   40       0     12,273 um2
power P5 (tap nets)      2b5fda0  routed      +6.6     0          +10.7 FF   40       0     12,345 um2
power P6 (isolated taps) 2b5fda0  routed      +8.2     0          +11.3 FF   34       0     12,071 um2
power P6 (sign-off)      2b5fda0  sign-off    +7.8     0          +11.2      34       n/a   n/a
power P7 (taps at 57)    2b5fda0  routed      +11.4    0          +10.0 FF   41       0     12,084 um2
power P8 (taps at 55)    2b5fda0  routed      +2.8     0          +10.2 FF   36       0     12,135 um2
release_signoff (1.3)    2b5fda0  sign-off    +11.2    0          +10.1      44       0     12,216 um2
release 1.3, main line   2b5fda0  sign-off    +11.2    0          +10.1      44       0     12,216 um2
release_signoff (1.3c)   2b5fda0  sign-off    +11.3    0          +10.0      41       0     12,088 um2
1.4 first build          ed8384d  routed      +9.2     0          +10.4 FF   69       0     12,030 um2
1.4 first build (slack)  ed8384d  sign-off    +5.9     0          +10.4      69       n/a   n/a
1.4 hold trim            ed8384d  routed      +11.8    0          +10.4 FF   69       0     n/a
1.4 port margin          ed8384d  routed      +12.0    0          +10.4 FF   69       0     12,030 um2
release_signoff (1.4)    ed8384d  sign-off    +12.0    0          +10.4      69       0     12,033 um2
======================== ======== =========== ======== ========== ========== ======== ===== ============

Records: ``descriptor_count.rst`` (``PATHS`` at the first synthesis),
``first_placement.rst``, ``first_route.rst``, ``first_signoff.rst``,
``eco.rst``, ``clock_slew.rst``, ``second_signoff.rst``,
``global_route_overflow.rst`` (the three overflow rows),
``clock_structure.rst`` (the clock rows), ``closing_signoff.rst`` and
``timing_correlation.rst`` (the correlation rows, sign-off by ``--only
slack``), ``power_grid.rst``, ``spine_placement.rst`` (runs A to E and the
tap runs), ``equivalence.rst`` (the provable CRC),
``release_signoff.rst``, ``walk_stall_netlist_patch.rst`` (the release
1.2 netlist patch) and ``walk_stall_eco.rst`` (the release 1.2 layout and
sign-off rows; RTL ``eco 1.2`` is release 1.1's RTL with
``eco/walk_stall.patch``, and the first three rows are the ECO's own runs
before its final scan and clock-leaf rules). ``vt_recovery.rst`` has the Vt
recovery stage on the routed release 1.2 database before fill, and
``clock_distribution.rst`` the release 1.2 tree by level and the trials of
the drawn trunk (RTL 2b5fda0 is the folded walk-stall function; trial 5's
scripts are those of commit 985b5ee, trial 10's those of commit d8d38ca,
trial 12's those of commit 3cdd526, trials 13 to 19's those of commit
2e4d6d5 on the branch ``trial13`` with the settings of each trial, trial
16 left out since only its ECO changed and its figures are trial 15's
within 0.2 ps, trial 20's those of the branch ``trial20``, trial 21's
those of commit b0a1a90 on the branch ``trial21``, trial 23's those of
commit 338af50 on the branch ``trial23``,
and the last two rows are commit 2b5fda0's flow, the build of release 1.3,
first in a build folder of its own and then as ``make signoff`` on a clean
clone of the branch commit 3fc17e9, the first build of release 1.3).
``release_1_3_power.rst`` has the trials P1 to P5 of the second build, run
from that build's detailed placement with the branch's scripts up to commit
8f44ae7 (P5 with those of commit 42829ce on the branch ``rel13-p5``, which
builds the same tree from the main line's scripts), and its ``make signoff`` on a clean clone of 8f44ae7, whose layout
is P3's, the row after it ``make signoff`` on a clean clone of the main
line's commit c5fd919, which builds the same layout, and the last row the
third build's ``make signoff`` on a clean clone of commit 0b18edd, whose
layout is P7's; ``release_1_4.rst`` has release 1.4's first build (the flow
of ed8384d), the hold trim (commit 4edf822) and the port margin (commit
9494609) run from that build's routed database, and the release's ``make
signoff`` on a clean clone of 9494609; sign-off ran ``--only
slack,power,clocks,electrical`` on P1 to P3 and P7, on P6 until its clocks
check was stopped, and on the split run S (branch ``rel13-split``, commit 2d3938a). Figures of the sign-off rows are the
sign-off command's, those of the global-route rows the flow's global-route
estimates, and the others the flow's own extraction, which from the
correlation rows on is OpenROAD's.
