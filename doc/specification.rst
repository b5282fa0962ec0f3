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
not yet been read back by this operation, else from the SRAM read. An operation merges only its own
slot into the newest row, so two updates of one row in consecutive cycles both stand.

A changed row is written in the cycle after its modify stage, and the write takes the SRAM port
ahead of any read, so a bank has no write queue and a write is never delayed. The window is
therefore two rows deep, the write stage and the stage after it. An operation that read the SRAM in
one of the two cycles before the write meets the row there at its modify stage, and one that reads
later finds the write in the SRAM. A row leaves the window only after it has been written and every
operation that read the old row has passed its modify stage.

Expiries go ahead of new updates at the tile's input. An expiry carries only the 2-bit generation of
its slot, so it must reach its bank queue before that slot has been written three more times. Once
there, every later operation on its bucket is ordered after it. The tile holds ``update_ready`` low
while an expiry is refused at its port (the bank's expiry queue is full, which happens when
completions back up) and while the port has carried an expiry in four cycles in a row (a backlog in
the timer). Each write of one slot takes a ``find`` and a ``put`` under the bucket lock, two trips
through the tile, so the few cycles of updates that can pass an expiry write its slot at most twice.
A long run of expiries, such as many entries timing out in one sweep, holds back the tile's updates
until it has drained.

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

After reset the timer writes every wheel row before ``init_done`` rises. The entry of slot ``n``
starts with generation 0 and deadline ``2n``, so the entries of slots that have never been written
come due one or two at a time across the whole tick range, and the tiles drop their expiries because
the slots are empty. With one common deadline all 8,192 would come due in one sweep, a backlog that
would hold back the updates of every tile for about 2,000 cycles.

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

* the in-flight list of 16 accepted inserts that have not yet sent their ``put``;
* the stash of 12 entries for entries displaced from a table, with key, context, deadline and state;
* the bucket locks: a bucket is locked from a ``find`` that is sent to it until the ``put`` that
  follows is sent (or the find's requester gives the bucket up);
* the join table of 32 lookups sent to the tiles, indexed by lookup ID (0 to 31, so the top bit of
  ``probe_id`` is always 0). A lookup waits while the next ID is still in use.

An insert is compared with the in-flight list as it enters it. Only inserts accepted before it are
in the list then, so when the engine repeats a key, the repeat is refused and the earlier copy never
is. A new insert sends ``find`` to both of its buckets in the same cycle, and only when both are
unlocked. In that cycle its key is compared with the stash entries that hold their context. It sends
no ``find`` while a pending stash entry carries its key, because until the swap's reply it is not
known whether that key is still live. When both replies are back:

* a duplicate in the stash or in either bucket refuses the insert with an unmatched completion;
* otherwise the ``put`` goes to table A if its find reported a free slot, else to table B if that
  find did (a find reports whether a slot is free, not how many);
* otherwise the ``put`` goes with the hint of that table's victim, to table A and B in turn (a
  toggle that advances with every insert find), and a free stash entry is named for the victim. An
  insert waits for a free stash entry here.

A ``put`` frees the in-flight entry when it is sent, because every later operation on that bucket is
ordered after it in the tile. A ``put`` into a bucket locked since its find can only be ``swapped``
or ``placed``, because slots only become free while the bucket is locked: a hinted victim can only
have been removed, and the free slot that an unhinted ``put`` was sent for is still there. The tile
still defines ``full`` for a put that finds neither, and the stash would take it like ``placed``, but
the dispatcher never causes it. A ``put`` without a hint carries requester tag 31, and the
dispatcher drops its reply.

An insert that a lookup matches in the in-flight list after its finds went out keeps its list entry
until both find replies are back, and then gives up both buckets. One that waits to send its
``put`` (for a port or a stash entry) gives them up at once. Where two list entries share a key (the
later one refused), a lookup takes the one with the lowest list index, so it may match the repeat,
which then gives no refusal.

A stash entry is allocated when a ``put`` that may displace a victim is sent, with the victim's key
from the hint and state pending. The ``swapped`` reply fills in the context and the old-deadline
message the deadline; a ``placed`` reply frees the entry. Once an entry has its key, the mover sends
``find`` to the victim's bucket in the other table, and once context, deadline and find reply are
all there it sends the ``put`` (with the find's hint if the bucket was full) and frees the entry in
that cycle. The victim of that ``put`` takes over the same stash entry, so a move never needs a
second entry. After 32 moves in one chain the entry stays in the stash (parked) until a lookup finds
it or it times out. The mover times out every entry that holds its context and whose deadline is due
(``(tick_count - d) mod 2^14 < 8192``) with a timed-out completion on the top's stream. A pending
entry waits for its reply.

An entry whose victim has left (matched, timed out, or gone before the swap) stays allocated until
its old deadline and any mover find reply still on the way have arrived. Lookups, the duplicate
compare and the mover do not see it in that time. A late message therefore never reaches the next
victim in that place, and the bucket lock of an outstanding mover find is always released.

A lookup is compared with the in-flight list and the stash in the cycle it is dispatched:

* it matches an in-flight insert: the lookup completes as matched from the top with the insert's
  context, and the insert is cancelled (it sends no ``put``);
* it matches a stash entry with its context: matched from the top, and the entry is freed;
* it matches a pending stash entry: the entry is marked, and the lookup completes when the context
  arrives, after which the entry is freed instead of placed. If the ``put`` was ``placed`` (the
  victim had already gone), the marked lookup completes as unmatched. A later lookup of the same key
  does not see a marked entry and goes to the tables;
* otherwise it is sent to both tables and enters the join table. If a tile reports a hit, the tile
  sends the completion. If both miss, the top sends an unmatched completion.

An entry or insert whose ``put`` is sent in the same cycle counts as already in the table for a
lookup dispatched in that cycle.

A probe never overtakes a ``put`` of its bucket on the way to a tile. A lookup is held while a
``put`` to one of its buckets waits in the update channel to that bucket's tile, and a ``put`` is
held while a probe of its bucket waits in the probe channel or is dispatched in the same cycle. The
tile takes them in that order, an update before a probe that arrives in the same cycle.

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

1. The dispatcher is the only ordering point for probes and updates, and sends neither a probe
   past a waiting ``put`` of its bucket nor a ``put`` past a waiting probe. A tile performs a
   bucket's operations in arrival order, update before expiry before probe within one cycle.
2. A bucket has at most one find-to-put sequence outstanding, so two requesters never choose the
   same victim.
3. A ``put`` replaces a hinted victim only if the slot still holds that key and generation.
4. A displaced entry is in the stash from the cycle its ``put`` is sent until the cycle its own
   ``put`` is sent, so a lookup always finds it in exactly one place. A stash entry whose victim has
   left stays allocated until every message addressed to it has arrived.
5. A lookup that meets an in-flight insert or a stash entry never goes to the tiles.
6. The modify stage merges only its own slot into the newest row, and a row stays in the window
   until it has been written.
7. A seed write is taken only while no entry is live.
8. A repeated live key is refused, by the in-flight list as the repeat enters it, or at its find by
   the stash entries that hold their context and by both buckets. A pending stash entry of the key
   holds the repeat's find back.
9. An expiry reaches its bank queue before its slot can be written three more times, because
   expiries go ahead of new updates at the tile's input.

Reset
-----

``rst_n`` is registered at each level's boundary and spread through a pipelined tree of at most
three stages at the top and three in each partition, so every register sees reset within six cycles.
The minimum reset length of 16 cycles covers that tree with margin. After reset the tiles clear
their SRAMs (256 rows, all SRAMs of a tile in parallel, at either size) and the timer writes its
wheel (256 rows), then the top raises ``ins_ready`` and ``lkp_ready``. Both rise 265 cycles after
``rst_n`` rises, at either size, against the interface's limit of 600.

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
matching, 90% load) with ``m`` moves an insert, each table sees in a cycle 1.0 probe read, 0.25
delete, 0.5 find, 0.25 insert ``put`` and 0.25 ``m`` mover finds and puts. A ``put`` and a delete
each cost a read and a write of the row, because the SRAM has no write mask. At ``m`` = 1.4 a table
needs 1.0 + 0.25 + 0.5 + 0.5 + 1.05 = 3.3 accesses a cycle, 82% of its four banks. The update ports
carry 3 + 2 ``m`` transfers an insert (two finds and a put, and a find and a put for every move),
2.9 a cycle or 72% of the four ports, and an insert's two finds need a port in each table in the
same cycle. The wheel sees 0.5 arms from new entries and 0.5 ``m`` from moves, a read and a write
each, 2.4 accesses a cycle against the three that the scan leaves.

At these loads every trip through a tile waits in queues, and two capacities bound how long the
trips may take. The in-flight list holds 16 inserts, as many as the 5-bit requester tag can name
beside the stash, so at 0.5 inserts a cycle an insert must leave it within 32 cycles on average. The
stash holds 12 entries, so at 0.7 moves a cycle a move must hand its entry on within 17 cycles, and
a move waits for the swap's reply, for the old deadline from the timer (about six cycles after the
reply) and for its own find. The sustained workload run measures about 35 cycles in the list and 20
cycles a move at 0.4 inserts a cycle, so the design sustains about 0.4 inserts a cycle at 90% load,
short of the requirement. An entry parked after 32 moves keeps its stash entry until a lookup
finds it or it times out, so a few long chains lower the rate further. Moving the grant priorities,
deeper tile update queues and three more stash entries each changed that rate by less than the
spread between seeds.

Lookups use the completion port fully, one completion each, so the merge and the output stage must
take one in every cycle. A cycle in which the merge has nothing to take cannot be made up, and the
backlog it leaves stops a lookup when the top's completion queue is full. A lookup also waits while
a ``put`` to one of its buckets waits in the channel to that tile (see Top level). The workload run
prints moves per insert and bank occupancy to check these figures.
