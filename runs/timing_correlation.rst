Timing correlation with sign-off
================================

On the closing layout sign-off read setup at SS in ``func`` as -17.6 ps on
99 endpoints, while the ECO's own extraction read -7.2 ps on the same
database, so the ECO stopped short of what sign-off sees. We compared the
two endpoint by endpoint on one layout: the routed build of commit 3d40ddf,
whose ``6_final.def`` sign-off reads and whose ``6_1_finish.odb`` the flow
reads. Sign-off gave it the same figures as ``closing_signoff.rst``.

The runs were:

- sign-off: ``signoff run signoff/mesolite_spr.toml --only slack -j 4`` with
  ``layout`` set to that build, which also leaves its SPEF, its scripts and
  the constraints as read;
- the flow: a scratch router session opened as ``6_0_eco`` opens the
  database (``MODE=func``, ``CORNERS="slow fast"``, ``CLOCK_TREE=1``),
  extracting as the ECO does, reading the SPEF into both corners, reading the
  SDC again and reporting sign-off's twenty worst endpoints with
  ``-format full_clock_expanded``;
- variants of that session with sign-off's SPEF, with sign-off's reference
  pin forced, with the slow corner alone and with other extraction options;
- one OpenROAD timing session of our own, with the SS libraries, sign-off's
  SPEF and ``constraints/func.sdc``, for paths that sign-off does not print.
  It read the same worst slack, -17.58 ps.

The scratch scripts are not part of the flow.

Endpoints before the fix
------------------------

Setup slack at SS in ``func``, in ps, on sign-off's twenty worst endpoints.
"Flow" is the ECO's extraction, "after" is the flow with the fix below,
both on the same database:

============================================== ====== ======== =======
Endpoint                                       Flow   Sign-off After
============================================== ====== ======== =======
core.bank[1].channel.write_data[122]           -3.5   -17.6    -17.4
core.bank[0].channel.write_data[107]           -7.2   -16.2    -16.2
core.bank[0].channel.write_data[248]           -3.4   -10.7    -10.9
core.bank[7].channel.write_data[121]           -4.2   -10.7    -10.5
core.bank[7].channel.write_data[92]            -4.1   -10.5    -11.1
core.bank[1].channel.write_data[88]            -6.3   -10.2    -10.3
core.bank[1].channel.write_data[180]           -1.1   -10.0    -10.0
core.bank[3].channel.write_data[203]           -1.4   -9.8     -9.7
core.bank[1].channel.write_data[127]           +0.1   -9.7     -9.8
receiver.port_request[64]                      -0.8   -9.4     -9.0
core.bank[6].channel.write_data[109]           -3.5   -9.4     -9.4
core.bank[0].channel.write_data[53]            +0.9   -8.4     -8.5
core.bank[1].channel.write_data[119]           -0.5   -8.1     -8.4
core.bank[1].channel.write_data[167]           -5.4   -7.6     -7.8
core.bank[1].channel.write_data[97]            -2.6   -7.4     -7.4
receiver.port_request[15]                      +0.6   -7.3     -6.9
core.bank[0].channel.write_data[172]           +1.2   -7.2     -7.2
core.bank[0].channel.write_data[122]           +3.6   -6.6     -6.5
core.bank[3].channel.write_data[127]           +0.5   -6.4     -6.5
core.bank[4].channel.write_data[109]           +0.6   -6.1     -6.0
============================================== ====== ======== =======

Every endpoint is the D pin of the named register. The flow was 2 to 14 ps
optimistic on each (7.6 ps on average), and its own ranking differed. Of its
twenty worst endpoints only seven are on the list above, and some that it
read as failing pass at sign-off:

============================================== ====== ========
Endpoint (flow's twenty worst)                 Flow   Sign-off
============================================== ====== ========
core.bank[0].channel.write_data[107]           -7.2   -16.2
core.bank[1].channel.write_data[88]            -6.3   -10.2
core.bank[1].channel.write_data[167]           -5.4   -7.6
core.bank[3].channel.write_data[97]            -5.3   -4.4
core.bank[3].channel.write_data[34]            -4.9   -5.8
core.bank[7].channel.write_data[152]           -4.8   -2.4
core.bank[0].channel.write_data[59]            -4.6   +7.1
core.bank[3].channel.write_data[167]           -4.5   -4.7
core.bank[1].channel.write_data[143]           -4.5   -0.7
core.bank[7].channel.write_data[155]           -4.4   -3.9
core.bank[7].channel.write_data[121]           -4.2   -10.7
core.bank[7].channel.write_data[92]            -4.1   -10.5
core.bank[7].channel.write_data[188]           -4.1   -0.1
core.bank[7].channel.address[1]                -3.7   +6.2
core.bank[7].channel.write_data[207]           -3.7   +4.6
core.bank[1].channel.write_data[69]            -3.6   -2.4
core.bank[1].channel.write_data[122]           -3.5   -17.6
core.bank[7].channel.write_data[105]           -3.5   +0.1
core.bank[6].channel.write_data[109]           -3.5   -9.4
core.bank[1].channel.write_data[152]           -3.4   -0.9
============================================== ====== ========

Over the 2,135 endpoints within 40 ps in both, the flow minus sign-off
ranged from -31.2 to +18.0 ps (median -2.9 ps). The flow counted 121
failing endpoints (-247 ps in all) against sign-off's 99 (-404 ps), and only
52 are common to both.

Diagnosis
---------

On the worst path, to ``core.bank[1].channel.write_data[122]``, the two
reports agree on the clock tree to within 5 ps and differ on the data wires.
The launch and capture clocks both arrive about 4 ps later at sign-off, which
cancels to 0.4 ps. The data path is 11.8 ps slower at sign-off, and 9.5 ps of
that is one net, from ``rebuffer204179`` to ``rebuffer204180``::

  sign-off   35.39 fF   1.0987 v rebuffer204179/Y   1.1703 ^ rebuffer204180/Y   (71.6 ps)
  flow       34.2 fF    1095.8 v rebuffer204179/Y   120.3 ps slew, 39.3 ps wire at rebuffer204180/A
                                                    1157.9 ^ rebuffer204180/Y   (62.1 ps)

The last net to the D pin adds 3.6 ps, and the slower slew there (47.4
against 38.0 ps) adds 2.2 ps of setup time. Uncertainty (27.0 ps) is the
same in both, CRPR differs by 0.4 ps.

The two SPEF files hold nearly the same total for that net (30.3 against
29.1 fF, 2,196 against 2,186 ohm) in a different shape. OpenROAD, which
sign-off runs, keeps each straight wire as one resistor (845.8 and 877.0
ohm here) and puts its coupling on one end node (4.2 and 9.2 fF). The
router's own extraction cuts the same wires into 48 resistors of at most
50 ohm with the capacitance spread along them, which gives the far pins less
delay. Over the whole block the router also finds 62 pF more capacitance to
ground and 45 pF less coupling (311.6 against 294.3 pF), so short nets come
out slower in the flow. That is why the ranking changed as well as the
worst slack.

Reading sign-off's SPEF into the flow session closed the gap, and the
router's extraction options did not. OpenRCX's settings there were
``-coupling_threshold 0.1 -cc_model 10 -context_depth 5``:

========================================================== =========== =======
Flow session on the same database                          Setup at SS Gap
========================================================== =========== =======
Router extraction, as in ``6_0_eco`` and the stage report  -7.2 ps     +10.4 ps
Router extraction with ``-max_res 100000``                 -9.7 ps     +7.9 ps
The same with OpenRCX's coupling and context settings      -9.7 ps     +7.9 ps
Sign-off's SPEF                                            -17.4 ps    +0.2 ps
OpenROAD extraction by ``flow/extract.tcl``                -17.4 ps    +0.2 ps
========================================================== =========== =======

The rest of the timing set-up matched, so it was left alone:

- derates: 5% on cells and nets, early and late, and 10% on the two SRAM
  views, the same lines in sign-off's constraints as read and in the flow's
  ``write_sdc``;
- propagated clocks: ``at_mean_arrival`` sets them once ``CLOCK_TREE`` is
  given, and with the same SPEF every clock pin on the compared paths arrived
  within 0.2 ps of sign-off;
- the SDC read again after the SPEF, as the ECO and the stage report do;
- via resistance: the platform's RC script writes 17.2, 11.8 and 8.2 ohm on
  V1 to V7 into the router's database, the values that sign-off sets.
  OpenROAD reads none from the LEF, so ``flow/extract.tcl`` sources the same
  script;
- sign-off's copies of the SEQ libraries drop the ``when`` condition of the
  ICG arcs. Our OpenROAD session with the kit's own files read the same
  -17.58 ps.

Fix
---

- ``flow/extract.tcl`` extracts in OpenROAD from a DEF of the layout, with
  the platform's cut resistances, model 0 of the kit's rules and the same
  rules file. Its SPEF of the baseline equals sign-off's ``SS.spef`` line for
  line below the header.
- ``flow/parasitics.tcl`` holds ``extract_spef``, which writes the DEF,
  runs that script and checks for the SPEF. The ECO (before each round and
  after it), the stage reports of the routed stages and the hand-off views use
  it in place of the router's ``extract_parasitics``.
- ``tools/tools.mk`` names the command (``EXTRACTOR``), and the Makefile
  passes it on and makes those targets depend on both scripts.

No margin was added for correlation. ``eco_setup_margin`` stays at 5 ps,
which is the repair's reserve for what the reroute takes back
(``eco.rst``).

After the fix
-------------

The stage report of the fixed flow on the same ``6_1_finish.odb``, against
the HEAD stage report and the sign-off slack run above:

============================== ============ ============ ============
Figure                         Flow before  Flow after   Sign-off
============================== ============ ============ ============
Setup at SS                    -7.2 ps      -17.4 ps     -17.6 ps
Failing endpoints at SS        121          102          99
Setup misses at SS in all      -247.1 ps    -415.0 ps    -404.0 ps
Hold at SS                     +27.8 ps     +27.5 ps     +27.5 ps
Setup at FF                    +138.9 ps    +133.6 ps    +132.7 ps
Hold at FF                     +11.2 ps     +11.0 ps     +11.0 ps
============================== ============ ============ ============

On sign-off's twenty worst endpoints the gap is now -0.6 to +0.4 ps, and 98
of the 99 failing endpoints are common to both. On the endpoints within
60 ps none reads more than 0.6 ps better in the flow than at sign-off.
Three gaps remain, all measured on this layout:

- The port budgets count from a reference pin that ``at_mean_arrival`` picks
  in each session. The flow loads both corners and picks one pin for both
  (``core.lookup_newest.copy_row[209]$_DFF_P_/CLK``), while sign-off times
  each corner alone and picks at SS
  ``core.bank[7].channel.write_data[47]$_DFF_P_/CLK``. Input ports read 0.4 to
  0.5 ps better in the flow. With sign-off's pin forced in the scratch
  session, ``receiver.port_request[64]`` read -9.38 against -9.41 ps. The
  0.9 ps at FF was not traced.
- On an output with a reference pin, the router's report has the clock at
  that pin 27.5 ps earlier than sign-off's, about the spread of the early
  and late derates, and credits 15.7 ps of CRPR, which sign-off does not.
  ``rsp_data[55]`` and ``rsp_data[36]`` read 37 ps worse in the flow (+20.2
  against +56.8 ps), with the pin forced too.
- With the same SPEF, reference pin and libraries, 483 other endpoints
  within 60 ps still read 0.6 to 13.5 ps worse in the flow, most of them in
  ``descriptors.entry`` (179) and ``core.lookup_match`` (113). For
  ``core.lookup_match.match_row[21]`` (+19.8 against +33.3 ps) the router's
  worst path starts at ``core.bank[0].channel.read_data[88]`` and runs
  through ``rebuffer14374`` (BUFx3_ASAP7_75t_L, 99 ps slew) and ``_058300_``
  (OA332x1, 74.6 ps), where OpenROAD's starts at
  ``core.bank[5].channel.read_data[59]``. This was not traced further.

The last two are pessimistic in the flow, so the ECO can only repair more
there than sign-off needs.

ECO with the fix
----------------

The fixed ECO ran on the same ``5_2_detail_route.odb`` (four threads):

=============================== ================== ==================
Setup at SS                     HEAD ECO           Fixed ECO
=============================== ================== ==================
Routed, before repair           -34.5 ps           -31.2 ps
Round 1, repair / after reroute -13.0 / -12.0 ps   -17.8 / -21.3 ps
Round 2, repair / after reroute -6.7 / -7.2 ps     -18.1 / -22.3 ps
Stage report of ``6_1_finish``  -7.2 ps            -22.3 ps
(misses in all)                 (-247 ps)          (-1,382 ps)
Sign-off slack run              -17.6 ps           -22.3 ps
(endpoints, misses in all)      (99, -404 ps)      (220, -1,332 ps)
=============================== ================== ==================

Both repairs stop on the router's price for area: its log says that
further steps gained less than they cost. The first round gained 21 ps on its own
estimate with the old extraction and 13 ps with the new one, and the reroute
now takes back more. The fixed ECO's last reading equals sign-off's on its
layout (-22.30 ps in the ECO, -22.32 ps at sign-off), and the flow's total
of misses is 50 ps more pessimistic. Hold agrees at both corners (+27.0 ps
at SS and +11.0 ps at FF in both). But the ECO does not close setup, and its
layout is worse than the HEAD layout. Closing it is left to the ECO's repair
settings, which were not changed here.

``make check-views`` then ran on the fixed ECO's layout, with the hand-off
SPEF from OpenROAD, and passed: the largest gap between a view's arc and the
block's own timing was 0.91 ps at TT (2 ps allowed).

What was not run
----------------

- The full sign-off. Only the slack group ran, on the HEAD layout and on the
  fixed ECO's layout.
- An endpoint-by-endpoint comparison of the shift mode and of FF. The flow
  does not time TT.
- The own clock check at FF and the other own checks. The clock check at SS,
  which reads ``6_1_finish_report.spef`` and so now OpenROAD's extraction,
  ran on the fixed ECO's layout and failed as before on skew: 70.1 ps
  against 50 ps (72.2 ps in ``closing_signoff.rst``), with the latest arrival
  at 448.4 ps and the macros' lead at 44.1 ps within their budgets.
