Integration notes
=================

Mesolite-SPR is delivered as a hardened flat block for the gateway's chip
top, which places four copies, one behind each ingress pipeline. These notes
give what the top needs to place, connect, time and verify it.

Views
-----

``make handoff`` writes the views into ``build/mesolite_spr/handoff/``
from the finished layout, and ``make final`` writes the GDS.

=============================== ==============================================
File                            Contents
=============================== ==============================================
``mesolite_spr.lef``            Abstract: outline, pins, obstructions on M1 to M7
``mesolite_spr_slow.lib``       Timing view at SS 0.63 V 100 C
``mesolite_spr_fast.lib``       Timing view at FF
``mesolite_spr.v``              Netlist with scan, macros as instances
``mesolite_spr_slow.spef``      Parasitics, maximum RC
``mesolite_spr_fast.spef``      Parasitics, minimum RC
``mesolite_spr.sdc``            Constraints of the ``func`` mode
``6_final.gds``                 Layout with the kit's cells merged
=============================== ==============================================

Each timing view is written in a session that loads only its own corner,
from a copy of the constraints without driving cells, so that neither view
takes the other corner's delays and the clock port's driver is not counted
into every arc.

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
