Integration notes
=================

Mesolite-SPR is delivered as a hardened flat block for the gateway's chip
top, which places four copies, one behind each ingress pipeline. These notes
give what the top needs to place, connect, time and verify it.

Views
-----

``make handoff`` writes the views into ``build/mesolite_spr/handoff/``
from the finished layout.

=============================== ==============================================
File                            Contents
=============================== ==============================================
``mesolite_spr.gds``            Layout with fill and the kit's cells merged,
                                the macros as empty named cells
``mesolite_spr.lef``            Abstract: outline, pins, obstructions on M1 to
                                M7, supply pins on M7
``mesolite_spr.v``              Netlist with scan and the macros as instances,
                                without fill, tap and decap cells
``mesolite_spr_slow.lib``       Timing view at SS 0.63 V 100 C
``mesolite_spr_typical.lib``    Timing view at TT 0.70 V 25 C
``mesolite_spr_fast.lib``       Timing view at FF 0.77 V 0 C
``mesolite_spr_slow.spef``      Parasitics for each corner. The kit has one
``mesolite_spr_typical.spef``   set of extraction rules, so the three files
``mesolite_spr_fast.spef``      hold the same extraction.
``mesolite_spr_func.sdc``       Constraints of the ``func`` mode
``mesolite_spr_shift.sdc``      Constraints of the ``shift`` mode
=============================== ==============================================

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

- The block is about 309 x 207 um. The lookup links (``req_*``, ``rsp_*``)
  are on the west edge and must face the match-action stage. Clock, reset,
  events and scan are on the south edge.
- Signals use M1 to M7. The supply pins are the M7 straps of the block's
  grid, so the top connects to them from above M7.
- The 20 macros have no layout in the kit. The GDS holds them as empty
  cells, which the top's GDS merge must fill or keep as black boxes in the
  same way.

Timing
------

- One clock, ``clk``, at 889 ps. The top delivers it to the south-edge pin.
  Scan shift runs on the same pin at 10 ns.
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

Reset and start-up
------------------

``rst_n`` is synchronous and active low. It must be low for at least 4
cycles. After it rises the block clears its 20 macros in 256 cycles and then
returns eight credits in cycles 259 to 266. The sender must reset its credit
count to zero together with the block.

Scan
----

Eight chains of about 1,830 flops each run from ``scan_in[i]`` to
``scan_out[i]``. The kit's scan flop has only an inverted output, so a chain
inverts where its number of flops is odd. The chains were stitched by
placement, and each ends on a register that reset clears, so ``scan_out`` is
known after reset in functional mode.

Power
-----

The block's macro power is taken as 2.0 mW for each 256x128 macro and 1.2 mW
for each 256x64, 36.8 mW in all. The IR-drop limit of 3% per rail is the
block's own share. The top's grid drop adds to it, so the chip's budget must
split the supply drop between the two levels.

Known limits
------------

- The block is not signed off. The README and ``signoff/pending`` list what
  is open.
- Traffic that reads one bank or one member-table macro in every cycle with
  changing rows can hold a migration walk for as long as it lasts. Random
  keys do not do this.
- Overlapping bucket ranges of enabled paths are not checked by the block.
