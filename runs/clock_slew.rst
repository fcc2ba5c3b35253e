Clock-pin slew at typical
=========================

The first full sign-off run failed its clocks check on the kit's 60 ps
clock-pin slew limit at TT, in both modes::

  fail slew/func/TT: 82.196 ps (at most 60), core.bank[6].channel.write_data[188]$_DFF_P_/CLK; 369 of 14650 pins over
  fail slew/shift/TT: the same

The flow loaded only the SS and FF libraries, so none of its reports showed
this. The stage report now reads the TT libraries into a scene of its own
after its other reports and adds two lines to each summary::

  clock_slew_typical_ps 43.7 core.bank[4].channel.read_data[183]$_DFF_P_/CLK
  clock_pins_over_60ps_typical 0 of 14670

The count takes every register and macro clock pin (``all_registers
-clock_pins``), which is sign-off's 14,650 register pins and the 20 macro
pins.

Cause
-----

We timed the routed ``6_1_finish`` database at TT and grouped the failing
pins by the net that drives them. Almost all sat on the leaves behind the
``write_gate`` and ``read_gate`` clock gates of the bank channels, with 26 to
34 registers each and a span of 80 to 90 um::

  79.3 ps  clknet_leaf_5__017000_  BUFx12  fanout 34  bbox 89.9 um
  74.5 ps  clknet_leaf_7__017000_  BUFx12  fanout 34  bbox 88.7 um
  68.6 ps  clknet_leaf_7__017001_  BUFx12  fanout 31  bbox 89.4 um

``_017000_`` is the gated clock of ``core.bank[6].channel.write_gate.icg``.
The gate sits at the channel mouth (y 85.3 um), and so did every one of its
nine leaf buffers, while their registers fill the channel from y 1 to 85 um.
The tree builder keeps its cells out of the bank regions, which the legalizer
treats as fences, so each leaf drove up to 80 um of wire down the channel. Of
the 913 leaves, 107 stood more than 20 um from the middle of their loads.
Smaller clusters (``-sink_clustering_size 20``,
``-sink_clustering_max_diameter 40``) and ``-max_sink_slew`` left the leaves
at the mouth, added 300 to 400 buffers and cost setup.

The 20 macro clock pins were also over the limit (86 to 88 ps), on the
BUFx4 that each macro pair hangs on.

Fix
---

- ``4_1_cts.tcl`` moves every leaf buffer that lies more than
  ``clock_leaf_reach`` (20 um) from the middle of its loads to that point,
  before the first legalization, which then takes the buffer into the bank
  region. 106 leaves moved. The long wire is now on the leaf inputs.
- ``sram_clock_buffer`` is BUFx12.
- ``stage_report.tcl`` reports the TT figure, with ``clock_slew_limit`` under
  REPORTS in ``settings.tcl`` and ``TYPICAL_LIBERTY`` in the Makefile.

Results
-------

Figures from the flow's own extraction on ``6_1_finish``, ``func`` unless
noted. The flow was rerun from ``4_1_cts`` through ``make final handoff
route-report``.

================================== ================= =================
Figure                             Before            After
================================== ================= =================
Clock-pin slew at TT, worst        88.1 ps           43.7 ps
Clock pins over 60 ps at TT        380 of 14,670     0 of 14,670
Setup at SS                        +3.7 ps           +6.2 ps
Setup at SS, shift                 +7,423 ps         +7,379 ps
Hold at FF                         +9.4 ps           +11.1 ps
Hold at SS                         +20.4 ps          +35.2 ps
Setup skew at SS                   285.2 ps          273.4 ps
Slew violations (shift report)     0                 0
Global-route overflow (edges)      159               74
Router DRC markers                 0                 0
Cells                              85,379            84,368
Cell area                          12,709 um2        12,768 um2
SLVT share                         21.6%             28.1%
Hold buffers                       13,228            12,559
================================== ================= =================

Per stage in the new run: setup at SS -38.3 ps after the tree, -150.3 ps
after shift hold repair, -30.0 ps at global route, +9.7 ps routed and
+6.2 ps after the ECO.

What failed or went unchecked:

- The clock gates' own clock pins are not in the count. At TT two are still
  over or near the limit: ``core.bank[4].channel.read_gate.icg`` at 64.7 ps
  and ``core.bank[1].channel.write_gate.icg`` at 58.6 ps. The first hangs on
  ``clknet_leaf_12_clk``, a BUFx4 whose net (129 um) also carries the bank4
  macro tap, the second on a leaf that feeds the write gates of two channels
  114 um apart.
- The bank4 macro pair arrives 36 ps after its goal (``4_1_sram_taps.txt``),
  well outside the 10 ps tolerance.
- The SLVT share rose from 21.6% to 28.1%. It is still under the 35% limit.
- Sign-off has not been rerun on this layout.
