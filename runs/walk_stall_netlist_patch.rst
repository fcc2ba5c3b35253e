Release 1.2 netlist patch
=========================

Release 1.2 adds the walk-stall counter, the WALK_STALLED event and STATE bit
12 to the frozen release 1.1 block. We built it as a functional ECO on the
routed release 1.1 database (``6_1_finish.odb``): the patched RTL is
synthesized with the release script, the two synthesized netlists are
compared at every compare point, and the cones of the changed points are
copied into the routed database by ``eco/7_1_netlist_patch.tcl``, which
writes ``7_1_netlist_patch.odb`` and its netlist. Legalization, repair and
routing are left to the stages that follow.

Compare
-------

A point is a register's D pin, a clock gate's enable or test-enable pin, an
output port or a macro input pin. Its cone runs back to registers, clock
gates, macros and input ports, whose names match in both netlists. Points
whose cones are built alike are unchanged. Synthesis rebuilt most control
logic differently, so the rest are simulated on 1,024 random leaf patterns
and, where the values agree, proved equal by SAT sweeping of one miter of
both cones. A point that is not proved counts as changed.

===================================== ========== ==========
Points                                Release    Release 1.2
===================================== ========== ==========
All compare points                    17,505     17,519
Built alike                           7,141
Built differently, proved equal       10,288
Changed, simulated values differ      73
Changed, not proved equal             3
New registers                                    14
===================================== ========== ==========

======================================= ======= ==========================================
Changed point                           Count   Where
======================================= ======= ==========================================
Register D pins                         71      ``event_fifo.entry[*].stored_word`` (61),
                                                ``stored_valid`` (4), ``stored_walk`` (4),
                                                ``walk_state.walk_pending``,
                                                one ``hash_stage.hash_op`` bit
Clock-gate enables                      5       ``event_fifo.entry[0..3].gate``,
                                                ``event_fifo.drops.gate``
Clock-gate test enables                 0
Output ports, macro pins                0
New registers                           14      ``walk_state.stall_count[11:0]``,
                                                ``stall_waiting``, ``walk_stalled``
======================================= ======= ==========================================

Patch
-----

A net of a changed cone is taken from the layout where a net there already
carries it. Repair had inverted and remapped gates in the routed block
without renaming them, and a first patch that trusted the release's gate
names connected the event FIFO to ``rst_i`` inverted. Nets are therefore
matched against the layout's own netlist (``6_final.v``), by structure or by
simulation with a proof. The new registers are ``SDFHx1`` scan flops under
their RTL names, clocked from the nearest ungated register's leaf net and
stitched into the nearest chain link. A changed clock-gate enable re-drives
the existing enable net, so the clock stage's gate copies follow it.

========================================= ========
Figure                                    Count
========================================= ========
Cells added (``eco_*`` and 14 flops)      274
Cells removed by the sweep                149
Cells resized                             0
Nets created                              269
Cone inputs taken from the layout         120 (29 alike, 91 proved)
========================================= ========

Each added, removed and stitched cell is listed in
``reports/7_1_netlist_patch.txt`` of the ECO build. A scratch legalization of
the patched database (fill removed, old cells locked) moved the new cells by
1.2 um on average and 10.3 um at most. Repair and hold buffers come on top
of the 274 cells.

Checks
------

The patched netlist, compared with the release 1.2 synthesized netlist by
the same script, differs only at ``scan_out[7:0]``, which the chains drive.
The chain trace of the hand-off finds 14,664 flops on the eight chains of
the patched netlist (14,650 before). Chain 1 took 13 of the new flops and
chain 0 one, so chain 1 is now 1,844 stages long against 1,831 to 1,832,
and both chains changed their inversion.

The flow's equivalence job, with cloned clock gates allowed, ended without
an answer (exit 2) on the routed release 1.1 netlist against its own RTL:
4,970 registers found no partner, and the unpaired registers of the RTL were
all behind clock gates. The ECO job therefore also names the reset
(``rst_n`` low for four cycles). The same setting was not run to the end on
the release netlist.

Neither run gave an answer, so the patch is not yet proved against the
patched RTL by the equivalence job, and the negative target fails as well,
because it accepts only exit 1:

============================================= ======= ====================================
Netlist (``scan_en`` at 0, 1,800 s budget)    Exit    Result
============================================= ======= ====================================
Patched (``make eco-equiv``)                  2       no register relation after 1,296 s
                                                      of search, 4,584 registers without
                                                      a partner, 21.7 min
Patch without the first FIFO entry's gate     2       the same after 1,284 s, 22.5 min
enable (``make eco-equiv-bad``)
============================================= ======= ====================================

The checker proposed ``unset_registers: chosen_after_reset``. A scratch run
of the patched netlist with that line and a 1,200 s budget also ended with
exit 2 (5,310 registers without a partner), so it was not kept. A job that
pairs the registers of a netlist with clock-gate copies is still open.

Run times on four threads: synthesis 34 s, compare 30 s, patch stage 6 s,
each equivalence run 22 minutes.

Not done: legalization, timing repair, routing and the bench part of the
patch. The scan shift of the new chain links was not simulated.
