Integration notes
=================

Mesolite-SPR is delivered as a hardened flat block for the gateway's chip
top, which places four copies, one behind each ingress pipeline. These notes
give what the top needs to place, connect, time and verify it.

Views
-----

Release 1.4 has release 1.2's pins and release 1.3's function with two
mends of the walk status and walk-end order (interface notes, Status
registers and Migration), built from synthesis with the flow's default
clock distribution. ``make handoff`` writes its views into
``build/mesolite_spr/handoff/``. The figures below are those of release 1.4
unless they name another build or release. The ``clk`` pin stays where
releases 1.1 to 1.3 have it. The drawn trunk, which the flow builds only when its
settings ask for it, moves the pin below the south member table; no release
has that position.

================================= ==============================================
File                              Contents
================================= ==============================================
``mesolite_spr.gds``              Layout with fill and the kit's cells merged,
                                  the macros as empty named cells
``mesolite_spr.lef``              Abstract: outline, pins, obstructions on M1 to
                                  M7, supply pins on M7
``mesolite_spr.v``                Netlist with scan and the macros as instances,
                                  without fill, tap and decap cells
``mesolite_spr_slow.lib``         Timing view at SS 0.63 V 100 C
``mesolite_spr_typical.lib``      Timing view at TT 0.70 V 25 C
``mesolite_spr_fast.lib``         Timing view at FF 0.77 V 0 C
``mesolite_spr_slow.spef``        Parasitics for each corner. The kit has one
``mesolite_spr_typical.spef``     set of extraction rules, so the three files
``mesolite_spr_fast.spef``        hold the same extraction.
``mesolite_spr_func.sdc``         Constraints of the ``func`` mode
``mesolite_spr_shift.sdc``        Constraints of the ``shift`` mode
``mesolite_spr_scan_chains.txt``  Chain order as built: chain, position from
                                  ``scan_in``, flop
================================= ==============================================

Each timing view is written in a session that loads only its own corner,
from constraints without driving cells. With several corners loaded, a fast
view can take the slow corner's clock-to-output, and a driving cell on the
clock port would be counted into every arc. The macros have a typical view
only, which serves all three corners.

The delay arcs of a view (clock to output and the clock-tree paths) carry no
on-chip-variation derate, so the top must apply its own derate to them. The
setup and hold checks already hold the block's derate of 5% (10% on the
macros).

The two SDC files give the port budgets as the top sees them. Every delay
counts from the clock's edge with an ideal clock, which stands for the mean
clock arrival at the block's registers, so no pin inside the block is named.
They have no driving cells, because the top drives the ports from its own
netlist.

``make check-views`` compares the views with each other and with the
layout, and ``make signoff`` runs it with the own checks. It fails when any
of these differ:

- the ports, directions and bus widths of the RTL top, the LEF, each timing
  view and the netlist
- the edge of each LEF pin and its edge in the Ports table of Mesolite-SPR
  interface
- the netlist's instance count and that of the routed database less its
  physical-only cells
- the GDS top cell and outline and those of the LEF, and the macros as
  empty cells in the GDS
- each setup, hold and clock-to-output arc of a view and the block's own
  timing of that port at that corner, by more than 2 ps

Placement and pins
------------------

- The outline is 309.312 x 207.120 um (core 307.152 x 204.960 um, 1.08 um
  in from the die edge), a rectangle of 1.49:1. The top places the four
  copies with their west edge, which carries the lookup links, facing the
  match-action stage.
- The abstract obstructs M1 to M7 over the whole block, so the top routes
  over it on M8 and M9 only. It needs no halo beyond its own spacing rules:
  the pins lie on the die edge and the block keeps its cells 1.08 um inside.
- Pins by edge, as the LEF gives them:

  ====== ====== =========================================================
  Edge   Layer  Pins
  ====== ====== =========================================================
  west   M4     195 pins (``req_*``, ``rsp_*``) from y 3.1 to 204.0 um.
                The pin placer ordered them by their port registers, so
                request and result bits interleave; the LEF gives each
                pin's place.
  south  M5     37 pins from x 3.1 to 39.0 um, west to east:
                ``scan_in[0..7]``, ``clk``, ``scan_out[0..7]``,
                ``scan_en``, ``evt_data`` (bits 0, 10 to 15, 1 to 9),
                ``evt_ready``, ``evt_valid``, ``rst_n``
  ====== ====== =========================================================

- The supply pins are the M7 straps of the block's grid, ``VDD`` and ``VSS``
  in turn at a 10.8 um pitch across the whole width, 0.544 um wide. The
  top's M8 straps cross them and connect with vias.
- The 20 macros have no layout in the kit. The GDS holds them as empty
  cells, which the top's GDS merge must fill or keep as black boxes in the
  same way.

Clock
-----

- One clock, ``clk``, at 889 ps. The top delivers it to the south-edge pin.
  Scan shift runs on the same pin at 10 ns.
- Insertion delay from the ``clk`` pin to the registers, as a mean arrival
  in the sign-off run of release 1.4: 408.5 ps at SS, 313.2 ps at TT and
  261.1 ps at FF (release 1.3's third build 414.8, 318.7 and 265.9 ps;
  release 1.2 386.9, 296.5 and 247.3 ps). The top balances its own tree to
  these figures. The timing views carry the same latency in their arcs.
- The registers on port paths lie within 25.2 ps of their mean arrival at
  SS and 17.3 ps at FF (release 1.3's third build 15.1 and 9.5 ps, release
  1.2 43.0 ps), which is what the port budgets count from.
- Inside the block the register arrivals span 76.2 ps at SS and 57.6 ps at
  FF (own clock check, against budgets of 50 and 30 ps that are not met).
  About 21 ps of the span is a deliberate skew: the bank channels' write
  registers are clocked that much after the balance target. The macros'
  clock pins arrive 47.7 ps at SS and 35.6 ps at FF before the registers'
  mean, against 48 to 60 and 28 to 36 ps (see the specification's clock
  budgets), so the SS lead is 0.3 ps under its band and the FF lead above
  the 28 ps that the macros' hold needs. Setup and hold pass at sign-off at every corner
  with these arrivals.
- The ``clk`` pin stays where release 1.2 has it.

Timing
------

- Inputs and outputs of the lookup links are budgeted at 580 ps outside the
  block, and the event stream, scan and reset at 400 ps, each counted from
  the mean clock arrival at the block's registers. The top must meet these
  at its side.
- Every output leaves a register and the lookup-link inputs enter the port
  registers at the west edge, so no combinational path runs between ports.
  ``evt_ready`` passes through the event FIFO's pop logic before its
  registers, inside its 400 ps budget.
- ``scan_en`` must be held at 0 in functional operation. In shift it is
  timed with its 400 ps budget to every scan and clock-gate test pin.

Power
-----

- Supplies ``VDD`` (0.7 V nominal) and ``VSS``, on the M7 straps above.
- The block's power at its workload, and its static IR drop with the grid fed
  at its M7 straps, from the sign-off run of release 1.4: 122.2 mW at TT,
  of which 100.2 mW the macros, and a worst static drop of 0.92% (6.4 mV).
- The specification's limit of 3% per rail is shared between the levels,
  since their drops add. The block's own drop leaves about 2.2% of the 3% to
  the top's grid and bumps.
- The specification budgets the macros at 2.0 mW for each 256x128 macro and
  1.2 mW for each 256x64, 36.8 mW in all. The sign-off run took their power
  from their Liberty view at the workload's activity, 100.2 mW, so its IR
  figure is on the safe side of the specification's. Both rest on the
  macros' typical-only model and are estimates.

Reset and start-up
------------------

``rst_n`` is synchronous and active low. It must be low for at least 4
cycles. After it rises the block clears its 20 macros in 256 cycles and then
returns eight credits in cycles 259 to 266. In the first two cycles with
``rst_n`` low the block can still return results, credits and events, and
takes ``evt_ready``. From the third cycle with ``rst_n`` low until the first
credit, ``req_credit``, ``rsp_valid`` and ``evt_valid`` are low. While
``rst_n`` is low the sender must hold its credit count at zero, and the
result and event consumers must ignore the ports.

Scan
----

- Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, each of 1,833
  flops in releases 1.2 and 1.3 (1,831 and 1,832 in release 1.1, before the
  ECO's 14 new flops). The kit's scan flop has only an inverted output, so a chain of
  an odd number of flops inverts.
- The chains are stitched in the clock tree's depth-first order after the
  tree is built, so that neighbours share a clock leaf. Each ends on a
  register that reset clears, so ``scan_out`` is known after reset in
  functional mode.
- The order as built, from ``scan_in`` to ``scan_out``, is in
  ``mesolite_spr_scan_chains.txt`` in the hand-off folder, traced from the
  hand-off netlist.
- ``scan_en`` has a 400 ps budget and reaches every scan-enable and clock-gate
  test pin through its own buffer tree, up to 33 repeaters deep. Shift at
  10 ns has +7.75 ns of setup slack.

What rests on estimates
-----------------------

- The macros have one typical Liberty view, used at every corner with a 10%
  derate, so every path into or out of a macro rests on it.
- Power and IR drop use the specification's macro powers.
- The kit has one set of extraction rules, so the three corners share one
  extraction.

Known limits
------------

- The block has SIGNOFF PASS for releases 1.1 to 1.4 (release
  notes). None is signed off in full, since the own
  clock tree check misses its budgets. The README
  and ``signoff/pending`` list what is open.
- Traffic that reads one bank or one member-table macro in every cycle with
  changing rows can hold a migration walk for as long as it lasts. Random
  keys do not do this. From release 1.2 the block reports such a walk with
  one WALK_STALLED event (type 3) after 4,096 cycles without progress and
  sets STATE[12], so the control plane can throttle the hot flows. The top's
  event consumer must accept the new type (interface notes, Walk stall).
- Overlapping bucket ranges of enabled paths are not checked by the block.
