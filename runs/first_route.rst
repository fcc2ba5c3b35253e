First clock tree and routing
============================

The placed design of commit 5b6abf3 with the chain-end fix (each chain now
ends on a register that reset clears) was taken through the clock tree,
shift-mode hold repair, global and detailed routing and finishing, with the
flow of commit 114531e, on eight threads. Every stage is deterministic at a
fixed thread count: a rerun after a comment-only change gave byte-identical
checkpoints.

============== ============== ========= ========= ========== ===== ======= ========= ====== =========
Stage          Setup SS WNS / Hold FF   Hold SS   Overflow   DRC   Cells   Area um2  SLVT   Hold
               TNS (ps)       (ps)      (ps)      (edges)                                   buffers
============== ============== ========= ========= ========== ===== ======= ========= ====== =========
4_1 tree       -24.7 / -337   +3.9      +20.5     n/a        n/a   75,005  11,577    19.6%  4,426
4_2 shift hold -49.0 / -459   +10.0     +22.1     n/a        n/a   75,417  11,611    19.5%  4,838
5_1 global     -28.4 / -774   +7.1      +10.4     111        n/a   79,758  12,288    24.2%  8,549
5_2 routed     -2.5 / -2.5    +6.2      +21.2     n/a        0     79,758  12,288    24.2%  8,549
============== ============== ========= ========= ========== ===== ======= ========= ====== =========

Setup at FF is +149 ps after routing, and shift-mode setup is met by about
7 ns. The worst routed path runs from ``core.bank_op[48]`` to
``core.bank[6].channel.address[6]``, the ADDR-to-BANK hop to the farthest
south-east bank.

- The tree has 1,223 buffers and a double width and spacing rule on its 97
  trunk nets. Routed and extracted, clock arrivals span 350 to 513 ps at SS
  and 203 to 325 ps at FF, the macros at the early end. Each macro pair hangs
  on one buffer of a tree net; tree levels are 40 to 60 ps apart, so the
  macros sit 17 to 58 ps ahead of their channel registers rather than a
  steady 30 ps.
- About 7,500 of the 8,549 hold buffers sit on scan links, because the
  chains are stitched by location before the tree exists.
- The last global route leaves 111 gcell edges one track over the adjusted
  capacity, at the spine mouths of the bank2, bank3 and member-table columns
  (x 120 to 160 um) and on M6 above the macros, where M6 is the only
  east-west layer. Layer adjustments took it from 8,976 to 111. Detailed
  routing then finished with no marker, but the rule that global routing
  reach zero overflow first was not met.

Own checks on this result: SLVT 24.2% of 79,837 cells, core 307.2 x 204.9
um at 53.0% starting and 57.8% placed utilization, scan shift through all
eight chains (1,831 or 1,832 stages, no wrong bit), and no unknown control
output after reset on the routed netlist or the RTL. The scan tracer first
stopped at a clock inverter that repair had put on a scan link; it now
crosses those cells as inverters.
