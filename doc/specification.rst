fieldwren-rct design specification
==================================

fieldwren-rct is the request-response correlation table of the RPC-offload NIC. It is a two-way
cuckoo hash table of 8,192 slots spread over four bank tiles, with a timeout wheel that holds one
deadline for every slot and a completion merge that returns every result on one port. What the
engine sees is given in the interface specification (``doc/interface.rst``). This page describes how
the block is built: partitions, memories, the operations between them, the ordering rules that keep
every entry findable, and the budgets that the floorplan and the constraints are derived from.

The block is built in ASAP7 for one 1.05 GHz clock (952 ps). It has two hardened partitions, the bank
tile ``rct_tile`` (placed four times) and the timer and completion partition ``rct_timer``, and the
top level ``rct_top``.

Sizes
-----

=========================== =================== =================== ======================================
item                        SLOTS_PER_BUCKET 4  SLOTS_PER_BUCKET 2  note
=========================== =================== =================== ======================================
slots                       8,192               8,192               two tables of 4,096
buckets per bank            256                 512                 two banks a tile, two tiles a table
bucket address              10 bits             11 bits             ``{tile, bank, bucket}``
local bucket (in a tile)    9 bits              10 bits             ``{bank, bucket}``
local slot (in a tile)      11 bits             11 bits             ``{bank, bucket, slot}``
slot ID                     13 bits             13 bits             ``{tile index, local slot}``
=========================== =================== =================== ======================================

The tile index is 0 for ``u_tile_a0``, 1 for ``u_tile_a1``, 2 for ``u_tile_b0`` and 3 for
``u_tile_b1``, so its high bit is the table. Every module takes the parameter ``SLOTS_PER_BUCKET``
(4 or 2) and derives the rest.

Hashing
-------

The key is ``{call_id, conn_id}`` (52 bits, ``key[19:0]`` is the connection ID). Each table has a
64-bit seed. Bit ``i`` of the bucket address of table T is the Toeplitz hash

    ``h[i] = XOR over j = 0..51 of (key[j] AND seed_T[i + j])``

for ``i`` from 0 to 9 (10 at two slots a bucket). The top bit of ``h`` selects the tile of the
table, the next bit the bank, and the rest the bucket within the bank. The top level hashes every
lookup and insert with both seeds, and every entry that the displacement mover places.

Slot format and SEC-DED
-----------------------

=========== ========= ===========================================================
field       bits      meaning
=========== ========= ===========================================================
valid       [0]       slot holds an entry
generation  [2:1]     advances by one every time an entry is written into the slot
key         [54:3]    ``{call_id, conn_id}``
reserved    [56:55]   written 0
check       [63:57]   SEC-DED code over bits [56:0]
=========== ========= ===========================================================

The code is an extended Hamming code: check bits [62:57] are the Hamming parity bits of a (63,57)
code, and bit 63 is the parity of all other 63 bits. A read corrects one bit in error and detects
two. A slot in which an uncorrectable error is found is treated as empty by every operation, and the
operation that finds it writes it back empty if it writes that row anyway. An expiry for such a slot
writes it empty and gives no completion.

Memories
--------

========================== ===== ======================== ==================================================
macro                      count where                    use
========================== ===== ======================== ==================================================
``fakeram_256x128``        32    8 in each tile           per bank: slot SRAMs S0, S1 and context SRAMs C0, C1
``fakeram_256x128``        4     timer                    timeout wheel W0 to W3
``fakeregfile_64x64``      2     timer                    completion queue, bits [63:0] and [127:64]
========================== ===== ======================== ==================================================

Every macro sits behind a wrapper (``rct_sram_256x128``, ``rct_regfile_64x64``). The SRAM has one
port and no write mask, so every slot or context update is a read-modify-write of a 128-bit row, and
its read data is valid only in the cycle after a read. The register file has one write and one read
port; a read of the row written in the same cycle returns the old data. Both views are typical only,
so timing derates them by 10%. SRAM contents are not reset.

At four slots a bucket, bucket ``b`` of a bank is row ``b`` of S0 (slots 0 and 1), S1 (slots 2 and 3),
C0 (contexts 0 and 1) and C1 (contexts 2 and 3). At two slots a bucket, bucket ``b`` is row ``b[8:1]``
of S``b[0]`` (slots 0 and 1) and of C``b[0]``. Slot ``s`` of a row occupies bits ``[64s+63:64s]``.

The wheel row of slot ID ``n`` is ``n[12:3]``, and the entry within the row is ``n[2:0]``. Row ``r``
lives in SRAM ``W(r mod 4)`` at address ``r[9:2]``. Entry ``e`` occupies bits ``[16e+15:16e]`` of the
row: the deadline in ``[13:0]`` and the generation in ``[15:14]``. The wheel has no valid bit: every
entry holds the deadline of the last entry armed in its slot, and an expiry for a slot that is empty
or holds a newer generation is dropped by the tile.

Operations and messages
-----------------------

Every message between partitions travels on a point-to-point channel that is driven from a register
on one side and captured in a register on the other, with at most a few gates of logic in front of
the capturing register. A channel with a ready signal transfers on a cycle where valid and ready are
high; ready comes from a register. Channels without ready must always be accepted.

Lookup probe, top to tile (``probe_*``, with ready). Carries the local bucket, the key, the receive
tag and a 6-bit lookup ID. The tile reads the bucket, corrects it, and compares the key with every
valid slot. On a match the tile deletes the slot (writes it back with ``valid`` 0), sends a matched
completion to the timer partition, and counts the removal. Either way it returns a lookup result.

Lookup result, tile to top (``result_*``, no ready): lookup ID and hit.

Update, top to tile (``update_*``, with ready). Two operations:

* ``find`` (op 0): read the bucket and reply with ``duplicate`` (the key is in a valid slot), ``free``
  (at least one slot is empty) and, when no slot is free, a victim candidate (slot, key, generation)
  chosen by the tile from a free-running pseudo-random counter. Writes nothing.
* ``put`` (op 1): write an entry (key, context, deadline). If a hint is given (slot, key, generation)
  and that slot still holds exactly that entry, the tile replaces it and returns the victim (key,
  generation, context): reply ``swapped``. Otherwise, if a slot is free, the tile writes the first
  free slot: reply ``placed``. Otherwise it writes nothing and replies ``full`` with a new victim
  candidate. The written slot's generation is the old one plus one. The tile then sends an arm to the
  timer partition with the slot, the new generation and the deadline; a ``swapped`` arm also asks the
  timer to return the slot's previous deadline to the stash entry named in ``update_stash``. The
  ``inject`` bit XORs the top's ``ecc_flip_mask`` into the slot word as written.

Update reply, tile to top (``reply_*``, no ready): the requester tag of the update, the kind (find,
placed, swapped, full), ``duplicate``, ``free``, slot, key, generation and context.

Expiry, timer to tile (``expire_*``, with ready): slot and generation. If the slot is valid and holds
that generation, the tile deletes it and sends a timed-out completion with the entry's context and
call ID. Otherwise it drops the expiry.

Arm, tile to timer (``arm_*``, with ready): local slot, generation, deadline, ``swap`` and stash
entry.

Previous deadline, timer to top (``old_deadline_*``, no ready): stash entry and deadline.

Completions, tile to timer and top to timer (``*completion_*``, with ready): 128 bits in the port
format.

Events, tile to top (one bit a bank, no ready): entry removed, single-bit error corrected,
uncorrectable error found.

Static values from the top: ``ecc_flip_mask`` to the tiles, ``tick_count`` to the timer partition.

Partition ports
---------------

``rct_tile`` (``LB`` is the local bucket width, 9 or 10):

======================= ===== ===== ==========================================================
port                    dir   width meaning
======================= ===== ===== ==========================================================
clk, rst_n              in    1     clock, synchronous reset registered at the boundary
scan_en                 in    1     scan shift enable
scan_in, scan_out       in/out 4    scan chains
init_done               out   1     memory initialization after reset has finished
probe_valid/ready       in/out 1    lookup probe
probe_bucket            in    LB    ``{bank, bucket}``
probe_key               in    52
probe_tag               in    30    receive tag
probe_id                in    6     lookup ID, returned in the result
result_valid, _hit      out   1
result_id               out   6
update_valid/ready      in/out 1
update_op               in    1     0 find, 1 put
update_bucket           in    LB
update_key              in    52
update_context          in    64
update_deadline         in    14
update_hint_valid       in    1
update_hint_slot        in    2
update_hint_key         in    52
update_hint_generation  in    2
update_inject           in    1
update_tag              in    5     requester, returned in the reply
update_stash            in    4     stash entry that receives a displaced victim's deadline
reply_valid             out   1
reply_tag               out   5
reply_kind              out   2     0 find, 1 placed, 2 swapped, 3 full
reply_duplicate         out   1
reply_free              out   1
reply_slot              out   2
reply_key               out   52
reply_generation        out   2
reply_context           out   64
arm_valid/ready         out/in 1
arm_slot                out   11    local slot
arm_generation          out   2
arm_deadline            out   14
arm_swap                out   1
arm_stash               out   4
expire_valid/ready      in/out 1
expire_slot             in    11
expire_generation       in    2
completion_valid/ready  out/in 1
completion_data         out   128
event_removed           out   2     one bit a bank
event_corrected         out   2
event_uncorrectable     out   2
ecc_flip_mask           in    64
======================= ===== ===== ==========================================================

``rct_timer`` (per-tile buses are packed, tile ``i`` in slice ``i``):

======================== ===== ======= ========================================================
port                     dir   width   meaning
======================== ===== ======= ========================================================
clk, rst_n, scan_en      in    1
scan_in, scan_out        in/out 4
init_done                out   1       wheel cleared
tick_count               in    14      current tick count from the top
tile_completion_valid    in    4
tile_completion_ready    out   4
tile_completion_data     in    512
arm_valid                in    4
arm_ready                out   4
arm_slot                 in    44
arm_generation           in    8
arm_deadline             in    56
arm_swap                 in    4
arm_stash                in    16
expire_valid             out   4
expire_ready             in    4
expire_slot              out   44
expire_generation        out   8
top_completion_valid     in    1
top_completion_ready     out   1
top_completion_data      in    128
old_deadline_valid       out   1
old_deadline_stash       out   4
old_deadline             out   14
completion_valid         out   1       merged stream, to the top's output stage
completion_ready         in    1
completion_data          out   128
======================== ===== ======= ========================================================

Bank tile
---------

Each bank has its own queues, scheduler and pipeline, and makes one SRAM access a cycle: a read of
the row in its four SRAMs, or a write of the SRAMs that change. Probes, updates and expiries that
arrive in one cycle are ordered update first, then expiry, then probe. Within a bank every operation
on one bucket is performed in that order, and the scheduler gives probes priority over other
operations only where no earlier operation on the same bucket is waiting.

An operation reads the row, corrects it, and reaches the modify stage, the one place where the row
is changed. The modify stage handles one operation a cycle in order. It takes the newest value of
the row: from the in-flight window if an earlier operation has modified that row and its write has
not yet been read back by this operation, else from the SRAM read. The window holds the newest
value of every row modified in the last few cycles (as many as the distance from the SRAM read to
the modify stage plus the write queue), and a write takes one SRAM access later. An operation merges
only its own slot into the newest row, so two updates of one row in consecutive cycles both stand.

After reset each tile writes every row of its SRAMs empty (valid 0, with correct check bits), then
raises ``init_done``. It accepts no probe, update or expiry before then.

Timer and completion partition
------------------------------

The wheel scan reads one row a cycle in order and wraps after row 1,023; reading row ``r`` uses SRAM
``W(r mod 4)``, and arms use the other three SRAMs in that cycle. At the start of every sweep (row 0)
the timer latches the tick count as ``sweep_tick``; the previous latch is ``last_sweep_tick``. A row
scanned in this sweep expires every entry whose deadline ``d`` lies in the window
``(last_sweep_tick, sweep_tick]``, compared modulo 2^14 as ``0 < (d - last_sweep_tick) <=
(sweep_tick - last_sweep_tick)``. Each expiry goes to its tile as an expiry message. The scan pauses
while expiries of a row wait for room in the expiry queues, so no due entry is skipped.

An arm is a read-modify-write of one wheel row and merges one 16-bit entry. A ``swap`` arm also
sends the entry's previous deadline to the top as an old-deadline message. An arm whose deadline is
already due expires at once: it is due when ``(ref - d) mod 2^14 < 7168``, where ``ref`` is
``sweep_tick`` if the row has already been scanned in this sweep and ``last_sweep_tick`` otherwise.
The bound is not half the range because ``ref`` trails the tick count by up to a window, so the
deadline of an entry of the longest class lies up to 8,191 ticks plus a window ahead of ``ref``; a
half-range test took such an entry for an overdue one and expired it at once.
The arm is still written.

The completion merge takes the four tile streams and the top's stream, round robin, one a cycle,
into a 64-entry queue held in the two register files. An empty queue is bypassed. The merged stream
goes to the top's output stage.

Timing guarantee. A tick is at least 16 cycles after the previous one, and a sweep without pauses
takes 1,024 cycles, so a window spans at most 64 ticks. A timeout class is at most 8,191 ticks, half
the deadline range, so a deadline is never mistaken for one in the window by wrapping. Pauses make
a window longer; a pause longer than 8,000 ticks (about 130,000 cycles of held completion
backpressure at the least tick spacing) can delay a timeout by one wrap of the tick count.

Top level
---------

Ingress registers sit beside the pins. Each lookup and insert is hashed with both seeds. The
configuration unit holds the seeds, the class table, the tick counter, the error injection mask and
the event counters, and answers configuration packets in stream order. An insert's deadline is taken
at ingress.

The dispatcher is the one ordering point. In a cycle it can send one lookup (to the probe port of
one tile of each table) and one update to the update port of each tile. It keeps:

* the in-flight list of accepted inserts that have not yet sent their ``put``;
* the stash of 12 entries for entries displaced from a table, with key, context, deadline and state;
* the bucket locks: a bucket is locked from a ``find`` that is sent to it until the ``put`` that
  follows is sent (or the find's requester gives the bucket up);
* the join table of lookups sent to the tiles, indexed by lookup ID.

A new insert sends ``find`` to both of its buckets in the same cycle, and only when both are
unlocked. At that cycle its key is also compared with the in-flight list and the stash. When both
replies are back:

* a duplicate anywhere refuses the insert with an unmatched completion;
* otherwise a bucket with a free slot takes a ``put`` (the emptier one; table A on a tie);
* otherwise the ``put`` goes, with the hint of that table's victim, to table A and B in turn, and a
  free stash entry is named for the victim. An insert waits for a free stash entry here.

A ``put`` frees the in-flight entry when it is sent, because every later operation on that bucket is
ordered after it in the tile. A ``put`` with a valid hint, into a bucket locked since its find, can
only be ``swapped`` or ``placed`` (a hinted victim can only have been removed, which leaves a free
slot); ``full`` is answered by a new ``find``.

A stash entry is allocated when a ``put`` that may displace a victim is sent, with the victim's key
from the hint and state pending. The ``swapped`` reply fills in the context and the old-deadline
message the deadline; a ``placed`` reply frees the entry. Once an entry has its key, the mover sends
``find`` to the victim's bucket in the other table, and once context, deadline and find reply are
all there it sends the ``put`` (with the find's hint if the bucket was full) and frees the entry in
that cycle. The victim of that ``put`` takes over the same stash entry, so a move never needs a
second entry. After 32 moves in one chain the entry stays in the stash (parked) until a lookup finds
it or it times out. The mover times out every entry whose deadline is due (``(tick_count - d) mod
2^14 < 8192``) with a timed-out completion on the top's stream.

A lookup is compared with the in-flight list and the stash in the cycle it is dispatched:

* it matches an in-flight insert: the lookup completes as matched from the top with the insert's
  context, and the insert is cancelled (it sends no ``put``);
* it matches a stash entry with its context: matched from the top, and the entry is freed;
* it matches a pending stash entry: the entry is marked, and the lookup completes when the context
  arrives, after which the entry is freed instead of placed. If the ``put`` was ``placed`` (the
  victim had already gone), the marked lookup completes as unmatched;
* otherwise it is sent to both tables and enters the join table. If a tile reports a hit, the tile
  sends the completion. If both miss, the top sends an unmatched completion.

An entry or insert whose ``put`` is sent in the same cycle counts as already in the table for a
lookup dispatched in that cycle.

The top's completions (unmatched, matched from the in-flight list or stash, stash timeouts, refused
duplicates and configuration replies) go through one small queue to the timer partition's fifth
merge input. The output stage registers ``cpl_valid`` and ``cpl_data`` at the pins and takes
``cpl_ready`` into a two-entry skid buffer.

The live-entry count rises when an insert is accepted and falls on a refused duplicate, a match or
timeout from the top, and on every ``event_removed`` of a tile. A seed write is taken only while it
is zero.

Top-level units
---------------

The top level is split into the shell (``rct_top`` with its ingress, hash, configuration and output
units) and the dispatcher ``rct_top_dispatch``, which holds the in-flight list, the stash and mover,
the bucket locks, the join table and the top's completion stream. ``H`` is the bucket address width
(10, or 11 at two slots a bucket). The hash is ``rct_top_hash`` (combinational: ``key``, ``seed``,
``bucket``), used by the shell for ingress and by the mover.

``rct_top_dispatch`` ports:

======================== ====== ======= ============================================================
port                     dir    width   meaning
======================== ====== ======= ============================================================
clk, reset               in     1       reset is the top's registered, active-high reset
lookup_valid/ready       in/out 1       hashed lookup from the shell's hash register
lookup_key               in     52
lookup_tag               in     30
lookup_bucket_a, _b      in     H
insert_valid/ready       in/out 1       hashed insert from the shell's hash register
insert_key               in     52
insert_context           in     64
insert_deadline          in     14
insert_inject            in     1       apply the error injection mask when this entry is written
insert_bucket_a, _b      in     H
seed_a, seed_b           in     64      for the mover's hashing
tick_count               in     14      for stash timeouts
probe_*, update_*        out    4x      one set a tile, packed, tile ``i`` in slice ``i``
probe_ready, update_ready in    4
result_*, reply_*        in     4x
old_deadline_*           in             from the timer partition
config_reply_valid/ready in/out 1       configuration read replies from the shell
config_reply_data        in     128
top_completion_valid     out    1       the top's completion stream, to the timer partition
top_completion_ready     in     1
top_completion_data      out    128
event_duplicate          out    1       an insert was refused as a duplicate
event_move               out    1       a ``swapped`` reply displaced an entry
retired                  out    2       entries that left the design in the dispatcher this cycle
                                        (refusal, match from list or stash, stash timeout)
======================== ====== ======= ============================================================

The shell accepts a lookup or insert at the pins into an ingress register, hashes it into the hash
register and offers it to the dispatcher, which decides in that cycle and registers the tile ports.
``ins_ready`` and ``lkp_ready`` come from registers (two-entry skid buffers at ingress). After a
configuration packet the insert stream waits until the write has taken effect, so a later insert is
hashed with the new seed and takes its deadline from the new class value. The ECC injection mask is
attached to the next insert accepted after it is written, and then clears.

Ordering rules
--------------

1. The dispatcher is the only ordering point for probes and updates. A tile performs a bucket's
   operations in arrival order, update before expiry before probe within one cycle.
2. A bucket has at most one find-to-put sequence outstanding, so two requesters never choose the
   same victim.
3. A ``put`` replaces a hinted victim only if the slot still holds that key and generation.
4. A displaced entry is in the stash from the cycle its ``put`` is sent until the cycle its own
   ``put`` is sent, so a lookup always finds it in exactly one place.
5. A lookup that meets an in-flight insert or a stash entry never goes to the tiles.
6. The modify stage merges only its own slot into the newest row.
7. A seed write is taken only while no entry is live.
8. A repeated live key is refused at its find.

Reset
-----

``rst_n`` is registered at each level's boundary and spread through a pipelined tree of at most
three stages at the top and three in each partition, so every register sees reset within six cycles.
The minimum reset length of 16 cycles covers that tree with margin. After reset the tiles clear
their SRAMs (256 rows, all SRAMs of a tile in parallel, at either size) and the
timer its wheel (256 rows), then the top raises ``ins_ready`` and ``lkp_ready``.

Latency budget
--------------

Counted in register stages from the lookup handshake to ``cpl_valid``, with no other traffic:

================================================= ========= ==========
stage                                             matched   unmatched
================================================= ========= ==========
top: ingress, hash, dispatch (stash and list)     3         3
tile: input, SRAM read, correction, compare, out  5         5
top: join and completion                          0         2
timer: input and merge (bypass)                   2         2
top: output register                              1         1
total                                             11        13
================================================= ========= ==========

The specification's limit is 14 cycles.

Bandwidth budget
----------------

At the sustained workload (one lookup a cycle, one insert every two cycles, half the lookups
matching, 90% load) each table's four banks see 1.0 probe read, 0.25 delete write, 0.5 find, and
about 0.5 to 0.75 put and move accesses a cycle, about 60% of their bandwidth. The wheel sees 0.5
arms from new entries and about 0.5 to 0.75 from moves, at two accesses each, against the three
SRAM accesses a cycle that the scan leaves. The completion port carries one completion a cycle, so
the merge and the output stage must take one in every cycle without a bubble. The sustained
workload run prints moves per insert and bank occupancy to check these figures.
