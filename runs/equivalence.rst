Equivalence of the key CRC
==========================

The sign-off rtl check passed in the closing run with a note that 27 of
46,557 compare points rest on 20,000 random cycles instead of a proof. The
27 points are the bits of ``hash_stage.hash_op`` that hold the CRC-32C of the
96-bit flow key: ``hash_offset`` (CRC bits 10 to 0, ``hash_op[145:135]``)
and ``signature`` (CRC bits 31 to 16, ``hash_op[134:119]``).

Cause
-----

The RTL writes each CRC bit as one XOR tree over the key bits that feed it,
31 to 55 of the 96 (48 on average). Synthesis shares XOR gates across the
32 bits, so the netlist has no inner node that equals a node of the
reference, and the checker must prove each bit as a whole parity of some 48
inputs. That is beyond its conflict limit. We synthesized the CRC alone with
the project's settings and compared it with the RTL in the same way. None of
the 32 bits was proved, also with ten times the conflict limit. Neither the
synthesis option for provable rewrites nor a rebuild of parity networks
changed that. A ``[[retimed]]`` entry only moves more points onto the random
runs, and sign-off has no setting that turns such points into a proof.

A provable form
---------------

We wrote ``mesolite_crc32c`` as the XOR of six 32-bit terms, one for each
16-bit slice of the key, and had synthesis keep the term nets. This is a
plain rewrite. The taps come from the same bit-serial function, and the
synthesized CRC of the new text was proved equal to the old text. Each term
is an XOR of 16 inputs at most and the sum an XOR of six terms, which the
checker proves within its limit. In the stand-alone comparison we tried
slices of 4 to 32 bits. Slices of 4 and 6 bits were not proved, and 16 bits
gave the fewest cells and the largest margin (proved at a tenth of the
limit).

With the terms alone, one new point went to the random runs,
``core.addr_stage.queue_tight`` (a count of the lookup entries plus the
writers ahead, compared with 16). Keeping the count net
``core.lookup_entries_next`` as well gave a full proof.

Sign-off's rtl check reads ``files.def``, and these trials had no routed
layout. We therefore wrote a DEF of ``1_synth.v`` with OpenROAD and pointed
``-D layout=`` at it, so these runs compare the synthesized netlist.

Before, on the synthesized netlist of commit 3d40ddf::

  PASS  rtl          7 of 7 items passed, 182 s
        note: compared only with scan_en = 0
        note: not a full proof: 27 of 46557 compare points rest on 20000
          random cycles (hash_stage.hash_op[119], hash_stage.hash_op[120],
          hash_stage.hash_op[121] and 24 more)
  (item registers) 14623 of 14650 registers' next states proved equal to the RTL

With the slice terms only::

  PASS  rtl          7 of 7 items passed, 214 s
        note: not a full proof: 1 of 46557 compare points rest on 20000
          random cycles (core.addr_stage.queue_tight)

After, with both kept nets::

  PASS  rtl          6 of 6 items passed, 58 s
        note: compared only with scan_en = 0
  (item registers) 14650 of 14650 registers' next states proved equal to the RTL

The same check on the placed DEF of the new synthesis (scan flops swapped
in and the chains stitched), with ``-D layout=`` pointing at it::

  PASS  rtl          6 of 6 items passed, 66 s
        note: compared only with scan_en = 0

``make equiv`` on the placed netlist of the new synthesis passed, exit 0
after 18 s, with ``scan_en`` held at 0.

Results
-------

Synthesis at high effort and placement with ``make place report``, three
threads. The before column was placed in a scratch clone of commit 3d40ddf.
The placed figures are the flow's own, at SS in ``func`` with ideal
clocks.

=============================== ================ ================
Figure                          Before (3d40ddf) After
=============================== ================ ================
Compare points on random runs   27               0
rtl check time                  182 s            58 s
Synthesized cells               47,119           46,725
Synthesized area                32,830.3 um2     32,828.6 um2
Estimated clock margin          +2 ps            0 ps
Placed setup WNS                -17.9 ps         -43.2 ps
Placed setup TNS                -55.8 ps         -625.5 ps
Placed hold, ideal clocks       +12.8 ps         +14.0 ps
Placed design area              36,640 um2       36,552 um2
Placed setup WNS, shift         +7,487 ps        +7,504 ps
=============================== ================ ================

The cell count falls although the CRC alone grows from 745 to 992 cells,
because the whole netlist is rebuilt. The mix of cells moved by about
1,200 OA222 and OA332 cells each way, and with the slice terms only the
medium-effort build had won (47,318 cells, 32,855.7 um2). The layout
therefore starts anew.

Shift mode
----------

Both the project's check and sign-off compare with ``scan_en`` held at 0.
The RTL has no scan chains, ties ``scan_out`` to 0 and never reads
``scan_in``. With ``scan_en`` high every scan flop of the layout loads its
chain neighbour, while the RTL loads its next state. No equivalence with the
RTL exists in that mode, and the checker has no reference that holds the
chains. The chains are checked only by the scan shift simulation
(``make scan-shift``). On the placed netlist of the new synthesis it passed,
eight chains of 1,831 and 1,832 flops with 0 wrong bits.

What can be proved is the synthesized netlist, which has no chains yet,
against the RTL with ``scan_en`` free. That covers the test enable of the
clock gates. A scratch copy of the equivalence job without the ``scan_en``
constant passed (exit 0, 20 s) on the new ``1_synth.v``. The layout's own
changes, the scan flops and the clock-gate copies, are compared in
functional mode only.

Routed, and why release 1.1 keeps the former CRC
-------------------------------------------------

The provable form then went through the whole flow of release 1.1 on eight
threads (spine grid, OpenROAD extraction, hold repair after the restitch),
beside the same flow with the former CRC text. The bench, mutant and coverage
checks of sign-off passed on the new RTL (``--only
lock,design,bench,mutants,coverage``: 14 of 14, 3 of 3 and 2 of 2 items).

=============================== ================ ================
Figure (setup at SS, func)      Former CRC       Provable CRC
=============================== ================ ================
Register clock target, tree     430.2 ps         476.6 ps
Global route                    -25.1 ps         -51.0 ps
Routed, before the ECO          +3.7 ps          -30.6 ps
After the ECO (flow)            +4.3 ps          -4.5 ps
Sign-off ``--only slack``       met              -4.1 ps, 19 endpoints
=============================== ================ ================

The new netlist gave another placement and another tree, whose registers sit
46 ps later, and the routed layout missed setup where the former one met it.
How much of that is the kept nets and how much the new placement was not
separated. Release 1.1 is built from the former CRC text, so the 27 CRC bits
of ``hash_op`` still rest on random cycles in the rtl check, and the
documents list that. The provable form stays a tested option for a later
release.

What failed or went unchecked
-----------------------------

- Placed setup got 25 ps worse. The worst endpoints are now CRC bits of
  ``hash_op`` (-43.2 ps at bit 124) and ``queue_tight`` (-39.9 ps), most
  likely because logic is not merged across the kept nets.
- The rtl check ran on the synthesized netlist and on the placed DEF, not on
  a routed one, and the scan shift simulation on the placed netlist only.
- Gate-level simulation was not run on the new RTL.
