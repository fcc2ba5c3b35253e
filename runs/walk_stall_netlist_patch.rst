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
their RTL names. A changed clock-gate enable re-drives the existing enable
net, so the clock stage's gate copies follow it.

Each new flop takes the clock leaf of the nearest register with the same
gate. The first layout let all twelve counter flops take the leaf of one
cursor-lane register: its wire grew from 3.4 to 10 um, its slew from 34 to
53 ps, and the release's worst path from that leaf lost 13 ps (the flow
read -4.2 ps of setup after routing). A leaf now takes one new
flop at most, and only if its registers keep 25 ps of setup after them and
20 ps of hold into them, timed with the release's own extraction (1,294 of
1,349 leaves qualify).

Each new flop goes into the nearest link of a chain that is short of the
balanced length. The first build put 13 flops into one chain (1,844 flops
against 1,831), which the floorplan check's equal-length rule failed. All
eight chains now end at 1,833 flops.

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

The flow's equivalence job, with cloned clock gates allowed, ended without
an answer (exit 2) on the routed release 1.1 netlist against its own RTL:
4,970 registers found no partner, and the unpaired registers of the RTL were
all behind clock gates. With the reset named as well it ended the same way
on the patch:

============================================= ======= ====================================
Netlist (``scan_en`` at 0, 1,800 s budget)    Exit    Result
============================================= ======= ====================================
Patched (``make eco-equiv-flow``)             2       no register relation after 1,296 s
                                                      of search, 4,584 registers without
                                                      a partner, 21.7 min
Patch without the first FIFO entry's gate     2       the same after 1,284 s, 22.5 min
enable
============================================= ======= ====================================

The checker proposed ``unset_registers: chosen_after_reset``. A scratch run
of the patched netlist with that line and a 1,200 s budget also ended with
exit 2 (5,310 registers without a partner), so it was not kept. A job that
pairs the registers of a netlist with clock-gate copies is still open.

The patched netlist is therefore checked before placement by the sign-off
command's equivalence check, run on the patch stage's DEF with the ECO's
sign-off configuration (``make eco-equiv``): PASS, 6 of 6 items, in 55 s,
with ``scan_en`` held at 0 and the scan outputs not compared. The same check
on the patch without the first event FIFO entry's enable
(``make eco-equiv-bad``) fails, as it must.

Run times on four threads: synthesis 34 s, compare 30 s, patch stage about
40 s with the leaf timing, each run of the flow's equivalence job 22
minutes. Layout, repair, routing and sign-off of the ECO are in
``walk_stall_eco.rst``.
