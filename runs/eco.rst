Port buffers, scan_en tree and routed ECO
=========================================

After the first full sign-off run we changed repair so that it buffers every
port and sees the scan_en tree (case analysis removed), and added the ECO
stage ``6_0_eco`` on the routed database (flow of commit 44e9fde). The ECO
extracts with the kit's RC rules, repairs setup, then hold in both modes,
then setup again with unchanged cells locked, destroys and reroutes only the
nets that changed, and checks DRC. It changed about 3,060 cells and
rerouted 5,960 nets.

Figures from the flow's own extraction, ``func`` unless noted:

================================== ============ ============
Figure                             Before       After
================================== ============ ============
Setup at SS                        -2.5 ps      +3.7 ps
Setup at SS, shift                 +7,192 ps    +7,423 ps
Hold at FF                         +6.2 ps      +9.4 ps
Hold at SS                         +21.2 ps     +20.4 ps
Slew violations (shift report)     165          0
Unbuffered ports                   101          0
Global-route overflow (edges)      108          159
Router DRC markers                 0            0
Cells                              79,758       85,379
Cell area                          12,288 um2   12,709 um2
SLVT share                         24.2%        21.6%
Hold buffers                       8,549        13,228
================================== ============ ============

Per stage in the new run: setup at SS -39.7 ps after the tree, -128.9 ps
after shift hold repair (shift hold buffers land on func paths), -21.0 ps
at global route, -0.2 ps routed and +3.7 ps after the ECO.

What failed or went unchecked:

- Overflow rose from 108 to 159 edges. Soft blockages across the spine at x
  120 to 160 um and 178 to 192 um cut it to 89 edges but moved the hot spots
  west and cost 16 ps of routed setup, so they were taken out again. The
  router reports free tracks on every over-capacity edge and detailed
  routing is clean, but the rule that global routing reach zero overflow
  first is still not met. More spine height is the likely fix.
- Hold buffers grew by 2,450 in the ECO, mostly at macro inputs, and FF
  hold ends at 9.4 ps, short of the 10 ps aimed at.
- The worst setup path now runs through an SLVT port buffer on
  ``req_data[14]``.

ECO rounds on the balanced tree
-------------------------------

With the balanced clock tree of ``clock_structure.rst`` the routed layout
came to the ECO at -34.5 ps of setup at SS, on paths from the cursor lane and
the queue in the spine to the address and write-data registers of the far
east banks. The balance took away the skew that had favoured them: the
launch register now arrives about 20 ps after the capture register, where
the old tree had them the other way round. The ECO repairs from the
extraction of the routed layout, then reroutes the nets that it changed,
which takes part of its gain back.

======================================== ============ ============= ============
Run (``6_0_eco``, setup at SS)           Repair       After reroute Kept
======================================== ============ ============= ============
One round, setup margin 5 ps             -13.0 ps     -12.0 ps      no
One round, margin 15 ps                  -10.5 ps     -17.9 ps      no
One round, speed priced low in area      -9.9 ps      -16.8 ps      no
Two rounds, margin 5 ps                  -6.7 ps      -7.2 ps       yes
Three rounds, margin 5 ps                -7.2 ps      -7.1 ps       no
======================================== ============ ============= ============

The second round repairs from the first round's extraction, so what the
reroute took back is seen and repaired again. A third round gained nothing:
the repair reports that further steps cost more area than the timing is
worth at its price, and the remaining paths are long spine-to-bank wires
whose slack depends on the clock arrival at their two ends. Hold at FF stays
at +11.3 ps. A larger margin or a lower price for speed gave more on the
repair's own estimate but lost more in the reroute, so neither was kept.

Setup at SS is left at -7.2 ps (total -247 ps) in the flow's own
extraction; sign-off reads -17.6 ps on 99 endpoints (``closing_signoff.rst``). Closing it needs clock arrival that
favours these paths (delay on the capture leaves of the far banks' channel
registers), which the ECO does not touch, since the tree is held as the
balance left it.
