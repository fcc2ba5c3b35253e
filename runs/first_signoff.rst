First full sign-off run
=======================

The sign-off command ran in full on the first routed result (the layout of
``first_route`` before its last rerun, flow of commit 114531e), in both
modes at SS, TT and FF, in 61 minutes on six cores. Verdict: SIGNOFF FAIL,
with 22 checks passed.

::

   FAIL  structure    fail unread_input: 6 unread inputs not listed ...: req_data[112], ...
   ERROR power        error run: power.workload is plusargs, or one of the bench's runs ...
   ERROR ir           (the same)
   FAIL  electrical   fail slew/func/SS: 141 pins over; worst core.cursor_lane.row_gate.icg/SE 0.5257 ns (at most 0.32)
                      fail port_buffers: 3 ports meet logic with no buffer or pad between: evt_ready, req_valid, scan_out[3]
   FAIL  slack        fail setup/func/SS: -0.021133 ns, core.read_op[97]$_DFF_P_/QN to core.lookup_match.match_op[39]$_DFF_P_/D;
                      7 of 31855 endpoints miss, by 0.06572 ns in all
   FAIL  clocks       fail slew/func/TT: 82.196 ps (at most 60), core.bank[6].channel.write_data[188]$_DFF_P_/CLK; 369 of 14650 pins over
   ERROR record       runs/signoff.csv has no row for mesolite_spr

Passed: lock, size (46,839 of 96,000 planned cells), design, bench,
placement, coverage, crossings, equiv, rtl, lvs, grid, gatesim, macros,
parasitics, corners, routing, drc, mutants, exceptions, constrained, sdc and
goals (lookup rate 100%, walk 3,374 cycles, latency 9). Hold was met at every
corner in both modes (worst +3.5 ps).

Diagnosis and fixes:

- ``req_data[117:112]`` are ignored bits of the request packet. They are now
  listed as unread inputs with that reason.
- The power workload was named without its seed. The configuration now
  names ``test=workload,seed=1``.
- The scan_en tree was built by repair in ``func``, where case analysis
  holds scan_en at 0 and hides its slew. Repair now runs with that case
  analysis removed, after stitching, after shift hold and at global route.
- Three ports had no buffer. Repair now buffers every port.
- The 7 setup misses were fixed by the scripted ECO stage on the routed
  database (``eco.rst``).
- The clock-pin slew at TT is not seen by the flow, which loads SS and FF
  only. It is the next fix in the clock-tree stage.
- ``record`` needs a run with ``--record``, which CI cannot make.

The IR drop and power were not measured by this run, since both stopped on
the workload name.
