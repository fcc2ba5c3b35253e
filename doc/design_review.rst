Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan followed
(rows S1 to S6), and the walk-stall ECO of release 1.2 had its own (rows E1
to E8). Each row gives the failing case, its severity, the fix now
in the specification or the reason for none, and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An insert queues row R. A lookup of the same flow three cycles later
       chooses the queue entry, the queue writes R and reuses the entry
       before the lookup's MATCH, the lookup misses, and a new-flow lookup
       erases the flow.
     - high
     - A queue entry is not written or freed while an operation on its row
       is between ADDR and MATCH.
     - Row-pipeline model; bench ``same_set`` (insert then lookup at gaps of
       0 to 8 cycles, bank otherwise idle); bench ``stamp_merge`` (an insert
       held for the stamp of its row, checked by the walk's cycle count)
   * - R2
     - The cursor starts row R as a lookup of R is at ADDR. The lookup reads
       R unstamped, inserts, and its row overwrites the stamps.
     - medium
     - Both lanes are ordered by BANK edge and each takes the newest copy,
       including the other lane's MATCH register, so neither overwrites the
       other.
     - Row-pipeline model; bench ``same_set`` (stamps against inserts and
       closes on one row in every relative cycle)
   * - R3
     - With the member-table macro chosen by bucket[10], a path of 1,024
       buckets or fewer keeps every lookup in one macro, and the cursor never
       gets an old-table read.
     - high
     - Macro is bucket[0], row bucket[10:3], lane bucket[2:1].
     - Bench ``same_set`` (walk while all traffic stays in one half of the
       bucket space)
   * - R4
     - "Miss, not new" returns old[b] while the path migrates, and the model
       learns the walk's end only from the event, later, so results disagree
       at every walk end.
     - high
     - The result names the member's source. The model checks the member for
       that source and that old-table answers stop before the event.
     - Bench ``workload`` and ``events``
   * - R5
     - In the cycles after an accepted migrate of p, a migrate of q or an
       old-table write in p's range is accepted because the walk has not
       started.
     - high
     - Migrate answers busy while any path migrates or a walk-complete event
       waits; check and flip at HASH; old-table writes into a migrating
       path's range answer busy.
     - Migration model; bench ``config`` and ``events``
   * - R6
     - With two cursor rows in the queue, each held about five cycles, the
       walk takes 5,000 to 8,000 cycles, and more at half the lookups
       writing.
     - medium
     - Four cursor entries counted apart, old-table prefetch, and two write
       buses (S2).
     - Bench ``workload`` and ``heavy_write`` (``walk_cycles``)
   * - R7
     - Macro output, wire from the farthest bank and the MATCH logic exceed
       889 ps.
     - medium
     - READ register in every bank channel, LVT for the MATCH cone.
     - Placed and routed timing at SS; worst MATCH paths in each run record
   * - R8
     - Gated register groups get no clock edge during reset and come out of
       it with random contents.
     - medium
     - Gate enable is the group's enable or the internal reset.
     - Gate-level runs from random and all-ones starts; four-state
       simulation after reset
   * - R9
     - The kit's macro models OR each write into the old word, so a closed
       way stays valid in simulation.
     - medium
     - Write-through models of both macros for the bench, the four-state run
       and sign-off.
     - Four-state simulation; bench ``same_set`` (close then lookup)
   * - R10
     - A new-flow lookup on an unconfigured path inserts into set 0 and
       takes another path's member.
     - medium
     - Disabled path or ID out of range answers ERROR, writes nothing and
       raises no event.
     - Bench ``config``
   * - R11
     - A member-table read needs 64 bits of answer data.
     - medium
     - MEMBER_READ returns half a word (two buckets).
     - Bench ``config``
   * - R12
     - The macros' 50 ps hold requirement at FF makes repair add thousands of
       delay cells.
     - low
     - Macro clock pins on a tap 50 ps earlier than the channel registers
       at SS (30 ps at FF), derived from the macros' hold in the
       specification's clock budgets.
     - Hold at FF in each routed run; own clock check (macro lead at SS and
       FF); hold-buffer count in the clock structure record
   * - R13
     - Read pins in the lowest 37 um of a macro sit at the die edge in the
       south row; stacked member tables face no channel.
     - low
     - South row placed R180 and MX; member tables side by side facing a
       channel.
     - Floorplan check script; worst MATCH path in the run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Four busy flows of the migrating path in four banks keep a lookup in
       flight on each of their rows, and the cursor may not start a row with
       a lookup in flight, so the walk never ends. One flow at full rate
       does the same by holding its bank.
     - high
     - The cursor may start a row with lookups in flight (the newest-copy
       rule orders them). A lookup of a waiting bucket of the cursor's head
       group stamps the row itself and the cursor counts the bucket as
       issued. A lookup or close one BANK edge behind one of the same bucket
       reads neither its bank nor the member tables and takes the row and
       member words of the operation ahead, so a flow looked up every cycle
       leaves its bank and member-table macro to the cursor. Traffic that
       reads one bank or one member-table macro in every cycle with changing
       rows still stops the walk; giving the cursor a slot would stall a
       lookup, which the requirements forbid, so this stays open.
     - Row-pipeline model (walk ends under traffic on the cursor's own rows;
       the model has one bank, so it does not show the bank-level case);
       bench ``same_set`` (one flow every cycle: walk of 256 buckets in 385
       cycles; four flows in turn: 614 cycles)
   * - S2
     - With one write bus and most requests writing, the cursor gets too few
       writes and the walk exceeds 8,000 cycles.
     - medium
     - Two write buses, one for the south banks and one for the north banks.
       The walk bound is stated for any write share.
     - Bench ``heavy_write`` (``walk_cycles``)
   * - S3
     - A copy chosen at ADDR cannot serve a request that follows one still
       undecided on the same row, and the first rule lets an entry chosen
       through the pipeline be freed.
     - high
     - The copy is chosen in the cycle before MATCH from the MATCH register
       of the operation one ahead, the queue (counting the entry that enters
       in that cycle) and the macro. The queue rule applies to every
       operation between ADDR and MATCH.
     - Row-pipeline model; bench ``same_set`` (gaps of 0 to 8 cycles)
   * - S4
     - With eight lookup entries, random new flows force bubbles about once
       in 70 cycles, and cursor writes can delay lookup rows.
     - medium
     - Sixteen lookup entries beside the cursor's four; a bus writes lookup
       rows before cursor rows.
     - Bench ``heavy_write`` (``lookup_rate_pct``, BUBBLES stays 0)
   * - S5
     - Changes of ``scan_en`` are timed in neither mode, so a late fall at
       the end of a shift is never checked.
     - medium
     - ``shift`` leaves ``scan_en`` free with its 400 ps budget, so its
       paths to scan-enable and clock-gate test pins are timed.
     - Sign-off timing in ``shift`` at every corner
   * - S6
     - A lookup that read ``migrating`` as 1 just before the walk ended
       returns an old-table answer after the walk-complete event.
     - high
     - The event enters the FIFO only when no request that read
       ``migrating`` as 1 remains between HASH and OUT.
     - Migration model; bench ``workload`` and ``events`` (model rejects an
       old-table answer after the event)

Closure findings
----------------

These rows come from reading the routed layout and the run records of
release 1.0 against its sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The spine-centre logic has no home. Swelling in global placement
       spread the queue over the whole die, and the worst setup path at
       global route ran 1,382 um from a queue register to bank 7.
     - high
     - None in the flow. Held in the spine by a region, the spine-centre
       logic needs 85 to 98% of the spine, and the logic that a region keeps
       out went to the front-end strip and the pockets. Keeping the
       front-end strip for the front end moved the ADDR stage and the
       arbitration apart. The floorplan section gives the sizes. Computing the write-data
       select a stage earlier is an architecture change that was not made.
     - ``runs/spine_placement.rst`` (runs A to C)
   * - F2
     - The via stacks of the M5 straps to the rails block about 20 of 125 M4
       tracks in each strap column, where 41 of the 42 spine overflow edges
       lay.
     - medium
     - A rail under the spine keeps its stack on every second strap pair,
       derived from the IR budget in the power grid section.
     - ``runs/power_grid.rst`` and sign-off IR of the closing run
   * - F3
     - The flow's extraction read routed setup 10 ps better than sign-off,
       so the ECO stopped short of sign-off's figure.
     - high
     - The flow extracts with OpenROAD, as sign-off does, and the ECO and the
       stage reports read that extraction.
     - ``runs/timing_correlation.rst`` and sign-off slack of the closing
       run
   * - F4
     - Macro taps hung on the nets of the balance's small delay buffers and
       made the registers below them the late end of the tree.
     - medium
     - Taps never hang on those nets. Placing the tap buffer at the tapped
       net and upsizing late branches were tried and not kept.
     - ``runs/spine_placement.rst`` and the own clock check of the closing
       run
   * - F5
     - Hold repair in the tree stage buffered scan links that the restitch
       then removed, and shift hold repair buffered links at their driver,
       which took setup at global route to -262 ps.
     - medium
     - Hold repair follows the restitch, and scan links and scan-enable pins
       get delay buffers in front of the pin alone.
     - ``runs/spine_placement.rst`` (run D) and sign-off hold in ``shift``
   * - F6
     - 27 CRC bits of the hash register rested on random cycles in the
       sign-off rtl check, and both equivalence checks hold ``scan_en`` low.
     - medium
     - A form of six slice terms kept through synthesis proved every
       point, but its routed layout missed setup, so release 1.1 keeps the
       former CRC. The 27 points and shift mode stay listed weaknesses.
     - ``runs/equivalence.rst`` and the sign-off rtl check of the closing
       run

Walk-stall ECO
--------------

The plan of the walk-stall ECO of release 1.2 was reviewed once before work
began, by reading the plan, the interface, the specification and the RTL
that it touches. The ECO carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A stalled walk polled by STATUS_READ every 1,000 cycles. A status
       read touches no table, so the cursor takes that cycle's slots and
       moves 3 to 5 buckets, and a bit that cleared on progress would read 0
       at every poll.
     - medium
     - STATE[12] is set with the event and cleared only by the next
       accepted MIGRATE or reset. Progress is read from STATE[11:0].
     - Bench ``hot_bank`` (five polls during a lasting stall, the bit stays
       set and no second event comes)
   * - E2
     - A test with both hot phases in one walk expects two events, but the
       rule gives one a walk, and with the hot keys on the walking path a
       lookup stamp moves the event's cycle by a random amount.
     - medium
     - One walk for each phase, each with its own MIGRATE. The hot keys come
       from a path that is not migrating and start before the MIGRATE on
       the first group's bank or macro. The event comes 4,090 cycles after
       the MIGRATE answer, measured on the RTL and stated in the
       specification.
     - Bench ``hot_bank`` (both walks at exactly 4,090 cycles)
   * - E3
     - The longest healthy gap between advances cannot be measured at the
       ports, because status reads replace the workload and free cursor
       slots.
     - medium
     - A monitor bound into the RTL measures it. Netlist runs only check
       that no WALK_STALLED is raised.
     - ``make walk-gap`` on the ``workload`` and ``heavy_write`` runs; every
       bench run on RTL and netlists fails on an unexpected WALK_STALLED
   * - E4
     - The release flow's ECO stage, run again on the patched database,
       would start on release 1.1's worst spine endpoints, which the patch
       never touches, and move cells and reroute nets in the spine.
     - high
     - Repair in the ECO acts on the patch's cells and nets alone. Every
       other cell and net is dont_touch first, and release 1.1's twenty
       worst endpoints are reported before and after.
     - Frozen check (placement, clock_tree) and the ``cells_added`` and
       ``cells_moved`` goals of the ECO's sign-off configuration; the ECO's
       run record
   * - E5
     - A compare of registers alone copies the new data cone of an event
       FIFO entry but leaves its clock gate on the old enable, so a
       WALK_STALLED sets the entry's valid bit while its word keeps an old
       value.
     - medium
     - The compare also covers clock-gate enable and test-enable pins and
       outputs. A changed enable drives the existing enable net, so every
       gate copy follows it. The patched netlist is checked for equivalence
       before placement.
     - ``make eco-equiv`` and its negative target; sign-off equiv and rtl
       on the ECO's layout
   * - E6
     - A WALK_STALLED waiting in the full FIFO with ``evt_ready`` low makes
       a set-overflow event drop where release 1.1 would have queued it.
     - low
     - Where no walk has stalled the block behaves as release 1.1. The event
       takes a FIFO entry like any other, and the interface says so.
     - Bench ``events`` (an overflow in the cycle the WALK_STALLED enters is
       dropped and counted, one a cycle earlier is queued)
   * - E7
     - A stall cannot fall in the cycle of a walk end, so logic that orders
       the two would never act and would fail the coverage and mutant bars.
     - low
     - The specification states why the case cannot occur. No logic
       orders it.
     - Coverage and mutants of the sign-off configuration of the ECO
   * - E8
     - A frozen check without the clock tree never checks that only the new
       flops joined the tree, and 800 cells is not 1% of 77,463.
     - low
     - The frozen check keeps the clock tree with the new flops under
       ``except``, and the cell goal is 775.
     - Frozen check and goals of the sign-off configuration of the ECO

Clock distribution (release 1.3)
--------------------------------

The drawn clock distribution of release 1.3, the fold of the walk-stall
change and the bench lock were reviewed once before design work, by reading
the plan, the specification's clocking sections, the clock run records, the
clock stage and the sign-off command's timing rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The trunk's double width on M6 and M7 is 64 nm, which is not in the
       width table, and the kit's rules flag an even multiple of the minimum
       width. The same rule in releases 1.1 and 1.2 never reached the wires:
       all 13,203 entries of the 516 rule nets are TAPER.
     - high
     - Widths from the tables (0.12 um on M4 and M5, 0.16 um on M6 and M7)
       with 0.072 um spacing, applied as the trunk is built. The final DEF is
       read for TAPER trunk wiring.
     - ``make trunk-rule`` in ``make own-checks`` (fails on release 1.2's
       DEF, and on the drawn trunk's trial 12 with TAPER pieces of up to 3.3
       um on 4 of 27 nets beside 1,250 um on the rule, open); ``make
       trunk-rule-bad``; sign-off drc and routing passed on trial 12 (full
       sign-off, ``runs/clock_distribution.rst``). Release 1.3 keeps release
       1.2's tree, whose rule nets stay TAPER: ``make trunk-rule`` fails on
       its 250 rule nets, all 9,301 entries TAPER (open).
   * - C2
     - Locking the patched bench makes release 1.2's ``make signoff`` fail
       its lock check on a clone of 971f8df, and ECO rules left on the main
       line would apply the patch twice.
     - high
     - The ECO's rules and configuration left the main line in the fold
       commit. Releases 1.1 and 1.2 rebuild from 971f8df and their sign-off
       needs the lock of their day, as the README and release notes say.
       Release 1.2's clean-clone ``make signoff`` ran before the bench lock.
     - CI on the fold commit (passed, 8 min at 4 threads); README and
       release notes
   * - C3
     - Folding into ``rtl/`` and ``tb/`` alone drops the ``hot_bank`` run
       and the walk-gap monitor.
     - medium
     - The whole patch was applied at the root with ``patch -p1``, and
       ``tb/`` equals the locked bench.
     - Sign-off lock and bench (12 runs) in CI; ``make walk-gap`` and
       ``walk-gap-bad`` in ``make own-checks``
   * - C4
     - A lead band of 40 to 60 ps at SS admits 42 ps, about 24.8 ps at FF,
       under the 28 ps that the macros' 50 ps hold needs.
     - medium
     - The band is set from FF, 28 to 36 ps at FF and 48 to 60 ps at SS,
       aiming at 54 ps; each pair's buffer stands at its macros, and in
       release 1.3's third build a small buffer at the tree net feeds it.
     - Own clock check at both corners: the drawn trunk's trial 10 gives
       50.7 ps at SS and 35.1 ps at FF, in the band, and trial 12 52.4 and
       36.1 ps, 0.1 ps over at FF; release 1.3's second build gave 34.2 and
       22.3 ps, under both bands, and its third build gives 52.0 and
       36.9 ps, 0.9 ps over the FF band and above the 28 ps that the hold
       needs (open). Trials P4 to P8 of ``runs/release_1_3_power.rst`` show
       why the FF band is hard to hold with the SS one. Sign-off hold at FF
       passes on release 1.3 (release notes).
   * - C5
     - A 10% cut of power does not follow from the changes named, and zero
       overflow has no change behind it.
     - medium
     - Goal of 123.5 mW with the Vt recovery added; each saving's share is
       stated in the specification before the run. Overflow stays a pending
       item with its cause.
     - Sign-off power and goals on release 1.3: 122.54 mW, under the goal,
       with the clock gates sized by slew and HB delay cells (2.2 mW of clock
       power against 2.2 mW expected; measured apart in a split run, 1.75
       mW from the gate sizing and 0.19 mW from the delay cells, against
       1.2 and 1.0 mW expected) and the Vt recovery (0.42 mW, 0.18 mW of it
       leakage); shares measured by the power report's groups
       (``runs/release_1_3_power.rst``). The drawn trunk's trial 12 gave
       126.04 mW. Overflow 44 edges on release 1.3 and 30 on trial 12, a
       pending item

