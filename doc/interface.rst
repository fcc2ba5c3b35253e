Mesolite-SPR interface
======================

Mesolite-SPR takes one request a cycle on a credit-based link and returns one
result for every request, in request order, on a result link that has no
back-pressure. Walk completion and set overflow leave on a separate event
stream. Everything here is seen at the ports of ``mesolite_spr`` and is
enough to write a bench and a reference model from.

Ports
-----

All signals are synchronous to the rising edge of ``clk``.

============== ===== ===== ====== ========= ==========================================
Port           Dir   Width Edge   Budget    Use
============== ===== ===== ====== ========= ==========================================
``clk``        in    1     south            Clock, 889 ps in ``func``, 10 ns in ``shift``
``rst_n``      in    1     south  400 ps    Synchronous reset, active low
``req_valid``  in    1     west   580 ps    Request present
``req_data``   in    128   west   580 ps    Lookup, close or configuration packet
``req_credit`` out   1     west   580 ps    One pulse returns one credit
``rsp_valid``  out   1     west   580 ps    Result present
``rsp_data``   out   64    west   580 ps    Lookup result or configuration answer
``evt_valid``  out   1     south  400 ps    Event present
``evt_ready``  in    1     south  400 ps    Event taken when both are high
``evt_data``   out   16    south  400 ps    Event word
``scan_en``    in    1     south  400 ps    Scan shift enable and clock-gate test enable
``scan_in``    in    8     south  400 ps    Scan chain inputs
``scan_out``   out   8     south  400 ps    Scan chain outputs
============== ===== ===== ====== ========= ==========================================

Every output is driven straight from a register. ``scan_en`` must be 0 in
functional operation.

Request packet
--------------

============ ========== =====================================================
Bits         Field      Meaning
============ ========== =====================================================
[127:126]    opcode     0 lookup, 1 close, 2 configuration, 3 reserved
[125]        new        New-flow flag (lookups only)
[124:118]    path       Service-path ID
[117:112]    \-         Ignored
[111:96]     tag        Returned unchanged in the result
[95:0]       key        Flow key, or the configuration command
============ ========== =====================================================

A request with opcode 3 is answered with status ERROR and has no other
effect.

Hash
~~~~

The hash is CRC-32C (polynomial 0x1EDC6F41, reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF) of the key taken as 12 bytes, least
significant byte first (``key[7:0]`` first). Bits [10:0] of the CRC are the
bucket offset and bits [31:16] the flow signature. As a check value, the key
0x0123456789abcdef01234567 gives 0x023693E3 (offset 0x3E3, signature 0x0236),
and a zero key gives 0x2B60B55D.

Result
------

=========== ========= ====================================================
Bits        Field     Meaning
=========== ========= ====================================================
[63:48]     tag       The request's tag
[47:44]     status    See the table below
[43:42]     source    0 none, 1 entry, 2 new table, 3 old table
[41]        pinned    1 when the flow was found in the table
[40:32]     \-        Zero
[31:0]      data      Lookups: member in [11:0], zero above. Configuration: answer data
=========== ========= ====================================================

====== ============ ====================================================
Code   Status       Meaning
====== ============ ====================================================
0      HIT          Lookup found the flow
1      MISS         Lookup did not find the flow and inserted nothing
2      INSERTED     New flow inserted in the first free way
3      SET_FULL     New flow not inserted, all eight ways valid
4      CLOSED       Close found the flow and cleared its way
5      CLOSE_MISS   Close did not find the flow
8      DONE         Configuration command carried out
9      BUSY         Configuration command refused for now, nothing changed
10     ERROR        Disabled path, path ID out of range, bad command or field
====== ============ ====================================================

Other codes are never sent. An ERROR answer to a lookup or close has source
0, pinned 0 and data 0.

Lookup and close
----------------

A path owns ``2^size`` buckets starting at ``base`` with its low ``size``
bits taken as zero. The flow's bucket is
``b = (base & ~mask) | (crc[10:0] & mask)`` with ``mask = 2^size - 1``.
Both member tables are read at ``b``. ``new`` is table ``sel`` of the path
and ``old`` is table ``!sel``. The affinity table set ``b`` holds eight
32-bit entries. A way matches when it is valid and its signature equals the
flow's.

========================================= =========== ====== ======== ===================
Case                                      Member      Pinned Source   Table change
========================================= =========== ====== ======== ===================
Hit, entry pinned                         entry       1      entry    none
Hit, unpinned, entry epoch = path epoch   new[b]      1      new      none
Hit, unpinned, other epoch                old[b]      1      old      none
Miss, new flag, free way                  new[b]      0      new      insert (INSERTED)
Miss, new flag, set full                  new[b]      0      new      none (SET_FULL)
Miss, no new flag, path migrating         old[b]      0      old      none (MISS)
Miss, no new flag, path stable            new[b]      0      new      none (MISS)
Path disabled or ID of ``PATHS`` or more  none        0      none     none (ERROR)
========================================= =========== ====== ======== ===================

An insert writes ``{valid 1, pinned 0, path epoch, signature, member 0}``
into the lowest-numbered free way. A set-full miss also raises a set-overflow
event. A close gives the same member, pinned flag and source as a lookup
without the new flag, ignores the new flag, and on a hit clears the whole
32-bit way (status CLOSED). A close that misses changes nothing (CLOSE_MISS).

At most one way of a set can match a flow, because a flow is only inserted
after a miss. Two flows of one set with equal signatures are the same flow
to the block.

Entry and table formats
-----------------------

======== =========== ================================================
Bits     Field       Meaning
======== =========== ================================================
[31]     valid
[30]     pinned      The entry holds its own member
[29]     epoch       Path epoch at insert
[28:13]  signature   CRC bits [31:16]
[12:1]   member      Valid only when pinned, else zero
[0]      \-          Zero
======== =========== ================================================

Way ``w`` of a set occupies bits ``[32w+31:32w]`` of the 256-bit row. A
member-table word holds four buckets, bucket lane ``l`` in bits
``[16l+11:16l]`` with bits ``[16l+15:16l+12]`` zero. The word for bucket ``b``
is row ``b[10:3]`` of macro ``b[0]`` and its lane is ``b[2:1]``.

Configuration packets
---------------------

Configuration packets travel in the lookup's slot through the whole
pipeline, so they take effect exactly in request order with respect to
lookups and each other. The command is in ``key[95:92]``.

==== ============== ================================== =========================================
Cmd  Name           Fields in ``key``                  Answer
==== ============== ================================== =========================================
0    DESC_WRITE     [91] enable, [90:80] base,         DONE, or ERROR for a path ID of ``PATHS``
                    [79:76] size, [75] sel, [74] epoch or more, a size over 11, or a migrating path
1    DESC_READ      none                               DONE with the descriptor, or ERROR for a
                                                       path ID of ``PATHS`` or more
2    MEMBER_WRITE   [91] table, [90:80] bucket,        DONE, or BUSY (see below)
                    [47:0] four members
3    MEMBER_READ    [91] table, [90:80] bucket         DONE with two members
4    MIGRATE        none                               DONE, BUSY or ERROR (see below)
5    ENTRY_READ     [90:80] bucket, [79:77] way        DONE with the 32-bit entry
6    STATUS_READ    [91:88] register                   DONE with the register, or ERROR for an
                                                       unknown register
7-15 \-                                                ERROR
==== ============== ================================== =========================================

The path ID is taken from the packet header. Fields not listed are ignored.
A DONE answer carries the data given below and zero otherwise. BUSY and
ERROR answers carry zero data and change nothing. Every configuration
answer has source 0 and pinned 0.

DESC_WRITE sets enable, base, size, sel and epoch of the path and leaves
``migrating`` as it is (zero, since a migrating path answers ERROR).
DESC_READ returns ``{13'b0, enable, base[10:0], size[3:0], sel, epoch,
migrating}``.

MEMBER_WRITE writes one member-table word: table ``key[91]``, macro
``bucket[0]``, row ``bucket[10:3]``. ``bucket[2:1]`` is ignored and lane
``l`` takes ``key[12l+11:12l]``. MEMBER_READ returns half a word,
``{4'b0, lane 2h+1, 4'b0, lane 2h}`` with ``h = bucket[2]``.

MIGRATE of path p answers ERROR when p is disabled or of ``PATHS`` or more,
and BUSY while any path migrates, while a walk-complete event waits to
enter the event FIFO, or while one is in the FIFO. ERROR takes precedence,
so a MIGRATE of a disabled path, or of an ID of ``PATHS`` or more, answers
ERROR also while a walk runs or its event waits. Otherwise it flips p's
``sel`` and ``epoch`` and sets ``migrating``, all at the hash stage, so the
next packet already sees the new descriptor and a second MIGRATE answers
BUSY.

MEMBER_WRITE answers BUSY when a path p migrates, the table is p's old
table (``!p.sel`` after the flip), and any of the word's four buckets lies
in p's range. All other member writes are taken. The control plane writes
the new mapping into the path's old table while the path is stable and then
sends MIGRATE.

ENTRY_READ returns way ``key[79:77]`` of set ``key[90:80]`` as a lookup
would see it, including every earlier change.

Status registers
~~~~~~~~~~~~~~~~

Read by STATUS_READ. The value is taken when the packet passes the hash
stage.

==== ================ ========================================================
Reg  Name             Contents
==== ================ ========================================================
0    STATE            [31] walk active, [30] walk-complete event waiting,
                      [29:23] walking path, [22:20] events in the FIFO,
                      [12] walk stalled (release 1.2),
                      [11:0] buckets stamped so far in the current walk
1    OVERFLOW_DROPS   [15:0] set-overflow events dropped for a full FIFO,
                      saturating at 65,535
2    BUBBLES          [15:0] cycles in which the address stage held the
                      front end while a request waited at the hash stage,
                      saturating at 65,535
==== ================ ========================================================

STATE[31] is set from the accepted MIGRATE until the walk ends, and [30]
from the walk's end until its WALK_DONE enters the event FIFO. Outside a
walk, [29:23] and [11:0] keep the last walk's path and count. The next
accepted MIGRATE sets the path and clears the count at the hash stage, so
every STATUS_READ sent after it reads a count of 0 until the walk's first
advance. After reset all of STATE is zero.

Events
------

An event is taken in a cycle where ``evt_valid`` and ``evt_ready`` are both
high. ``evt_data`` is stable while ``evt_valid`` waits for ``evt_ready``.

========= ============= ======================================
Type      Name          Payload ``evt_data[11:0]``
========= ============= ======================================
1         WALK_DONE     ``{5'b0, path[6:0]}``
2         SET_OVERFLOW  ``{1'b0, set[10:0]}``
3         WALK_STALLED  ``{5'b0, path[6:0]}`` (release 1.2)
========= ============= ======================================

``evt_data[15:12]`` holds the type. The event FIFO holds four events in
order of their cause. A set-overflow event that finds the FIFO full is
dropped and counted in OVERFLOW_DROPS, unless the head is taken in the same
cycle, in which case it enters the place that the pop frees. A walk-complete
event waits for space and is never lost, and no migration is accepted
while it waits.
WALK_STALLED events follow the same rules as walk-complete events, and are
described under "Walk stall" below.

Migration
---------

After an accepted MIGRATE of path p, flows that were open keep their member.
Lookups that find an unpinned entry of the other epoch answer with old[b]
and source "old table". A cursor walks p's range and stamps every valid,
unpinned entry whose epoch differs from p's: the entry becomes pinned with
member old[b]. A lookup that meets a stamped entry answers with the same
member and source "entry". Which of the two a given lookup sees during the
walk is free; the member is the same either way.

When every bucket of p is stamped, ``migrating`` clears. The WALK_DONE event
of p then follows the result of every request that read ``migrating`` as
1, and every BUSY answer given because the walk was active: a MEMBER_WRITE
into p's old table within p's range, and a MIGRATE that passed the hash
stage while STATE[31] was set. So no result with source "old table" for p
arrives after p's WALK_DONE event, and every such result for a lookup
issued after the event has been taken is an error. A MIGRATE refused only
because the WALK_DONE waits can be answered after the event.

Overlapping ranges are excluded from this promise. An entry that a path
overlapping p's range inserts with p's old epoch after the cursor has
passed its set is never stamped, and a later lookup of it through p
answers from the old table after the event.

With random flow keys at one lookup a cycle, a walk of a path that owns all
2,048 buckets completes within 8,000 cycles of the MIGRATE answer, for any
share of inserts and hitting closes among the requests up to all of them.
Lookups keep the full rate during a walk.

Walk stall
~~~~~~~~~~

Added in release 1.2. The cursor never delays a lookup, so traffic that
reads one bank, or one member-table macro, in every cycle with changing
rows can keep the cursor from moving (for example lookups whose buckets are
all even). The
block then reports the stall, and the control plane can throttle the hot
flows upstream.

- The walk advances in a cycle in which a bucket of the walk is issued by
  the cursor or stamped by a lookup. STATE[11:0] then rises by one or two
  one cycle later, and at no other time, apart from its clearing at an
  accepted MIGRATE.
- The walk is stalled in the 4,096th consecutive cycle with the walk active
  (STATE[31]) and no advance. The count restarts at zero with every
  advance and with every accepted MIGRATE.
- In that cycle (cycle s) one WALK_STALLED event of the walking path is
  raised, and STATE[12] is set at the end of it. The event enters the event
  FIFO in the first cycle after s that has space for it and is on
  ``evt_valid`` the cycle after that. A STATUS_READ that passes the hash
  stage in cycle s reads STATE[12] as 0, and one in a later cycle as 1.
- A walk raises at most one WALK_STALLED. A walk that advances and then
  stalls again raises none, and STATE[12] stays set.
- STATE[12] is cleared only by the next accepted MIGRATE and by reset,
  never by progress. A request that reads no table (STATUS_READ,
  DESC_READ, an ERROR answer) leaves its bank and member-table macro to the
  cursor, which may then move a stalled walk by a few buckets. So does a
  lookup or close sent in the cycle after a lookup or close of the same
  bucket, with no held cycle between them, since it reads neither its bank
  nor the member tables. Hot traffic to one bank at random rows repeats
  buckets now and then, and the cursor moves in those cycles. Progress
  during a stall is read from STATE[11:0].
- A WALK_STALLED event waits for space and is never lost. The same walk's
  WALK_DONE enters the FIFO after it, and waits for it when the walk ends
  while the WALK_STALLED still waits. MIGRATE answers BUSY throughout, since
  the walk is active or its WALK_DONE waits.
- Like WALK_DONE, a WALK_STALLED that enters the FIFO in the same cycle as a
  set-overflow event goes first, and the set overflow is dropped when that
  fills the FIFO. A WALK_STALLED takes a FIFO entry like any other event,
  so with ``evt_ready`` low a set-overflow event can be dropped where
  release 1.1 would have queued it. Where no walk has stalled, every
  result, event and answer, and its timing, is exactly as in release 1.1.
- A walk stall cannot fall in the cycle in which a walk ends. A walk ends
  once the row of its last issued or stamped bucket has left the cursor's
  four pipeline stages, a few cycles after that advance, so the count is
  then far below 4,096. No rule orders the two.
- With random flow keys at one lookup a cycle, the longest run without an
  advance is far below 4,096 cycles (the figure is measured in the
  specification's verification section).

Credits and throughput
----------------------

The receiver holds eight requests. The sender holds a credit count that
starts at zero at reset and sends a request only while the count is above
zero, one request a cycle at most. Each cycle with ``req_credit`` high adds
one credit. After reset and table clearing the block returns eight credits
in eight consecutive cycles, and afterwards one credit for each request that
leaves the receiver. A request sent without a credit is lost and breaks the
result order.

With no held cycles, the result of a request sent in cycle n is on
``rsp_*`` in cycle n+9, for every bank. The address stage holds the front
end for a cycle only when the write-back queue could overflow. A held cycle
delays the operation at the address stage and every request already behind
it by one cycle, and withholds their credits, but never reorders or drops
them. BUBBLES counts a held cycle only when a request waits at the hash
stage. At the end of a stream of one-bank writes the address stage can hold
with the hash stage and the receiver empty, which delays the operation at
the address stage but is not counted. With random keys at full rate no
cycle is held.

Requests on one flow, set, bank or table word
---------------------------------------------

The block behaves as if it carried out requests one at a time in request
order, with the cursor's stamps placed anywhere between them. In
particular:

- A lookup sees every insert and close of earlier requests, including the
  request just before it. An inserted flow is found by a lookup sent in the
  next cycle.
- Back-to-back new-flow lookups of one unknown flow: the first inserts, the
  second hits (pinned 1, source new). Each new-flow lookup of a distinct
  flow in a full set raises its own SET_FULL result and overflow event.
- Insert, close and stamp on one set: the row ends as the sequential order
  gives. A stamp never undoes an insert or close, and an insert never
  undoes a stamp.
- Requests to one bank in consecutive cycles are served at full rate;
  the block has no bank conflicts visible at the ports.
- A MEMBER_WRITE is seen by every lookup sent after it and by no lookup sent
  before it.
- A DESC_WRITE or MIGRATE is seen by every packet sent after it.
- A close of an absent flow answers CLOSE_MISS and changes nothing.
- Overlapping bucket ranges of enabled paths are not checked by the block.
  Their flows share sets, and the result is as the sequential rule gives.

Reset
-----

``rst_n`` is synchronous and active low, and must stay low for at least 4
cycles. The block samples it through two registers. While the internal reset
is asserted every state register clears: all paths become disabled, the
event FIFO, the write-back queue, the receiver and the cursor empty, and the
counters clear. The stall count, STATE[12] and a waiting WALK_STALLED event
clear too. When reset ends the block writes zero into every row of all
20 macros, which takes 256 cycles.

Because ``rst_n`` passes two registers before the internal reset acts, the
block works on in the first two cycles with ``rst_n`` low. Requests in
flight may still be answered then, with correct results, and credits and
events may still leave, with ``evt_ready`` taken as usual. From the third
cycle with ``rst_n`` low until the first credit, ``req_credit``,
``rsp_valid`` and ``evt_valid`` are low and ``evt_ready`` is ignored, and
the requests still in flight are dropped without a result. While ``rst_n``
is low the sender holds its credit count at zero, and the result and event
consumers ignore the ports. The first credit appears 259 cycles after the
first cycle with ``rst_n`` high, and a request may be sent in the cycle
after it.
