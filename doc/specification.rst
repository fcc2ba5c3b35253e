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
E3    ADDR   spine head     Bucket, bank, row; lookup-stamp check; bubble
                            decision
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
  operation on the same row is at ADDR, BANK, SRAM, READ or MATCH on either
  lane. Until MATCH the operation may need the entry; at MATCH it would
  merge into an entry that is leaving.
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

A flow looked up every cycle holds its bank, and the cursor's read of that
bucket would wait for as long as the traffic lasts. So a lookup-lane
operation of the walking path at ADDR whose bucket is one of the head group's
waiting buckets takes that bucket over: it is marked to stamp, and the cursor
counts the bucket as issued. At MATCH the operation stamps the row with the
old[b] it reads itself, then acts as a lookup. It may write and is counted
as such for the bubble rule.

Walk end
~~~~~~~~

The walk ends when every bucket has been issued and every such operation has
left UPDATE, so every stamp is in a MATCH register, the queue or the macro.
The cursor then clears ``migrating``. Requests that read ``migrating`` as 1 are
still in flight; each carries that bit to OUT. The walk-complete event enters
the event FIFO once no such request is left between HASH and OUT, and the
FIFO has space. Until then a MIGRATE answers BUSY.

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
length, stitched by placement. The kit's scan flop has only an inverted
output, so chains invert.

======== ======== ============ ==========================================
Mode     Period   ``scan_en``  Use
======== ======== ============ ==========================================
func     889 ps   0            Normal operation
shift    10 ns    free         Scan shift at 100 MHz on the same pin
======== ======== ============ ==========================================
