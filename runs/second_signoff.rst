Second full sign-off run and the final partial run
==================================================

Second full run
---------------

The sign-off command ran in full on the layout of commit 44e9fde (port
buffers, repaired scan_en tree, routed ECO), in both modes at SS, TT and FF,
in 52 minutes on eight cores. Verdict: SIGNOFF FAIL, 26 checks passed.

::

   FAIL  slack     fail setup/func/SS: -0.003159 ns (at least 0), req_data[14] to receiver.port_request[14]$_DFF_P_/D;
                   1 of 31855 endpoints miss, by 0.003159 ns in all
   FAIL  clocks    fail slew/func/TT: 80.877 ps (at most 60), core.bank[6].channel.write_data[55]$_DFF_P_/CLK; 383 of 14650 pins over
   ERROR record    runs/signoff.csv has no row for mesolite_spr

Structure, electrical, power and IR now pass: the ignored request bits are
listed, every port has a buffer, no pin is over its slew limit, the workload
gives 117.8 mW (100.2 mW of it in the macros, in a power-only run on the
layout of 114531e) and the static drop is 0.61% (4.3 mV) on the worse rail with the supply fed over the 29 M7 pin shapes. The
macros' power rests on their typical-only Liberty and the specification's
figures, so power and drop are estimates. Hold is met at every corner
(worst +0.7 ps).

Final partial run
-----------------

The clock-leaf fix (``clock_slew.rst``) changed the tree, so the layout of
commit 09e6fcf was run again for the checks that the tree and routing
decide: slack, clocks, electrical, routing, DRC and LVS, with ``--record``.

========= ======== ======== ======== ======== ======== ========
Mode      Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
========= ======== ======== ======== ======== ======== ========
func      +5.6 ps  +97.6 ps +141 ps  +34.3 ps +21.2 ps +5.8 ps
shift     +7.42 ns +8.11 ns +8.48 ns +34.3 ps +21.2 ps +5.8 ps
========= ======== ======== ======== ======== ======== ========

Slack, clocks (clock-pin slew at TT, port registers near the mean arrival),
electrical, routing, DRC (131 of 651 windows, no marker beyond the stock
classes) and LVS pass. The run failed only on its pending rows for slack and
clock slew, which nothing fails under any more and which are now removed,
and on ``record``, whose first four figures it wrote to
``runs/signoff.csv``. Gate-level simulation, equivalence, power, IR and the
constraint audits were not run on this layout.

Own checks on the same layout: SLVT 28.1% of 84,447 cells; core 307.2 x
204.9 um at 53.0% starting utilization; scan shift through all eight chains
(1,831 or 1,832 stages, no wrong bit); no unknown control output after reset
on the routed netlist; the macros' clock pins arrive 26.9 ps before the
registers' mean; the register clock arrivals span 187.7 ps at SS, over the
own check's 50 ps.
