First placements of the full netlist
====================================

The first placement of the full RTL (commit 308d14a) on the designed
floorplan ended 184 ps short at SS in ``func``, with over a thousand failing
endpoints. Synthesis and repair used RVT and LVT cells only.

::

   Startpoint: core.read_op[40]$_DFF_P_
   Endpoint: core.bank[0].channel.write_data[52]$_DFF_P_
                               -183.6   slack (VIOLATED)
   Startpoint: core.queue.entry[2].entry_bucket[5]$_DFF_P_
   Endpoint: core.lookup_newest.copy_row[227]$_DFF_P_
                               -166.3   slack (VIOLATED)

Two cones set the clock:

- Queue issue. The row of every operation between ADDR and MATCH is
  compared with every entry's row, the result picks one entry per bus, and
  the 20:1 multiplexer drives 256 bits to the write-data registers in the
  bank channels, up to two columns away.
- Copy select. The queue's row compare for the copy choice feeds the 20:1
  row multiplexer into the lane's copy register.

Both carry about 700 ps of logic before wire. We allowed SLVT cells in
synthesis and repair, which took the worst slack to about +6 ps with 31% of
cells SLVT, and then gave repair a leakage price, which brought SLVT to 20%
at the same slack. A placement density of 0.62 gave -51 ps because the spine
logic spread towards the banks; 0.76 keeps the spine compact and gave -9 ps,
and a second repair pass ended at +9.0 ps.

===================== ========== ========== =========== ========= =========
Run                   WNS (ps)   TNS (ps)   Hold (ps)   SLVT      Density
===================== ========== ========== =========== ========= =========
RVT and LVT           -183.6     -227,231   +2.4        0%        0.76
SLVT allowed          about +6   0          n/a         31%       0.76
Density 0.62          -51        n/a        n/a         about 20% 0.62
Leakage price, second
repair (294aa6e)      +9.0       0          +2.7        20.4%     0.76
===================== ========== ========== =========== ========= =========

Hold is with ideal clocks at SS. The intermediate runs were read from their
logs and only their worst slack was kept. The margin of 9 ps is at
placement with estimated wires and no clock tree, so the queue issue and the
receiver-to-HASH path (+10.5 ps) remain the first candidates for pipelining
if the routed design misses.
