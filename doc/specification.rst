Mesolite-SPR specification
==========================

Mesolite-SPR is the flow-affinity engine of a service-chaining gateway. When
a service path is rebalanced, open flows must stay on the member that served
them while new flows go to the new member set. The block takes one lookup a
cycle, hashes the flow key, looks the flow up in an 8-bank affinity table and
two member tables, and returns the member nine cycles later. A migration
cursor pins the open flows of a rebalanced path to their old member in bank
slots that lookups leave free, so that the old member table can retire.

It is one flat block on ASAP7, clocked at 1.125 GHz (889 ps), with about
48,000 cells and 20 SRAM macros. The gateway places four copies, one for each
ingress pipeline. Ports, packets, commands and the behaviour seen at the
ports are in the interface document; this document gives the structure that
produces it.

Parameters
----------

========= ======= ==========================================================
Name      Value   Meaning
========= ======= ==========================================================
PATHS     64      Descriptor entries; 32 to 128 are accepted
========= ======= ==========================================================

Block diagram
-------------

The request travels west to east and back::

   req --> IN --> HASH --> ADDR ==> BANK x8 --> SRAM --> READ ==> MATCH --> UPDATE --> OUT --> rsp
           |      |         |       member tables x2             |           |
        receiver  CRC    bubble                               newest copy   write-back queue
        credits   descriptors  arbitration <--- cursor lane ---- merge      (2 write buses)
                  config    lookup stamp                                     events

Pipeline
--------

Edges are counted from the edge that samples the request (E1). Each stage
is named after the register that closes it.

===== ====== ============== =====================================================
Edge  Stage  Place          Work ending at this edge
===== ====== ============== =====================================================
E1    IN     west edge      Port registers; receiver FIFO with bypass
E2    HASH   west           CRC-32C, descriptor read, decode, migrate check and
                            flip, descriptor commands, status reads
E3    ADDR   spine head     Bucket, bank, row; same-bucket check; lookup-stamp
                            check; bubble decision
E4    BANK   bank channels  Bank arbitration; address, enables and write data
                            registered beside the macros
E5    SRAM   macros         Macros sample; read data about 240 ps later
E6    READ   bank channels  Read data registered in every channel; copy select
                            registered at the spine
E7    MATCH  spine centre   Lane merge, newest-copy select, stamp, way compare,
                            hit and free way, new row
E8    UPDATE spine centre   Member select, result, row into the write-back queue
E9    OUT    west edge      Result registers
===== ====== ============== =====================================================

The READ register stands in every bank channel, so every bank has the same
latency and MATCH starts from a register, not from the macro's output.

Lanes
~~~~~

Two lanes of row operations share the eight banks. The lookup lane carries
requests in the lookup's slot (lookups, closes and configuration packets).
The cursor lane carries the cursor's stamps. Each lane has its own 8:1
merge, copy select, MATCH and UPDATE logic. Both lanes reach the BANK edge
together, so their operations form one order by BANK edge. One bank serves
one access a cycle, so two operations on one set never share a stage.

Bank slot priority
~~~~~~~~~~~~~~~~~~

Each cycle, for each bank:

1. the lookup lane's access (read, or the clearing write after reset);
2. a write from the write-back queue on that bank's bus;
3. a cursor read.

Banks 0, 2, 4 and 6 (the south row) share write bus 0, and banks 1, 3, 5
and 7 (the north row) write bus 1. Each bus writes one row a cycle, so up to
two queued rows are written each cycle, into any free bank and not only in
queue order.

A lookup or close one BANK edge behind a lookup or close of the same bucket
reads neither its bank nor the member tables. Its newest copy is always the
MATCH register of the operation ahead, and it takes the member words that
operation used. A flow looked up every cycle therefore leaves its bank to
queue writes and cursor reads of other rows, and its member-table macro to
the cursor's old-table reads. The cursor does not issue the bucket of such an
operation while it is at ADDR, so two operations on one set still never share
a stage.

Newest copy
-----------

A set that a request reads may have changes that are not yet in the macro.
At MATCH each lane takes the newest of these copies of its row:

1. the row formed by the operation one BANK edge ahead, on either lane, held
   in that lane's MATCH register;
2. the write-back queue entry for the row;
3. the macro's read data.

The choice is made in the cycle before MATCH and registered with the read
data, so only a registered-select multiplexer sits on the read-return path.
In that cycle the operation two ahead is entering the queue, so the choice
counts its entry (allocated or merged) as present. An operation that ends
without changing its row passes the copy it read; the copy it took is then
still the newest, in the queue or in the macro.

Three rules keep that choice valid:

- A queue entry is not written to its bank, and not freed, while an
  operation on the same row holds the ADDR, BANK, SRAM, READ or MATCH
  register of either lane. Until its MATCH logic has run the operation may
  need the entry, and from the MATCH register it merges into the queue at the
  next edge, which must not be the edge on which the entry leaves.
- A queued write is issued at least one cycle before any later read of the
  same row reaches its bank, because a write and a read of one bank never
  share a cycle and the read's select is made after the write has left the
  queue.
- Changes merge into a row's single queue entry in BANK-edge order.

This replaces a choice fixed at ADDR, which cannot serve a request that
follows an undecided one (see the design review).

Write-back queue
----------------

Every insert, close and stamp rewrites a whole 256-bit row, since the macros
have no write mask. The queue holds 20 rows, one entry per row: 16 entries
for the lookup lane and 4 for the cursor lane. A change to a row already in
the queue overwrites that entry, whichever lane owns it. Each entry holds
its row index (bank and bank row), the row, and a valid bit.

Each cycle each bus picks one valid entry of its banks whose bank is free of
lookup access and whose row is not held by the first rule, lookup entries
ahead of cursor entries, and drives it to the BANK registers of its bank. The
entry is freed in the same cycle.

ADDR holds the front end for one cycle (a bubble, with credits withheld)
when a lookup-lane operation that may write (a new-flow lookup, a close or a
lookup that stamps) would find no lookup entry, counting the lookup entries
in use and every operation that may write between BANK and MATCH. With 16
entries and at most six such operations this happens only when ten rows
wait, which random keys do not produce.

Migration cursor
----------------

The migrate command flips the path's ``sel`` and ``epoch`` and sets
``migrating`` at HASH. It carries the new descriptor down the pipeline, and
when it leaves UPDATE every lookup that read the descriptor before the flip
has left UPDATE too. The cursor then starts its walk of the path's range.

The cursor walks the range a group at a time. A group is one word of the old
member table (macro ``m``, row ``r``) and the up to four buckets of the path
that it serves, ``{r, lane, m}`` for lanes 0 to 3. The cursor reads old-table
words in the member-table macro that the lookup lane leaves free that cycle,
and reads one group ahead. For each bucket of the head group it issues one
cursor-lane operation when the bucket's bank is free of lookup access and
queue writes. At MATCH the operation stamps every valid, unpinned entry whose
epoch differs from the path's: pinned 1, member old[b]. A row that changes
enters the queue.

The cursor keeps at most four operations between BANK and their queue entry's
write, counted apart from lookup operations, so it never takes a lookup's
entry or causes a bubble. An operation that leaves the row unchanged frees
its place at UPDATE.

Lookup stamp
~~~~~~~~~~~~

A flow looked up every cycle keeps an operation on its bucket at ADDR, and
the cursor's read of that bucket would wait for as long as the traffic lasts.
So a lookup-lane operation of the walking path at ADDR whose bucket is one of
the head group's waiting buckets takes that bucket over: it is marked to
stamp, and the cursor counts the bucket as issued. At MATCH the operation
stamps the row with its own old[b], then acts as a lookup. It may write and
is counted as such for the bubble rule.

Walk end
~~~~~~~~

The walk ends when every bucket has been issued and every such operation has
left UPDATE, so every stamp is in a MATCH register, the queue or the macro.
The cursor then clears ``migrating``. Requests that read ``migrating`` as 1 are
still in flight, and each carries that bit to OUT. So do the BUSY answers
that the hash stage decides from the walk being active: a MEMBER_WRITE into
the walking path's old table within its range, and a MIGRATE refused while
the walk is active. A MIGRATE refused only because the event waits does not
carry the bit, so MIGRATE polls cannot hold the event back. The walk-complete event
enters the event FIFO no earlier than the cycle after ``migrating`` clears,
once no request that carries the bit is left in the HASH, ADDR to UPDATE or
OUT registers, and the FIFO has space. Until then a MIGRATE answers BUSY.
Pushing on the clearing edge itself would miss the request that is hashed in
that cycle (see Protocol models).

Merged stamp timing
~~~~~~~~~~~~~~~~~~~

A stamp of a row whose lookup-lane change still waits in the queue merges
into that lookup entry and takes no cursor entry. The ports show this only as
time, so the bench run ``stamp_merge`` checks it with a directed walk. Path 44
owns the eight buckets 0x100 to 0x107 with one open flow in each set, so every
stamp changes its row. Path 45 covers the same buckets and already has the
epoch that path 44 takes at the MIGRATE, so its entries are never stamped. A
new flow of path 45 in set 0x102 is sent eight cycles after the MIGRATE. Its
row enters the queue while the stamp of set 0x102 is at READ, the first queue
rule holds the entry until the stamp has left MATCH, and the stamp merges into
it.

The walk takes exactly 20 cycles from the MIGRATE answer on ``rsp_valid`` to
the WALK_DONE event on ``evt_valid``. We measured the count on the RTL first
and then traced it to the rules above. With the answer in cycle 0:

========= ===================================================================
Cycle     Step
========= ===================================================================
-1        The MIGRATE has left UPDATE. The cursor reads the old-table word of
          the even buckets (macro 0).
0         The cursor reads the word of the odd buckets (macro 1).
3 to 6    The first word has returned. The stamps of sets 0x100, 0x102, 0x104
          and 0x106 issue, one a cycle, to banks 0, 2, 4 and 6.
7 and 8   No issue. In cycle 7 four stamps are between BANK and MATCH. In
          cycle 8 three are, and the cursor entry of set 0x100 holds the
          fourth place while the south bus writes it.
9 to 12   The stamps of sets 0x101, 0x103, 0x105 and 0x107 issue to the north
          banks. The south bus writes the merged row of set 0x102 in cycle 9
          and the cursor rows of sets 0x104 and 0x106 in cycles 10 and 11, so
          at most three places are taken.
16        The last stamp is at MATCH.
17        No stamp is left between BANK and MATCH, and the cursor registers
          the walk end.
18        The walk end clears ``migrating`` at the end of the cycle.
19        This is the first cycle with ``migrating`` clear, and the event
          enters the FIFO.
20        WALK_DONE is on ``evt_valid``.
========= ===================================================================

Front end
---------

The port registers at the west edge sample ``req_valid`` and ``req_data``.
A request goes straight to HASH when the receiver FIFO is empty and HASH is
not held, and otherwise waits in the eight-entry FIFO. A credit is returned
when a request moves into HASH. After clearing, eight initial credits are
sent one a cycle.

HASH computes the CRC, reads the path's descriptor, decodes the opcode and
carries out descriptor commands, migrate checks, member-write checks and
status reads, since all of these need only flops. Answers that need a table
(ENTRY_READ, MEMBER_READ, the member write itself) are completed in the
lookup lane.

Events
~~~~~~

The four-entry event FIFO drives ``evt_valid`` and ``evt_data`` from its
head register. A set-overflow event is pushed at UPDATE and dropped, with a
count, when the FIFO is full. A walk-complete event waits for space.

Reset and clearing
------------------

``rst_n`` is sampled by a register at the south edge and passed through one
more register, whose output is the internal reset. The specification's
minimum reset length is 4 cycles: two to pass the two registers and two to
hold the internal reset, which clears every state register in one cycle.
Taking the first cycle with ``rst_n`` high as cycle 0, the internal reset is
low from cycle 2, the clearing writes of rows 0 to 255 are issued in cycles
2 to 257, and the eight initial credits are on ``req_credit`` in cycles 259 to
266.

Clock gates are enabled by their group's enable or the internal reset, so
gated registers clear during reset too.

Clocking, scan and modes
------------------------

One clock, ``clk``, with no asynchronous inputs. Register groups of 16 bits
or more with one enable (descriptor entries, queue entries, receiver
entries, bank write and read registers, cursor registers) are gated through
a clock-gate wrapper around the kit's ICG cell with ``scan_en`` on its test
enable. Every flop is a scan flop on one of eight chains of about equal
length, stitched by placement and again in clock-tree order once the tree
is built. The kit's scan flop has only an inverted output, so chains invert.

======== ======== ============ ==========================================
Mode     Period   ``scan_en``  Use
======== ======== ============ ==========================================
func     889 ps   0            Normal operation
shift    10 ns    free         Scan shift at 100 MHz on the same pin
======== ======== ============ ==========================================

In ``func`` the constraints hold ``scan_en`` at 0. In ``shift`` it is left
free with the 400 ps budget, so that its paths to every scan-enable pin and
every clock-gate test pin are timed for setup and hold at the end of a shift.

Floorplan
---------

The macros set the outline. Their area is 25,281 um2 (16 of 16.72 x 84.0 um
and 4 of 16.72 x 42.0 um). With about 9,000 um2 of logic, a starting
utilization of 53% (cells and macros over the core) gives a core of about
64,700 um2. The outline is fixed from the measured netlist at the first
synthesis (see RTL freeze).

::

   north  |  FE  | bank1 | bank3 | mt0 | bank5 | bank7 |
          | port |--------------- spine ---------------|
   west   | regs |  ADDR out, merge, MATCH, UPDATE, queue |
          |      |---------------------------------------|
   south  |      | bank0 | bank2 | mt1 | bank4 | bank6 |
                clk, rst_n, evt_*, scan_* on the south edge

- Two macro rows, north and south, with a horizontal spine between them. The
  merge, MATCH, UPDATE and the write-back queue sit in the middle of the
  spine between the member tables, so the farthest bank is two columns away.
- A bank is two 256x128 macros whose pin edges face a shared vertical
  channel, in which the bank's BANK and READ registers are placed. In the
  north row the west macro is MY and the east one R0. In the south row they
  are R180 and MX, so that the read-data pins, which lie in the lowest 37 um
  of the macro as drawn, face the spine in both rows.
- A member table is two 256x64 macros side by side facing their own channel,
  against the spine.
- The macros block M1 to M4 and have all pins on one vertical edge on M4.
  Wires cross them on M5 to M7.
- The front end (port registers, receiver, hash, descriptors) is a strip on
  the west edge, because the lookup budget leaves about 280 ps inside the
  block. The lookup links are on the west edge. Clock, reset, events and
  scan are on the south edge.
- Bank-local logic is grouped by a placement region for each bank, found
  from the netlist's connectivity. The density-based clustering of "When
  Clusters Meet Partitions: New Density-Based Methods for Circuit
  Decomposition" (sections 3 and 4) is one way to find the groups.
- The spine-centre logic (both lanes' merge and copy select, MATCH, UPDATE,
  the write-back queue with its bus drivers, and the cursor lane) has no
  region of its own. Grown by density from its 6,875 registers it is 4,660
  um2 of cells after the scan swap, 5,385 um2 with the cells whose
  neighbours are mostly in it, about 59% of the logic. Cell area grows by
  37% from the scan netlist to the routed ECO, so at the placement density
  of 0.76 it needs 8,400 to 9,700 um2, 85 to 98% of the 9,890 um2 of spine
  (36.9 um by 268 um). A region keeps other cells out of its box, and in
  such a box the ADDR stage's compares and the write-bus arbitration were
  pushed into the front-end strip and the pockets, which cost far more than
  the spread (``runs/spine_placement.rst``).
- The two pockets beyond the half-height member tables (53.4 by 42.0 um,
  2,245 um2 each) are open to any logic. Their cells reach the spine only
  over the table macros on M5 to M7 or sideways on M6, whose pocket walls
  carry about 420 tracks in 42 um. A density cap of 30% on them during
  global placement, with the front-end strip kept for the front end, moved
  the ADDR stage and the queue's arbitration apart and cost over 200 ps of
  setup after the tree, so neither is applied.
- Power: M1 and M2 rails, M5 and M6 straps, M5 straps over every macro to its
  M4 supply pins, and an M7 grid whose straps are the block's supply pins.
  Under the spine a rail has a via stack to M5 on every second strap pair
  only (below). Signals stay on M1 to M7.

Power grid
~~~~~~~~~~

The M5 straps come in VDD and VSS pairs at a pitch of 5.4 um. Outside the
spine every strap has a via stack down to every rail of its net. Each stack
has pads on M3 and M4, and in a strap column they block about 20 of the 125
M4 tracks in 6 um of height. The spine's horizontal traffic runs on M2, M4
and M6, and its global-route overflow lay almost only in strap columns. We
therefore thin the stacks between the macro rows. A rail there keeps its
stack on one strap pair in two, staggered from rail to rail and between the
nets, so every strap column keeps half its stacks. Every piece of rail keeps
the stacks at its two ends.

The budget is 3% of 0.7 V at the typical corner, 21 mV per rail. We take the
figures below from the kit's wire and via resistances:

- Rail: M1 and M2 of 18 nm, joined by V1 along their whole length, 70.4 and
  46.2 ohm/um, so r = 27.9 ohm/um together.
- Stack from M2 to M5: 3 cuts on V2, 2 on V3 and 2 on V4, R = 5.7 + 8.6 +
  5.9 = 20.2 ohm.
- Load: a rail feeds 0.54 um of rows. In the sign-off power run of the
  layout before this grid, the logic draws 24.9 mW of the 125.1 mW at the
  workload, and the spine 0.68 uW/um2 on average. Its hottest window of
  10.8 x 1.08 um draws 8.7 uW/um2, so we design for a rail current of
  j = 8.7 uW/um2 x 0.54 um / 0.7 V = 6.7 uA/um.

With stacks a length L apart along a rail, the rail between them drops
j r L^2 / 8 at its middle, and each stack carries j L.

======= ======= ========== =========== ============ ============
Step    L       Rail drop  Stack drop  Local drop   Spine total
======= ======= ========== =========== ============ ============
1       5.4 um  0.68 mV    0.73 mV     1.4 mV       3.9 mV
2       10.8 um 2.7 mV     1.5 mV      4.2 mV       6.7 mV
4       21.6 um 10.9 mV    2.9 mV      13.9 mV      16.3 mV
6       32.4 um 24.6 mV    4.4 mV      29.0 mV      31.4 mV
======= ======= ========== =========== ============ ============

The sign-off run on the previous grid (step 1) measured 3.9 mV at worst in
the spine (VSS), and 0.83% (5.8 mV) on VDD in the south member-table pocket
as the worst of the block. The spine total takes that 3.9 mV less its local
1.4 mV and adds the local drop of each step. Steps up to 4 meet the budget. We use a step of 2: it frees half the
blocked tracks in the strap columns and keeps a margin of more than 14 mV,
and with a step of 4 global placement packed the spine tighter, which
raised its overflow. Sign-off measured 0.95% on VDD and 0.93% on VSS with
step 2.

Budgets
-------

========================= ===================================================
Budget                    Derivation
========================= ===================================================
Clock                     889 ps; uncertainty 27 ps setup and 8 ps hold; 5%
                          OCV; SS 0.63 V 100 C for setup, FF also for hold
Lookup ports              889 - 580 - 27 = 282 ps inside the block, so the
                          port registers sit at the west edge
Event, scan, reset ports  889 - 400 - 27 = 462 ps inside
MATCH                     889 - 27 - 50 (clock to output) - 30 (setup) - 44
                          (5% OCV) = about 738 ps for about 110 ps of wire
                          from the farthest channel and 500 ps of logic; LVT
                          cells for this cone in both lanes
Macro read                218 ps in the view plus 10% derate = 240 ps into the
                          READ register in the same channel
Latency                   9 edges from the port register to the result
                          register, 9 cycles allowed
Cursor walk               512 old-table reads and up to 2,048 row operations;
                          four operations in flight for about six cycles each
                          give at most 0.67 rows a cycle, so at least 3,100
                          cycles; bank conflicts bring the plan to 4,000 to
                          5,000 cycles, against 8,000 allowed
Idle walk                 with no traffic and no row to stamp, four cursor
                          places give four buckets every five cycles, so a
                          walk of 2,048 buckets takes 2,560 cycles plus about
                          40 for its start and end; the bench holds it to
                          2,600 cycles
Write buses               one lookup write a cycle at most; two buses of one
                          row a cycle each leave the cursor at least one write
                          a cycle at any write share
IR drop                   3% per rail, with 2.0 mW per 256x128 macro and
                          1.2 mW per 256x64 (36.8 mW for the 20 macros)
Vt                        SLVT at most 35% of cells
Size                      about 48,000 cells; ``PATHS`` set after the first
                          count
========================= ===================================================

Clock budgets
~~~~~~~~~~~~~

The clock tree is held to the figures below. Insertion ``L`` is the clock
pin's arrival from the ``clk`` port, skew ``S`` the span between the earliest
and the latest register, and ``U`` the part of two registers' clock paths that
they do not share. The tree runs at about 0.6 times its SS delays at FF.

======================== ========== ========== ==================================
Figure                   SS         FF         Derivation
======================== ========== ========== ==================================
Register skew ``S``      50 ps      30 ps      from hold at FF, below
Insertion ``L``          450 ps     270 ps     from OCV on ``U``, below
Macro clock lead         48-60 ps   28-36 ps   from the macros' hold, below
Tap tolerance            6 ps       4 ps       a macro pair against its goal
======================== ========== ========== ==================================

- Skew. At FF a link from one flop's output straight to the next flop has
  33 ps of clock to output (35 ps less 5%), less 10 ps of hold and 8 ps of
  uncertainty, so 15 ps is left for skew and OCV. Registers on one leaf are
  within a few picoseconds and need no delay cells. At a span of 30 ps at FF
  the earliest and the latest register differ by 30 ps plus OCV, which one
  or two delay cells cover. At SS the same tree gives 50 ps, which costs a
  path at most 6% of the period and fits in the 141 ps that the MATCH stage
  leaves (889 - 27 - 50 - 30 - 31 of data OCV - 610 of logic and wire).
- Insertion. OCV of 5%, early and late, acts on ``U``, about ``L`` less the
  60 ps of the root and its first branch that every register shares. It
  costs 0.1 ``U`` of setup at SS and of hold at FF. We hold the setup cost
  to 40 ps, so ``U`` stays within 400 ps and ``L`` within 450 ps at SS. At FF
  that is 270 ps and a hold cost of 21 ps, which adds to the skew figure
  above.
- Macro clock lead. The macros' single Liberty view asks 50 ps of hold at
  every corner and is derated by 10%. A scan flop next to the macro gives
  33 ps of clock to output and about 2 ps of wire at FF, so with 8 ps of
  uncertainty and about 5 ps of OCV on the tap's own branch the macro clock
  must arrive at least 50 + 8 + 5 - 35 = 28 ps before the channel
  registers at FF. The tree runs at 0.59 to 0.62 times its SS delays at FF,
  so a lead of 48 ps at SS is the least that keeps 28 ps at FF, and 60 ps at
  SS about 36 ps at FF. We aim at 54 ps at SS, within 6 ps. On the setup side the lead adds to the READ stage (240 ps of macro
  output and 30 ps of setup, with more than 500 ps to spare) and comes off
  the BANK stage's path into the macro (50 ps of clock to output and 50 ps
  of the macro's setup, also with more than 500 ps to spare), so setup sets
  no tighter bound.

Clock tree
~~~~~~~~~~

The flow builds one of two clock distributions, chosen by the setting
``clock_distribution`` of the layout settings. ``builder``, the default, is
release 1.3's tree: release 1.2's tree builder grows it from the pin under
the front-end strip, with the four changes of the item on release 1.3
below. ``trunk`` is the drawn distribution that the other items describe.
The drawn distribution missed setup margin and power against the builder's
tree (release notes, "Release 1.3"), so the default builds the released
layout and the drawn trunk stays buildable for its record.

- Clock gates stand at their registers. A gate whose registers span more than
  40 um, or number more than 64, is copied, one copy for each part of its
  registers, until a part spans 40 um or has fewer than eight registers,
  and a part of fewer than eight that still spans more than 80 um is split
  down to single registers, since the builder leaves a copy's output
  unbuffered (14 clock pins at 138 to 149 ps at TT before this rule). A
  copy is sized by its load and shares the gate's enable, test enable and
  clock. A gate that clocked a whole queue entry along the spine would
  otherwise see its clock about 200 ps before its registers, and its enable
  check would pay for that.
- For the drawn trunk the clock pin stands on the south edge below the
  south member table's channel, in the pocket under that table where no
  macro meets the die edge, with a pin region of its own 4 um wide. The
  other south-edge ports stay under the front-end strip, and so does the
  clock pin for the builder's tree.
- A drawn trunk carries the clock from the pin to 18 taps: one in each north
  and south channel, one in the spine at each column and three in the
  front-end strip. A root buffer at the pin drives one line up the table's
  channel to the spine. There two buffers drive one line each to the middle
  column of their half of the spine, which has three columns. At that column
  one buffer per column drives a line to the column, and there one buffer
  per tap drives a line to its tap. Every line of one level has a driver of
  its own, so the lines of a level are routed to one length (the two
  centre lines of about 80 um, the six column lines of up to 53 um, and the
  eighteen tap lines of up to 60 um). The centre stands midway between the
  two middle columns, so both halves pass the same cells and wire lengths.
  The positions come from the bank regions and the pin by query.
- Drivers are LVT: BUFx24 for the root and the column lines, BUFx16f for the
  centre and tap lines, BUFx12f for the taps. Five cells stand between the
  pin and a tap. No repeater is needed: a 0.16 um M6 or M7 wire has about a
  fifth of the minimum wire's 11.9 ohm/um and about 0.2 fF/um, so 80 um of
  it adds about 2 ps of its own delay on a BUFx16f, while a repeater adds
  about 30 ps of cell delay at SS. The extraction gave more than this
  estimate (17 ps for the 107 um root line), so the lines are held to one
  length per level instead of counted on as negligible.
- The trunk nets carry the rule ``clock_trunk``: 0.12 um wide on M4 and M5
  and 0.16 um on M6 and M7, the second entries of the layers' width tables,
  with 0.072 um spacing, the wide-metal spacing and at least twice each
  layer's minimum. The kit's rules forbid an even multiple of the minimum
  width (M4.W.3 to M7.W.3). The trunk is routed on M6 and M7. The rule is
  assigned just before detailed routing: the router's estimate of a wire on
  it read a 107 um line at 68 ps, against 21 ps at default width and 17 ps
  extracted, and repair on that estimate left the write paths 70 ps longer
  than release 1.2's.
  ``make trunk-rule`` reads the final DEF and counts the trunk's routed
  entries by rule, and fails on TAPER wiring other than a pin stub.
- Releases 1.1 and 1.2 gave twice the minimum width and spacing to every
  tree net that drove only tree cells (516 nets). Those widths (48 and
  64 nm) are not in the width tables, and every one of the 13,203 wire and
  via entries of those nets in release 1.1's final DEF is TAPER, so the rule
  never reached the wires and the tree was routed at default width and
  spacing. Release 1.2's final DEF gives the same counts.
- Each clock gate copy and each register that no gate clocks moves to the
  nearest tap, and the tree builder builds one subtree for each tap. The
  gate copies are SLVT and drive their registers straight, which the
  builder counts when it balances the gates against the free registers.
- Once the builder is done, each gate and gate copy is set to the smallest
  size whose loads see at most 45 ps of slew at SS on the router's
  estimate. The builder sizes the copies below the taps up to ICGx8DC,
  whose clock pin takes 6.4 fF against 2.35 fF for ICGx2 to ICGx5, on the
  ungated clock.
- The flow then balances the latest register of every branch below the
  taps to one target, a high quantile of all register arrivals, with delay
  buffers in front of the branch's driving cell, on the router's estimate.
- The ECO's first round measures the registers again on the extraction and
  pads the early branches once more, by whole delay steps only, so that the
  latest register stays where it is. It then delays the clock gate copies
  of the bank channels' write registers one step (21 ps) beyond the target.
  Those registers end the block's longest paths, from the front end across
  the die, and feed only the macros' inputs, which the macros' lead leaves
  with time to spare. The skew adds about 25 ps to the span.
- The macros' clock pins leave the tree while it is built. Each pair then
  hangs on one BUFx12 at its pins, driven from the trunk tap of its nearest
  channel register ahead of the register subtree, with delay buffers in
  front of it until the pair arrives at the channel registers' mean less
  54 ps at SS, within 6 ps. The ECO sets the lead again once it has padded
  the registers.
- Budget at SS: pin to taps about 200 ps (five cells of 30 to 45 ps and the
  wires), a tap's subtree with its gate about 130 ps, so an insertion of
  about 330 to 370 ps at SS and 210 to 240 ps at FF. The five trunk cells
  and their lines are the part that registers under different taps do not
  share beyond the root, so OCV on the unshared part stays within the
  setup cost above.
- Power. Before the release 1.3 run we expect these savings at the
  workload (sign-off's power is at TT): the balance buffers about 0.6 mW
  (974 in release 1.2 at about 1.0 mW, some 400 left after the drawn
  trunk), the hold buffers 0.1 to 0.3 mW (3,367 in release 1.2), and the
  Vt recovery about 0.15 mW (0.9 mW of SS leakage on the release 1.2
  database by hand, and TT leakage is about a seventh of SS). The drawn
  trunk replaces about the same length of wire as the builder's upper
  tree. Together this is about 1 mW against the 1.5 mW that the 123.5 mW
  goal asks of release 1.2's 125.0 mW. Measured on the best trial, power
  rose to 128.8 mW instead, most of it in clock gate copies that ended at
  the largest size (the run record of the clock distribution).
- Release 1.3 (``builder``) has release 1.2's tree and four changes. Each
  clock gate is set, once the tree is built, to the smallest size whose
  loads see at most 45 ps of slew at SS. The balance
  uses the one delay cell closest to each branch's room (BUFx2 or HB1xp67
  to HB3xp67). Those delays hold for loads of 2 to 3 fF. In front of a DC
  clock gate (6 to 7 fF at CLK) an HB1xp67 took 55 ps and a BUFx2 29 ps in
  the drawn trunk's trials 13 and 14, which the balance's rounds measure
  again but a single padding step does not. The bank channels' write
  registers are clocked 21 ps after the target, by the tree stage's balance.
  The ECO keeps 12 ps of setup margin. A hold trim stage then removes hold
  buffers right before an endpoint that misses that margin, where hold at
  FF keeps the repair's margin and 3 ps more without them, because hold
  repair runs before routing and before the tree's final latencies. The Vt
  recovery follows. These three stages time the ports against their
  budgets plus 5 ps, because sign-off's port reference, the register
  nearest the mean arrival over its own corners, can differ from the
  flow's (3.3 ps later on release 1.4's first build). Before
  those runs the specification expected about
  1.2 mW from the gate sizing, 1.0 mW from the delay cells, 0.15 mW from
  the Vt recovery and a cost of 0.1 to 0.3 mW for the margin. Measured at
  the workload, clock power fell by 2.2 mW with the first two together and
  the Vt recovery with the margin took 0.42 mW, so release 1.3's second
  build signed off at 122.54 mW and its third at 122.58 mW (the run record
  of release 1.3's power). A later run with the
  gate sizing alone measured the two apart: the gate sizing took 1.75 mW,
  1.19 mW of it through a shorter balance, and the delay cells 0.19 mW more
  in all (0.47 mW of clock power).
- In release 1.3's third build each macro pair aims at the mean arrival of
  all registers less 57 ps at SS on the router's estimate, within the tap
  tolerance of 6 ps. A BUFx4 at the driver of the tree net that the pair
  hangs on drives the wire down to the pair's BUFx12, which stays at the
  macros, so the registers on that net see only a small input and the
  macros keep a low clock slew. Such a tap path holds more wire than the
  register branches, so the FF lead is about 0.71 of the SS lead instead
  of 0.6, and the two bands overlap only between about 48 and 50.5 ps at
  SS. The estimate reads the lead about 2 ps above the extraction. Taps on
  the upper tree nets without a buffer of their own delayed the registers
  below them, and taps placed at those nets' drivers left the macros a
  clock slew of 246 ps at TT (the run record of release 1.3's power, trials
  P4 to P8).
- The scan chains are stitched again once the tree is built, in the tree's
  depth-first order, so that neighbours in a chain share a leaf or the next
  leaf of one parent, and the chains stay of equal length with the same ends.
- Hold is repaired only after the restitch, first in ``func`` and then on
  the scan links and scan-enable pins alone, with a delay buffer in front of
  each such pin that misses hold. A buffer at the link's driver would also
  delay the flop's functional loads.

Verification
------------

- The reference model (``tb/mesolite_ref_model.sv``) is the bench's
  scoreboard. It predicts every result in order and has no cycle timing: it
  checks each member against the source that the result names, and takes
  the end of a walk from the event stream.
- The bench is written from this specification and the interface document.
  Its workload run sends random keys at full rate with an eighth of new flows
  and an eighth of closes while a path that owns all 2,048 buckets migrates,
  and prints ``FIGURE lookup_rate_pct``, ``FIGURE walk_cycles`` and ``FIGURE
  latency_cycles``. A run that forces bubbles prints no latency figure.
- The bench, the project's own simulations and sign-off use write-through
  models of both macros, since the kit's models OR each write into the old
  word.
- Two Murphi models check the migration messages and the row-update
  pipeline with its newest-copy selection and write-back queue. Their
  findings are listed under Protocol models below.
- Mutants drawn by the sign-off command that survive the bench are each
  answered by a better test or by a reason why no port can show them. The
  same-row compare on the cursor lane's MATCH port of queue entry 0 survived
  the bench until the run ``stamp_merge`` was added, because the row is then
  written twice in order, which moves walk times by about 2% and nothing
  else. The fault writes the entry while the stamp of its own row is at
  MATCH and holds it while a stamp of another row is there, and the directed
  walk under Merged stamp timing then takes 21 cycles. Of the last draw,
  four survivors remain: two enables that only change ``rsp_data`` while
  ``rsp_valid`` is low (the interface leaves it free), the address stage's
  ``clear_done`` qualifier (``hash_valid`` cannot be set while clearing
  runs) and the reset term of one copy register's clock gate (the register
  is always written before it is read).
- The locked bench does not send the cases of the walk status and
  walk-end order, so a bench of its own (``tests/walk_order``) drives the
  ports with four directed cases. It reads STATE in every cycle after the
  MIGRATE of a second path, once after a walk of 32 buckets and once after
  one of 2,048, and checks that the count starts at zero and never falls.
  It sends MEMBER_WRITEs into the migrating path's old table, and MIGRATEs
  of another path alternated with status reads, and checks that no BUSY
  answer given while the walk was active arrives at or after its
  WALK_DONE. With the RTL before the fix all four cases fail.
- The project's own scripts cover a scan shift through every chain, a
  four-state simulation in which no control output is unknown after reset,
  the SLVT share, utilization, clock skew and insertion delay, and the
  floorplan (pin sides, macro orientation, keep-outs, chains, routing
  layers).

Protocol models
---------------

Two Murphi models were checked before the row pipeline's RTL was trusted.
``make model`` runs both (outside CI) with the rumur model checker.

``model/migration.m`` holds the control plane, the hash-stage decisions, a
short pipeline that carries the ``migrating`` bit to the result, the walk
and the event FIFO. It checks that every answer is the one the control plane
expects, that at most one walk runs, that every accepted MIGRATE gets exactly
one WALK_DONE, that no old-table write inside a migrating range is accepted,
that no old-table result of a path arrives after its WALK_DONE, and that no
state is stuck. It found one fault in an earlier wording of the walk end: if
the event may enter the FIFO on the edge that clears ``migrating``, a lookup
hashed in that cycle returns an old-table result after the event. The rule
above now says the cycle after, and the bench case
``tests/cases/walk_done_after_old_result.txt`` repeats the sequence.

It leaves out: the stages from ADDR to MATCH (folded into one register), an
event FIFO deeper than two, more than two paths, descriptor fields other than
enable, member values and overflow payloads, and fairness of the traffic
(liveness is shown on some path, not on every one).

``model/row_pipeline.m`` holds one bank of two rows and two ways, both lanes
stage by stage, the newest-copy choice, a queue of two lookup entries and
one cursor entry, the bubble rule, the cursor limit and the lookup stamp. At
every MATCH it compares the chosen copy with a sequential shadow of the
table, and it checks that no change is lost, that operations leave in order,
that a read and a write of one row never share a cycle, that the walk stamps
every open flow and that the queue drains and the walk ends. Taking out the
one-ahead bypass makes it fail at once. No fault was found.

It leaves out: plain lookups (a new-flow lookup of a present flow stands in,
since plain lookups took the model past five minutes), more than one bank, so
queue capacity and collisions of three or more writing operations are not
explored, set-full, the member tables and old-table prefetch, the walk
start, and the same-bucket rule of the bank slots. The walk-end claim covers
traffic on the cursor's own rows. Lookups that fill one bank in every cycle
with changing rows would starve the cursor, which random keys do not produce.

Decisions the models made explicit:

- Stage names are the registers that close them, so the first queue rule
  covers the MATCH register and not UPDATE.
- An entry that leaves on the edge where an operation of its row would merge
  counts as gone; the rule above prevents that edge.
- The bubble counts operations from BANK through MATCH that may write.
- A held operation keeps its lookup-stamp mark.

RTL freeze
----------

The RTL is frozen at commit 294aa6e, the last change to ``rtl/``. From then
on an RTL change needs a reason from a report, a review or a failing test,
and coverage joins CI.

==================================== ================================
Item                                 Value
==================================== ================================
``PATHS``                            64
Synthesized cells                    47,119 (14,650 registers)
Cell area at synthesis               8,063 um2 (scan flops counted)
Macro area                           25,281 um2
Die                                  309.312 x 207.120 um, 64,065 um2
Core                                 307.152 x 204.960 um, 62,954 um2
Aspect ratio                         1.499
Starting utilization                 53.0%
==================================== ================================

The die adds a margin of 1.08 um on each side of the core. The front-end
strip is 39.95 um wide and the spine 36.96 um high.

Walk stall
----------

Release 1.1 listed one high-severity weakness that the control plane could
not see: traffic that reads one bank, or one member-table macro, in every
cycle with changing rows stops the cursor, since the cursor never delays a
lookup (design review row S1). Release 1.2 does not give the cursor a slot.
It reports the stall as a WALK_STALLED event and STATE[12], so that the
control plane can throttle the hot flows upstream. The interface document
gives the rules under "Walk stall".

Logic
~~~~~

- The cursor's progress counter already counts a bucket one cycle after its
  issue or lookup stamp. That one-cycle strobe is the advance. The counter
  clears when the hash stage accepts a MIGRATE, the cycle in which STATE
  switches to the new walk, about six cycles before the cursor starts.
- The walk state holds a 12-bit stall count, cleared by every advance and
  whenever no walk is active, and counting every other cycle. The walk is
  stalled in a cycle without an advance in which the count is 4,095 and
  STATE[12] is clear. That sets STATE[12] and a waiting flag, and the flag
  pushes the event once the FIFO has space.
- STATE[12] is also the once-per-walk guard. It is cleared by an accepted
  MIGRATE, which is the start of the next walk.
- WALK_DONE's push also waits for the waiting flag to clear. A WALK_STALLED
  can wait only while the FIFO is full, so this acts only where the walk
  ends with ``evt_ready`` held low.
- The event FIFO writes both walk events through one path, with the type
  chosen by the stall push. Only WALK_DONE entries mark the FIFO as holding
  a walk-complete event for the MIGRATE check.
- No logic orders a stall against a walk end. The walk ends once the row of
  its last issued or stamped bucket has left the cursor lane, so the stall
  count is then a few cycles, never 4,095.

The change adds 14 flops (the count, STATE[12] and the waiting flag), all in
the walk state. No port changes.

Verification
~~~~~~~~~~~~

The bench run ``hot_bank`` starts two walks, each with its own MIGRATE. Hot
lookups of a path that is not migrating start before the MIGRATE and go at
full rate to the bank of the walking range's first group (walk 1, changing
rows) or to even buckets only (walk 2, member-table macro 0), so the cursor
cannot read the first group's old-table word. In both walks WALK_STALLED is
on ``evt_valid`` exactly 4,090 cycles after the MIGRATE answer on
``rsp_valid``. We measured the count on the RTL and then traced it: the
MIGRATE is hashed 8 cycles before its answer, the walk is active from the
next cycle, so the 4,096th cycle without an advance is 4,088 cycles after
the answer, and the event enters the FIFO one cycle later and is on
``evt_valid`` the cycle after that.

After the first event the hot traffic runs on for more than 8,192 cycles
without a poll, so the count passes the threshold a second time, and then
STATE is read every 1,000 cycles. Each read lets the cursor move a few
buckets, STATE[12] stays set and no second event comes. When the traffic
turns random both walks end, WALK_DONE follows WALK_STALLED, and STATE[12]
clears at the next accepted MIGRATE. The ``events`` run holds ``evt_ready``
low with three set overflows queued and times a fourth overflow against the
stall, and the ``reset`` run resets the block while the count runs and
while a WALK_STALLED waits.

The longest run of cycles without an advance is measured on the RTL only,
by a monitor bound to the top level that watches the walk-active bit and the
progress counter (``make walk-gap``). The ports cannot show it: a
STATUS_READ every cycle would replace the lookups, and every read leaves a
slot to the cursor. The netlist runs check only that no WALK_STALLED is
raised outside the runs that stall a walk on purpose. In release 1.2's
build the longest run without an advance was 12 cycles in
``workload`` and 13 in ``heavy_write``, far below 4,096.

Coverage of the patched RTL stays at 100% of lines and branches. The ECO's
mutant draw in its sign-off run caught 30 of 30 mutants and 18 of 20 in
control logic. No survivor lies in the new logic. Two survivors lie in
release 1.1 logic, and no bench can catch either, because each changes
``rsp_data`` only in cycles with ``rsp_valid`` low, which the interface leaves
free.

- The newest-copy select's ``sram_op`` valid bit stuck at 1 also loads the
  lookup lane's copy register when the SRAM slot is empty and its stale fields
  read a row. The register is used only in the cycle after a load decision,
  and an operation valid at READ was valid at SRAM, where both designs load
  the same row. The extra load reaches only the MATCH fields of an empty slot,
  and through them ``rsp_data`` while ``rsp_valid`` is low. A reset also loads
  the MATCH row from the copy, so that row can differ until its next load, but
  no stage takes it before then.
- Member-table 0's macro 0 chip enable stuck at 1 reads that macro in every
  cycle and reloads its read register. The lookup lane and the cursor take the
  register only in the cycle after their own read, which the mutant makes too,
  and the writes are unchanged, so again only an empty slot's ``rsp_data``
  changes. In a four-state simulation the bench fails on this mutant, because
  the idle read uses the cursor's row address, which no reset sets, and the
  macro model spoils its array on an unknown address. The silicon has no
  unknown address, and the sign-off runs are two-state.

``make mutant-digests`` runs ``bubbles`` on each mutant beside the original.
Every result, credit and event agrees, and ``rsp_data`` differs while
``rsp_valid`` is low, so no proof at the ports can hold. ``make
mutant-proofs`` compares the ports with ``rsp_data`` masked by ``rsp_valid``
and the macros compared at their pins.

A miter of two whole copies never closed an induction, because one register
that may differ breaks the correspondence of every register behind it, and
the design's loops reach every register from the lookup lane. The proof
therefore lets the mutant share each register of the original except those
that the reasoning above allows to differ, and checks every shared register
at its next state. A proof of this miter holds for the two whole copies too,
since they agree until the first cycle in which such a check fails. The
reasoning is written as lemmas bound into the RTL for the proof only
(``tests/mutants/*_lemmas.sv``). Each lemma is an output of the miter and is
proved in the same induction as the ports, never assumed. A difference counts
only when a bounded search of the two whole copies finds it at a port or a
macro pin.

=============================== =============================== ===========================
Mutant                          Registers kept in each copy     Result
=============================== =============================== ===========================
``sram_valid_stuck``            copy register, MATCH row,       Proved by induction over
                                MATCH fields, result word       one cycle in 251 to 438 s
``chip_enable_stuck``           channel 0 of member table 0,    Proved by induction over
                                held words, MATCH rows, cursor  one cycle, the step in 130
                                words, cursor lane members,     checks, 983 to 1,108 s on
                                queue rows, MATCH fields,       8 processes
                                result word
``rsp_valid_stuck``, bad input  result word                     Difference in cycle 1
=============================== =============================== ===========================

The lemmas of the first mutant state that valid lane ops read their row when
their kind needs it, that the copy register and the MATCH row are equal
wherever a stage takes them, and that the MATCH fields and the result word
are equal in valid slots. The lemmas of the second mutant state that the
read register of macro 0 and the held words are equal wherever a lane op
takes them, and the same for the cursor's head and next words. A reset loads
those registers, and through them the cursor lane's members, both MATCH rows
and the queue rows, from the read register of macro 0, so each of them is
kept in both copies and is equal only where a stage takes it. A group
fetched from macro 0 returns three cycles later from the same table only if
no MIGRATE starts a walk while a fetch is in flight. The lemmas therefore
also state that at most one MIGRATE is in HASH or the lanes, that the walk
state is active and the cursor idle while it is there, and that an idle
cursor has no fetch in flight. With these lemmas the reset state passed,
but the induction step as one problem did not finish in 3,600 s or in 7,200
s, and a property-directed search on the same miter was undecided after
4,200 s. Most of the miter's 20,053 registers are 256-bit rows that are
equal only under a condition.

The step is therefore split by output. Each check takes two cycles from a
free state, assumes every output of the miter low in the first, and asks
whether one of a group of 20 outputs rises in the second. The checks
together ask exactly what the whole step asks, since a state that breaks the
step raises some output of some group. Of the 8,537 outputs (the compared
terms, one for each shared register bit and the lemmas), 5,937 are low by
construction, and the other 2,600 form 130 checks. Every check was
unsatisfiable, in 18 to 449 s each and 5,732 s in all on a clean clone.
The chip-enable mutant is therefore proved to change no port where the
interface defines it. The same checks without the lemmas fail for all 129 groups, so the
lemmas carry the proof. The newest-copy mutant keeps the step as one
problem, which finishes there. Split, it gives 283 checks, and the 11 that
finished before that run was stopped took 650 to 820 s each.

Release 1.2 as an ECO
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was built as a functional ECO on release 1.1's routed database
(commit 971f8df, ``make eco``). The RTL and bench change was a patch applied
to a copy of the tree, the changed cones were copied into the routed
database by a netlist compare, and a sign-off configuration of its own held
the start's placement and clock tree with a goal of at most 775 cells added.
The records are ``runs/walk_stall_netlist_patch.rst`` and
``runs/walk_stall_eco.rst``. From release 1.3 the patch is part of the RTL
and the bench, and the design is built from synthesis.
