fieldwren-rct design specification
==================================

fieldwren-rct is the request-response correlation table of the RPC-offload NIC. It is a two-way
cuckoo hash table of 8,192 slots spread over four bank tiles, with a timeout wheel that holds one
deadline for every slot and a completion merge that returns every result on one port. What the
engine sees is given in the interface specification (Interface of rct_top). This page describes how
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

Events, tile to top (a 3-bit count a bank, no ready): entries removed, single-bit errors corrected
and uncorrectable errors found, each counted for one operation of the bank. One read can correct
or lose all four slots of a row, so the counts are sent whole rather than as one pulse a cycle,
which lost counts behind a burst of such reads.

Static values from the top: ``ecc_flip_mask`` to the tiles, ``tick_count`` to the timer partition.

Partition ports
---------------

``rct_tile`` (``LB`` is the local bucket width, 9 or 10):

====================== ====== ===== =======================================================
port                   dir    width meaning
====================== ====== ===== =======================================================
clk, rst_n             in     1     clock, synchronous reset registered at the boundary
scan_en                in     1     scan shift enable
scan_in, scan_out      in/out 4     scan chains
init_done              out    1     memory initialization after reset has finished
probe_valid/ready      in/out 1     lookup probe
probe_bucket           in     LB    ``{bank, bucket}``
probe_key              in     52
probe_tag              in     30    receive tag
probe_id               in     6     lookup ID, returned in the result
result_valid, _hit     out    1
result_id              out    6
update_valid/ready     in/out 1
update_op              in     1     0 find, 1 put
update_bucket          in     LB
update_key             in     52
update_context         in     64
update_deadline        in     14
update_hint_valid      in     1
update_hint_slot       in     2
update_hint_key        in     52
update_hint_generation in     2
update_inject          in     1
update_tag             in     5     requester, returned in the reply
update_stash           in     4     stash entry that receives a displaced victim's deadline
reply_valid            out    1
reply_tag              out    5
reply_kind             out    2     0 find, 1 placed, 2 swapped, 3 full
reply_duplicate        out    1
reply_free             out    1
reply_slot             out    2
reply_key              out    52
reply_generation       out    2
reply_context          out    64
arm_valid/ready        out/in 1
arm_slot               out    11    local slot
arm_generation         out    2
arm_deadline           out    14
arm_swap               out    1
arm_stash              out    4
expire_valid/ready     in/out 1
expire_slot            in     11
expire_generation      in     2
completion_valid/ready out/in 1
completion_data        out    128
event_removed          out    6     a 3-bit count a bank, bank 0 in [2:0]
event_corrected        out    6
event_uncorrectable    out    6
ecc_flip_mask          in     64
====================== ====== ===== =======================================================

The tile drives zero on the data of an output channel in every cycle in which its valid is low:
``result_hit`` and ``result_id``, ``completion_data``, and every ``reply_*`` and ``arm_*`` output
other than the valids. An idle channel thus does not toggle the top's wires.
This also holds through reset and initialization, with one exception. Counting the rising edge that
first samples ``rst_n`` low as the first, the valids fall at the third edge, and a channel can still
carry its last item's data until the fourth.

``rct_timer`` (per-tile buses are packed, tile ``i`` in slice ``i``):

===================== ====== ===== ========================================
port                  dir    width meaning
===================== ====== ===== ========================================
clk, rst_n, scan_en   in     1
scan_in, scan_out     in/out 4
init_done             out    1     wheel cleared
scan_behind           out    1     the scan trails the tick count by more than 4,096 ticks
tick_count            in     14    current tick count from the top
tile_completion_valid in     4
tile_completion_ready out    4
tile_completion_data  in     512
arm_valid             in     4
arm_ready             out    4
arm_slot              in     44
arm_generation        in     8
arm_deadline          in     56
arm_swap              in     4
arm_stash             in     16
expire_valid          out    4
expire_ready          in     4
expire_slot           out    44
expire_generation     out    8
top_completion_valid  in     1
top_completion_ready  out    1
top_completion_data   in     128
old_deadline_valid    out    1
old_deadline_stash    out    4
old_deadline          out    14
completion_valid      out    1     merged stream, to the top's output stage
completion_ready      in     1
completion_data       out    128
===================== ====== ===== ========================================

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
already due expires at once. Let ``ref`` be ``sweep_tick`` if the row has already been scanned in
this sweep and ``last_sweep_tick`` otherwise, ``lag = (tick_count - ref) mod 2^14`` and ``ahead =
(d - ref) mod 2^14``. The entry is left to the scan when ``0 < ahead <= lag + 8191``, and is due
otherwise. A new deadline lies at most 8,191 ticks past the tick count, so it is never due at its
arm while it lies within 2^14 ticks of ``ref``. The arm is still written.

A deadline has 14 bits, so it can only be placed against ``ref`` while it lies less than 2^14 ticks
ahead of it. Once the scan had fallen 8,193 ticks behind, a deadline of the longest class was equal
to ``ref`` modulo 2^14, and larger lags put new deadlines inside the next sweep's wide window, so
entries timed out early. The timer therefore counts the ticks since each of its two latches,
saturating so that the count does not wrap, and raises ``scan_behind`` while the older one trails
by more than 4,096 ticks. The top takes no new insert while it is high. An insert accepted before
that lies at most 4,096 + 64 + 8,191 ticks past either reference, well inside the range.

The first design compared ``(ref - d) mod 2^14`` with a fixed 7,168. After the scan had been held
for more than 1,025 ticks, an entry of the longest class armed in the next two sweeps counted as
overdue and timed out at once, 8,191 ticks early.

After reset the timer writes every wheel row before ``init_done`` rises. The entry of slot ``n``
starts with generation 0 and deadline ``2n``, so the entries of slots that have never been written
come due one or two at a time across the whole tick range, and the tiles drop their expiries because
the slots are empty. With one common deadline all 8,192 would come due in one sweep, a backlog that
would hold back the updates of every tile for about 2,000 cycles.

The completion merge takes one completion a cycle: the top's stream whenever it has one, else the
four tile streams round robin, into a 64-entry queue held in the two register files. An empty queue is bypassed. The merged stream
goes to the top's output stage.

Timing guarantee. A tick is at least 16 cycles after the previous one, and a sweep without pauses
takes 1,024 cycles, so a window spans at most 64 ticks. A timeout class is at most 8,191 ticks, half
the deadline range, so a deadline is never mistaken for one in the window by wrapping. No entry
times out before its deadline tick: the scan only expires deadlines up to ``sweep_tick``, which is
never ahead of the tick count, an arm is only due at once when its deadline lies at or behind
``ref``, and the in-flight list only times out an entry whose deadline tick has come. Pauses can
make a timeout late, by exactly one wrap of the tick count, in two ways:

* a sweep held for more than 16,319 ticks spans a window of 2^14 ticks or more, which the window
  compare reads modulo 2^14, so its due entries wait a wrap;
* an insert whose deadline passed while it waited in the shell (held by completion backpressure,
  whose deadline is taken at ingress) reads as ahead when it enters the in-flight list 8,193 ticks
  or more after its deadline tick, and again at its arm. The arm counts an entry as ahead when it
  lies ``8193 - lag`` ticks or more behind ``ref``, and since ``ref`` trails the tick count by
  ``lag``, that is an arm 8,193 ticks or more after the deadline tick, whatever the scan did
  meanwhile.

An entry that comes due in the in-flight list while its hinted ``put`` waits for a stash entry
times out there (see Top level) rather than at a late arm. Completion backpressure of fewer than
8,193 ticks (131,088 cycles at the least tick spacing) therefore never moves a timeout by a wrap,
and, with inserts held while ``scan_behind`` is high, no backpressure makes one early.

Top level
---------

Ingress registers sit beside the pins. Each lookup and insert is hashed with both seeds. The
configuration unit holds the seeds, the class table, the tick counter, the error injection mask and
the event counters, and answers configuration packets in stream order. An insert's deadline is taken
at ingress.

The dispatcher is the one ordering point of probes and updates. In a cycle it can send one lookup (to the probe port of
one tile of each table) and one update to the update port of each tile. It keeps:

* the in-flight list of 16 accepted inserts that have not yet sent their ``put``;
* the stash of 12 entries for entries displaced from a table, with key, context, deadline and state;
* the bucket locks: a bucket is locked from a ``find`` that is sent to it until the ``put`` that
  follows is sent (or the find's requester gives the bucket up);
* the join table of 32 lookups sent to the tiles, indexed by lookup ID (0 to 31, so the top bit of
  ``probe_id`` is always 0). IDs are given out in turn, and a lookup waits while the next ID is
  still in use. Unmatched completions that wait for the top's stream are sent oldest first.

Neither stream reaches the dispatcher ahead of an older request of the other with the same key,
except a lookup that has taken that insert. A lookup must find every insert accepted before it, and an older insert can still be
held in the shell (in the insert skid buffer or the hash register, for instance behind an older
lookup of its key) when the lookup reaches the hash register. The lookup then takes that insert in the
shell: it is offered to the dispatcher with the insert's wake context, and once dispatched it
completes as matched from the top, like a lookup that matches an in-flight insert. The taken insert
is dropped: it never reaches the dispatcher, sends no ``find`` or ``put``, gives no completion of
its own and is never counted as live. An ECC injection mask attached to it is dropped with it, as
for an insert that a lookup cancels in the in-flight list. Of several held inserts of the key that
are not younger than the lookup, the oldest is taken, and a dropped insert leaves the insert stages
in its turn without being offered. No other lookup takes it or waits for it.

An insert with a configuration packet behind it in the insert stages is taken like any other held
insert. That packet was accepted while the entry was live, so it is marked when the insert is taken, and a
marked seed write is refused (see the live-entry count below). A lookup never waits for an insert.

An insert waits in its hash register while an older lookup is still held in the lookup stages and
one held lookup has its key, because that lookup would otherwise match it, against the interface
rule that a lookup accepted before its key's insert is unmatched. Each insert carries the lookup
stream's count at its acceptance, and each held insert keeps a mark that is set while older lookups
are held and clears once the count of lookups that left has reached the insert's count. The mark
keeps the order exact however long the insert waits. A held insert is not younger than the lookup
in the hash register when its mark is clear. That includes an insert accepted in the lookup's own
cycle, whose order the interface leaves free. At most three requests of a stream are held, and a
request that leaves the hash register in a cycle is already in the list, the stash check or the
tiles for the other stream's request in the next cycle. An insert is also not offered while the
lookup in the hash register has its key, so it never enters the in-flight list in the cycle in
which that lookup takes it. Waits are rare, so inserts lose little.

An insert is compared with the in-flight list as it enters it. Only inserts accepted before it are
in the list then, so when the engine repeats a key, the repeat is refused and the earlier copy never
is. A new insert sends ``find`` to both of its buckets in the same cycle, and only when both are
unlocked. In that cycle its key is compared with the stash entries that hold their context. It sends
no ``find`` while a pending stash entry carries its key, because until the swap's reply it is not
known whether that key is still live.

When both replies are back:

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

A hinted ``put`` that waits for a stash entry gives its bucket up when a mover find needs it, so
the stash and the list never wait on each other. The entry then sends its finds again.

Each in-flight entry keeps a due flag. It is set as the insert enters if the tick count has reached
its deadline or passed it by up to 8,192 ticks, and in the cycle in which the tick count reaches the
deadline, and it then stays set. A due entry whose hinted ``put`` waits for a stash entry gives its
bucket up and leaves the list with a timed-out completion on the top's stream. A lookup dispatched
in the cycle in which that completion is taken does not see the entry. An entry must learn from its
finds that it is no repeat before it can time out. So while a due entry waits to send its finds,
only due entries send finds, and a hinted ``put`` that waits for the stash also gives its bucket up
to a due find candidate that the bucket holds back.

An insert is judged due only in the list, so it must never wait in the shell for a full list, whose
entries can all wait for the stash until their own deadlines. The insert port therefore takes a
packet only while the list has a free entry for every insert held in the shell and one more for that
packet. ``ins_ready`` is registered, so an insert taken in the current cycle is counted as well. A
full list holds the insert stream, configuration packets included, at the port, and the next insert
is accepted and takes its deadline only once an entry leaves. For example, with 16 entries of a
1,500-tick class waiting for a parked stash, an insert of class value 2 is accepted only when the
first of them times out, about 24,000 cycles later, and then times out from the list like any due
entry.

A stash entry is allocated when a ``put`` that may displace a victim is sent, with the victim's key
from the hint and state pending. The ``swapped`` reply fills in the context and the old-deadline
message the deadline; a ``placed`` reply frees the entry. Once an entry has its key, the mover sends
``find`` to the victim's bucket in the other table, and once context, deadline and find reply are
all there it sends the ``put`` (with the find's hint if the bucket was full) and frees the entry in
that cycle. The victim of that ``put`` takes over the same stash entry, so a move never needs a
second entry. After 32 moves in one chain the entry stays in the stash (parked) until a lookup finds
it or it times out. A chain that parks has displaced 32 entries, the victim of the insert's ``put``
and 31 more by the mover's, and ``MOVES`` counts 32. The mover times out every entry that holds its
context and whose deadline is due (``(tick_count - d) mod 2^14 < 8192``) with a timed-out completion
on the top's stream. A pending entry waits for its reply.

An entry whose victim has left (matched, timed out, or gone before the swap) stays allocated until
its old deadline and any mover find reply still on the way have arrived. Lookups, the duplicate
compare and the mover do not see it in that time. A late message therefore never reaches the next
victim in that place, and the bucket lock of an outstanding mover find is always released.

A lookup that took an insert in the shell is compared with nothing: it goes to no tile and completes
as matched from the top with the taken insert's wake context. It is dispatched under the same
conditions as any other lookup, and like any dispatched lookup it holds a ``put`` of its buckets
for that cycle. Any other lookup is compared with the in-flight list in the cycle it is
dispatched, and with the stash only when the list does not hold its key:

* it matches an in-flight insert: the lookup completes as matched from the top with the insert's
  context, and the insert is cancelled (it sends no ``put``);
* it matches a stash entry with its context: matched from the top, and the entry is freed;
* it matches a pending stash entry: the entry is marked, and the lookup completes when the context
  arrives, after which the entry is freed instead of placed. If the ``put`` was ``placed`` (the
  victim had already gone), the marked lookup completes as unmatched. A later lookup of the same key
  does not see a marked entry and goes to the tables once the ``put`` that displaces the victim has
  left the update channel;
* otherwise it is sent to both tables and enters the join table. If a tile reports a hit, the tile
  sends the completion. If both miss, the top sends an unmatched completion.

The list goes first because a pending stash entry may hold a victim that has already left while a
newer insert of the key waits in the list behind it. Where the victim is still live, the list entry
is a repeat, which a lookup accepted before its refusal may take.

An entry or insert whose ``put`` is sent in the same cycle counts as already in the table for a
lookup dispatched in that cycle.

A probe never overtakes a ``put`` of its key, or a hinted ``put`` whose victim has its key, on the
way to a tile. Neither a ``put`` nor an insert's ``find`` overtakes a probe of its bucket. A lookup
is held while such a ``put`` waits in the update channel to one of its tiles and does not leave the
channel in that cycle, that is, while it is second in the channel, or first with the tile's
``update_ready`` low. A ``put`` that the tile takes in the cycle in which the lookup is dispatched
arrives at the tile at least one cycle before the lookup's probe, and the tile performs a bucket's
operations in arrival order. The victim of a hinted ``put`` is in the stash from the cycle the put
is sent, but only the first lookup of its key finds it there, because that lookup marks the entry.
A later lookup goes to the tables and must reach the slot after the put. Every other entry of the
bucket is found where it is, whichever of the two reaches the tile first.

A ``put`` and an insert's ``find`` are held while a probe of their bucket waits in the probe
channel or is dispatched in the same cycle. A probe sent before the put must still find the victim
in its slot, and a find that passed the probe of an older lookup of its key would see the entry
that the lookup takes and refuse the insert. The tile takes an update before a probe that arrives
in the same cycle.

The top's completions (unmatched, matched from the in-flight list or stash, timeouts from the list
or stash, refused duplicates and configuration replies) go through one small queue to the timer
partition's fifth merge input. The output stage registers ``cpl_valid`` and ``cpl_data`` at the pins and takes
``cpl_ready`` into a two-entry skid buffer.

The live-entry count rises when an insert is sent to the dispatcher and falls on a refused duplicate, a match or
timeout from the top, and by every ``event_removed`` count of a tile. A tile counts a slot lost to an
uncorrectable error in ``event_removed`` when a write of its row or an expiry of the slot clears it.
A seed write is taken only while the count is zero and the write carries no mark of a taken
insert.

Top-level units
---------------

The top level is split into the shell (``rct_top`` with its ingress, hash, configuration and output
units) and the dispatcher ``rct_top_dispatch``, which holds the in-flight list, the stash and mover,
the bucket locks, the join table and the top's completion stream. ``H`` is the bucket address width
(10, or 11 at two slots a bucket). The hash is ``rct_top_hash`` (combinational: ``key``, ``seed``,
``bucket``), used by the shell for ingress and by the mover.

``rct_top_dispatch`` ports:

========================= ====== ===== =========================================================
port                      dir    width meaning
========================= ====== ===== =========================================================
clk, reset                in     1     reset is the top's registered, active-high reset
lookup_valid/ready        in/out 1     hashed lookup from the shell's hash register
lookup_key                in     52
lookup_tag                in     30
lookup_bucket_a, _b       in     H
lookup_taken              in     1     the lookup took an insert in the shell
lookup_taken_context      in     64    the taken insert's wake context
insert_valid/ready        in/out 1     hashed insert from the shell's hash register
insert_free_entries       out    5     free entries of the in-flight list, for the insert port
insert_key                in     52
insert_context            in     64
insert_deadline           in     14
insert_inject             in     1     apply the error injection mask when this entry is written
insert_bucket_a, _b       in     H
seed_a, seed_b            in     64    for the mover's hashing
tick_count                in     14    for timeouts in the list and stash
probe_*, update_*         out    4x    one set a tile, packed, tile ``i`` in slice ``i``
probe_ready, update_ready in     4
result_*, reply_*         in     4x
old_deadline_*            in           from the timer partition
config_reply_valid/ready  in/out 1     configuration read replies from the shell
config_reply_data         in     128
top_completion_valid      out    1     the top's completion stream, to the timer partition
top_completion_ready      in     1
top_completion_data       out    128
event_duplicate           out    1     an insert was refused as a duplicate
event_move                out    1     a ``swapped`` reply displaced an entry
inject_left               out    1     the entry that carries the error injection mask left the
                                       in-flight list without a ``put``
retired                   out    2     entries that left the design in the dispatcher this cycle
                                       (refusal, match from list or stash, timeout from list or
                                       stash); a lookup that took an insert in the shell counts
                                       none
========================= ====== ===== =========================================================

The shell accepts a lookup or insert at the pins into an ingress register, hashes it into the hash
register and offers it to the dispatcher, which decides in that cycle and registers the tile ports.
``ins_ready`` and ``lkp_ready`` come from registers (two-entry skid buffers at ingress).
``ins_ready`` also stays low while the timer raises ``scan_behind`` (see Timer and completion
partition), which only long completion backpressure causes. After a
configuration packet the insert stream waits until the write has taken effect, so a later insert is
hashed with the new seed and takes its deadline from the new class value. The ECC injection mask is
attached to the next insert accepted after it is written, and then clears. The tiles hold one
mask, so a write to ``ECC_INJECT`` waits at the head of the insert stream while the insert that
carries the previous mask is owed. Such a wait can last as long as that insert's timeout, and an
insert behind the write in the shell would have no due test, so the insert port takes no packet
while a write to ``ECC_INJECT`` is in the shell. The ready is registered and decodes the write at the
pins too, so ``ins_ready`` falls at the edge that accepts the write and rises at the edge after the
one at which the write leaves the shell. A write that does not wait costs the stream two cycles. That insert stops being owed when the tile that took its ``put``
has answered every update it has taken, or when it ends without a write: a lookup takes it in the
shell, or its in-flight list entry leaves without a ``put`` (taken by a lookup, refused or timed
out there). The list reports the last from the entry that holds the mask, so another completion
with the same wake context and call ID, such as an unmatched lookup's, does not end the wait.

Ordering rules
--------------

1. The dispatcher is the only ordering point for probes and updates, and sends no probe past a
   waiting ``put`` of its key or a waiting hinted ``put`` whose victim has its key, and no ``put``
   or insert ``find`` past a waiting probe of its bucket. A tile performs a bucket's operations in
   arrival order, update before expiry before probe within one cycle.
2. A bucket has at most one find-to-put sequence outstanding, so two requesters never choose the
   same victim.
3. A ``put`` replaces a hinted victim only if the slot still holds that key and generation.
4. A displaced entry is in the stash from the cycle its ``put`` is sent until the cycle its own
   ``put`` is sent, so a lookup always finds it in exactly one place. A stash entry whose victim has
   left stays allocated until every message addressed to it has arrived.
5. A lookup that meets an in-flight insert or a stash entry never goes to the tiles.
6. The modify stage merges only its own slot into the newest row, and a row stays in the window
   until it has been written.
7. A seed write is taken only while no entry is live. An insert that a lookup took in the shell
   after the write was accepted counts as live for it.
8. A repeated live key is refused, by the in-flight list as the repeat enters it, or at its find by
   the stash entries that hold their context and by both buckets. A pending stash entry of the key
   holds the repeat's find back.
9. An expiry reaches its bank queue before its slot can be written three more times, because
   expiries go ahead of new updates at the tile's input.
10. A lookup takes the oldest insert of its key that was accepted before it (or in its cycle) and
    is still held in the shell, and an insert waits behind an older lookup of its key, so a lookup finds every insert
    accepted before it and none accepted after.

Reset
-----

``rst_n`` is registered at each level's boundary and spread through a pipelined tree of at most
three stages at the top and three in each partition, so every register sees reset within six cycles.
The minimum reset length of 16 cycles covers that tree with margin. The top's ready outputs and
``cpl_valid`` are the valid and ready registers of the skid buffers at the pins, which also take
``rst_n`` straight from the pin, so they are low from the cycle after the first edge that samples
it low. After reset the tiles clear
their SRAMs (256 rows, all SRAMs of a tile in parallel, at either size) and the timer writes its
wheel (256 rows), then the top raises ``ins_ready`` and ``lkp_ready``. Both rise 265 cycles after
``rst_n`` rises, at either size, against the interface's limit of 600.

Latency budget
--------------

Counted in register stages, from the edge that accepts the lookup to the first edge that samples
``cpl_valid`` high, with no other traffic:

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
delete, 0.5 find, 0.25 insert ``put`` and 0.25 ``m`` mover finds and puts. A ``put`` costs a read
and a write of the row, because the SRAM has no write mask, and a matching probe deletes from the
row it has read, so a delete costs one write. The workload run measures ``m`` = 1.36. The budget
below is for that figure, and a resource is taken to be busy enough to build queues above about
65%.

=============================== ========================================= ========== ======
resource                        demand a cycle                            capacity   busy
=============================== ========================================= ========== ======
slot and context SRAMs, a table 1.0 + 0.25 + 0.5 + 0.5 + 3 x 0.34 = 3.27  4 banks    82%
update ports                    0.5 x (3 + 2 x 1.36) = 2.86               4 ports    72%
wheel SRAMs                     1.0 scan + 2 x (0.5 + 0.68) arms = 3.36   4 SRAMs    84%
in-flight list                  0.5 inserts x residence                   16 entries
stash                           0.68 moves x residence                    12 entries
=============================== ========================================= ========== ======

By Little's law the list must hand an insert on within 32 cycles on average, and the stash a moved
entry within 17.6 cycles. With 25% to spare that is 24 and 13.2 cycles. A move waits for the swap's
reply (about eight cycles from the put), for the old deadline from the timer (about six cycles
after the reply) and for its own find, which goes out in parallel, so it needs about 14 cycles
before any queueing, more than the figure with margin.

The first full pass measured 0.416 inserts a cycle, and the stash bounds the rate below 0.5: at
about 20 cycles a move with queueing, 12 entries carry 0.6 moves a cycle, or 0.44 inserts. An
insert's two finds also had to find an update port in both tables and both buckets unlocked in one
cycle. Sending the finds independently, with the locks taken in table order, and pairing them
where both could go at once, gave 0.414 inserts a cycle, so that change was not kept (the run
record of the insert rate has the figures). Every SRAM, port and wheel figure of the table stays
above 65% and the stash residence above its margin. The levers that would move them, each with its
cost, are these:

* the old deadline held by the timer for the stash entry and written into the new slot by the
  move's arm, so a move no longer waits for it (a new message between timer and top, and an order
  between the arm queues of two tiles that the protocol model must check);
* an update channel for each bank, or a tile that takes two updates a cycle for different banks
  (about 330 more pins a tile);
* wheel arms to one row merged, or more access slots in the wheel (the scan must still read one
  row a cycle);
* a move's find and put as one transfer. A swap whose victim the top does not know when the put is
  sent leaves that victim in no place a lookup can see until the reply arrives, so this needs the
  tile to answer probes of a victim in transit.

A third attempt kept the tiles and the timer as they are. At 0.5 inserts a cycle and 1.36 moves an
insert the stash must pass 0.68 moves a cycle, so 12 entries allow 17.6 cycles a move. A move's put
waits for the victim's old deadline, which reached the stash's input register 15.8 cycles after the
displacing put (``make tb-insert-probe`` at seed 1 on the RTL of commit 1c38a99), and the put
leaves two cycles after that at the earliest. The
stash therefore cannot carry 1.36 moves an insert at 0.5 inserts, even with no queueing at all,
unless the tile or the timer changes. The list allows 16 / 0.5 = 32 cycles an insert, of which
about 10.5 go to the find replies. The rest of today's 36 cycles is spent waiting for ports and
for stash entries. The attempt aimed at the moves instead. An insert whose buckets are both full
displaces the victim whose other bucket was not last seen full, from one bit a bucket kept by the
dispatcher. At 1.1 moves an insert the stash would pass 0.55 moves a cycle, and 12 entries would
allow 21.8 cycles a move, above the 19.5 measured, which would also shorten the list's wait for
stash entries. The bits cut the moves by only 2 to 3.5% and gave 0.405 to 0.420 inserts a cycle
(the run record of the insert rate has the figures).

Asking the timer for the victim's deadline as soon as the find reply names the victim would take
the deadline off a move's path. It needs a new message from the top to the timer and an order
against an arm of the same slot that is still on its way from a tile, and it adds a wheel read for
every move. At the workload that is 0.68 reads a cycle on top of the 3.36 accesses in the table
above, 4.04 in all, more than the four wheel SRAMs can serve.

Lookups use the completion port fully, one completion each, and the workload makes no other
completions, so the merge and the output stage must take one in every cycle. The merge takes one
input a cycle, so its 64-entry queue only fills while ``cpl_ready`` is low, and any backlog waits
in the queues in front of it. About half the completions are unmatched lookups on the top's stream
and the rest come from the four tiles. Round robin gave the top's stream only every other cycle
while a tile also waited, which is no more than its arrival rate, so the top's four-entry queue
filled and stopped lookups. The merge therefore takes the top's stream first, and the tiles'
queues, which hold the completions of matched lookups, absorb the difference. A lookup can also
wait behind a ``put`` in the channel to one of its tiles (see Top level). The
workload run prints moves per insert and bank occupancy, and ``make tb-insert-probe`` the list and
stash occupancy and the grants.

Floorplan
---------

The block is a rectangle of 450.6 x 312.96 um (141,020 um2), long side south, an aspect of 1.44:1.
The five partitions stand side by side along the north edge, west to east ``u_tile_a0``,
``u_tile_a1``, ``u_timer``, ``u_tile_b0`` and ``u_tile_b1``, all 231.66 um tall, so their south
edges form one straight line at y = 79.104 um. Every partition has all its ports on its own south
edge. The top's own logic fills the strip below them along the whole south edge, between the
partitions' ports and the block's pins, which sit in the middle of the south edge where the RPC
engine abuts. The width and the partitions follow from the synthesized cell areas at 62% starting
utilization, as `Outline at RTL freeze`_ derives. The strip is taller than that derivation gives,
because the dispatcher spreads along it and its nets cross the strip. In a strip of 51.0 um about
2,700 nets crossed it beside the timer against some 1,550 horizontal tracks on M4 and M6, and
global routing could not converge. With 79.1 um it ends 3 edges one track over (run record
*Floorplan at 3:2*). The figures in this section and the next three were read from the floorplan
and placement of the build at commit ce87a53 (``make rct_top-place``), with the partitions' y from
commit 19705c4, unless a row names another source.

================ ========== =========== ==================== ==================== ==========
instance         partition  orientation lower left (um)      upper right (um)     port edge
================ ========== =========== ==================== ==================== ==========
``u_tile_a0``    rct_tile   R0          2.160, 79.104        93.912, 310.764      south
``u_tile_a1``    rct_tile   R0          98.112, 79.104       189.864, 310.764     south
``u_timer``      rct_timer  R0          194.064, 79.104      256.512, 310.764     south
``u_tile_b0``    rct_tile   MY          260.736, 79.104      352.488, 310.764     south
``u_tile_b1``    rct_tile   MY          356.688, 79.104      448.440, 310.764     south
================ ========== =========== ==================== ==================== ==========

The tile is hardened once, drawn as ``u_tile_a0`` sees it. Table B's copies are mirrored east to
west, so every tile's timer ports lie at its end nearest the timer. No copy is mirrored north to
south, since that would turn its ports away from the strip. Partitions stand 2.16 um inside the
west, east and north edges. Each origin is on the 0.048 um grid, and the tile is an odd number of
0.024 um half pitches wide (91.752 um), so the M5 pins of a copy in R0 or MY both land on the top's
M5 tracks.

=============================== ========== ===============================================================
channel                         width (um) use
=============================== ========== ===============================================================
``u_tile_a0`` to ``u_tile_a1``  4.200      plain, no logic
``u_tile_a1`` to ``u_timer``    4.200      plain, no logic
``u_timer`` to ``u_tile_b0``    4.224      plain, no logic
``u_tile_b0`` to ``u_tile_b1``  4.200      plain, no logic
strip below the partitions      79.104     the top's own logic and every wire between partitions
=============================== ========== ===============================================================

The channels are hard placement blockages from the partitions' south edge to the die's north edge.
Their widths differ by one grid step because the timer is a whole number of M5 pitches wide and the
tile is not. Wires between partitions never need the channels, because every port faces the strip.
Global placement leaves the 4.32 um of rows below the partitions free (a soft blockage), where the
wires out of the partitions' ports turn along the strip.

Macros
~~~~~~

Each tile holds two banks of four SRAMs, and a bank's four SRAMs are read and written together, so
each bank keeps its own row: two facing pairs whose pins share an 11.34 um channel, the pairs back
to back. Every channel thus carries the pins of two SRAMs. Both rows are mirrored north to south
(R180 west of MX in each pair), which puts every SRAM's address, control and clock pins at its south
end. Bank 0's row stands above a 32.4 um band along the south edge, which holds bank 0's logic and
everything that talks to the ports, and its channels open onto that band. Bank 1's row stands on
the north edge, and its channels open onto the 29.09 um band between the rows, where bank 1's logic
lies. The ports thus reach their logic without crossing an SRAM row, and only bank 1's traffic with
the south band crosses bank 0's row, on M5 and M6 over the SRAMs and on M3 in its channels.

============ ======================= ============== ========== ==============================================
partition    macros, west to east    size (um)      y (um)     x of lower left (um) and orientation
============ ======================= ============== ========== ==============================================
rct_tile     bank 0: S0, S1, C0, C1  16.72 x 84.00  33.480     1.080 R180, 29.140 MX, 45.860 R180, 73.920 MX
rct_tile     bank 1: S0, S1, C0, C1  16.72 x 84.00  146.568    1.080 R180, 29.140 MX, 45.860 R180, 73.920 MX
rct_timer    wheel W0, W1            16.72 x 84.00  28.080     1.080 MY, 29.140 R0
rct_timer    wheel W2, W3            16.72 x 84.00  146.568    16.524 R180, 44.584 MX
rct_timer    queue, low and high     8.36 x 28.00   28.080,    52.974 R0
             halves                                 58.272
============ ======================= ============== ========== ==============================================

The timer keeps its four wheel SRAMs in two facing pairs around 11.34 um channels, the south pair
against the west edge above a 27 um band of port logic (arm queues, expiry, the completion merge),
and the north pair against the east edge on the north edge. The wheel logic lies in the 34.49 um
band between the pairs and spreads into the free column beside each pair. The completion queue's
register files stand in the column east of the south pair, pins facing west, just above the port
band. The floorplan scripts find every macro by its master and instance name and put its origin a
whole number of M4 pitches (0.048 um) above the edge, or half a pitch off that for a macro mirrored
north to south, so that its pins lie on the M4 tracks.

Pins
~~~~

The block's 410 signal pins lie on the south edge, centered on the die, from x = 185.964 to
264.464 um. They alternate between M5 and M7 with a step of 0.192 um, so each layer has a pin every
0.384 um. Within a bus the bits run from bit 0 upwards. The lookup bus has 12 bytes and the insert
bus 16, so the last four insert bytes follow the interleaved part.

========================================================== ===== ======================= =======
group, west to east                                        pins  x (um)                  layers
========================================================== ===== ======================= =======
``cpl_data[0]`` to ``cpl_data[127]``                       128   185.964 to 210.320      M5, M7
``cpl_valid``, ``cpl_ready``                               2     210.540, 210.704        M5, M7
``ins_valid``, ``ins_ready``, ``lkp_valid``, ``lkp_ready`` 4     210.924 to 211.472      M5, M7
insert and lookup bytes 0 to 11, alternating               192   211.692 to 248.336      M5, M7
insert bytes 12 to 15                                      32    248.556 to 254.480      M5, M7
``tick``, ``clk``, ``rst_n``, ``scan_en``                  4     254.700 to 255.248      M5, M7
``scan_in[0]`` to ``scan_in[23]``                          24    255.468 to 259.856      M5, M7
``scan_out[0]`` to ``scan_out[23]``                        24    260.076 to 264.464      M5, M7
========================================================== ===== ======================= =======

``make check-handoff`` reads this table and holds the block's hand-off abstract to it: count,
order, first and last position and layers of every group. A new pin assignment is therefore
entered here first, in the same columns.

The pins lie under the timer and the ends of the tiles beside it, so the merged completion stream leaves the
timer's south edge right above the block's completion pins.

Each partition's ports lie on its south edge on M5, placed after the power grid on tracks at least
one pitch clear of the partition's M5 straps. The tile's 707 ports take every other M5 track, from
x = 8.940 to 82.668 um of the drawn tile: the top logic's ports (probes, results, updates, replies,
events, the ECC mask and ``init_done``) in the west, then ``clk``, ``rst_n``, ``scan_en`` and the
four scan chains, then the timer's (completions, arms and expiries) in the east, which faces the
timer in every copy.

The timer's 1,021 ports take every M5 track that its straps leave free, from x = 2.892 to
58.236 um, because every other track would need 98 um of edge (`Outline at RTL freeze`_). West to
east they carry the interfaces of ``u_tile_a1`` and ``u_tile_a0``, 179 pins each, the top's 305 pins
(merged completions first, then the top's completions, old deadlines, tick count, ``init_done``,
clock, reset and scan), and the interfaces of ``u_tile_b1`` and ``u_tile_b0``. Each tile's wires thus
run to it under those of the nearer tile without crossing them. The top's M5 straps in the strip
line up with the timer's (3.78 um from its origin and every 5.4 um), so no top strap stands under a
timer port.

Routing layers
~~~~~~~~~~~~~~

============ =============== ============ ================ ===================================
level        signal layers   clock nets   signal pins      supply
============ =============== ============ ================ ===================================
rct_tile     M2 to M6        M4 to M6     M5               M1, M2, M5, M6, pins on M6
rct_timer    M2 to M6        M4 to M6     M5               M1, M2, M5, M6, pins on M6
rct_top      M2 to M7        M4 to M7     M5, M7           M1, M2, M5 to M9, pins on M9
============ =============== ============ ================ ===================================

M1 is used only inside the cells. A partition's abstract blocks M1 to M6 over its whole outline,
so the top crosses a partition on M7 alone. M8 and M9 carry nothing but the top's supply grid. The
floorplan check (``make check-floorplan``) holds every placed level to its signal and supply layers,
its pin sides and the pin order above.

Power grid
----------

Both partitions build the same kind of grid, with their supply pins on the M6 straps.

====== ============ =========== =========== ============ ==========================================
layer  direction    width (um)  pitch (um)  offset (um)  use
====== ============ =========== =========== ============ ==========================================
M1, M2 horizontal   0.018       row pitch                rails on every row
M5     vertical     0.120       5.4         3.16         tile straps, VSS 0.072 um beside VDD
M5     vertical     0.120       2.7         2.7          timer straps, VSS 0.072 um beside VDD
M5     vertical     0.120       1.08        0.3          timer, over each register file only
M6     horizontal   0.288       5.4         2.7          tile straps, VSS 0.096 um beside VDD, supply pins
M6     horizontal   0.288       10.8        2.7          timer straps, VSS 0.096 um beside VDD, supply pins
====== ============ =========== =========== ============ ==========================================

The rails meet the M5 straps through via stacks and the M5 straps meet the M6 straps at every
crossing. The SRAMs and register files keep their own M4 supply rails, and a macro grid connects
those rails to every M5 strap that crosses the macro, with a 1.08 um halo kept free of rows. A 16.72
um SRAM meets three or four straps of each rail. A register file is only 8.36 um wide and would meet
one or two, so it gets straps of its own every 1.08 um, which also reach M6, and the timer's core
straps stand twice as close as the tile's because the register files cut the rows beside them short.
Straps wider than 0.12 um were tried and dropped, because their vias put M4 pads of 0.096 um, an
even multiple of the minimum width, on the macros' rails. The offsets of both partitions' straps
keep every strap at least 0.09 um from an SRAM's or register file's pin edge, where a supply via
beside a pin wire broke the M4 spacing rule. On the 231.66 um partitions the tile has about 42 M6
pin straps a rail and the timer about 21, each across the whole core. The tile's M6 straps stand
every 5.4 um, since with 10.8 um the last pair fell short of the north edge and the rows there
dropped 1.25% (whole sign-off run of the tile on the layout of commit 496510c).

The top's grid serves its own logic from M1 to M6 like a partition's and reaches the partitions
from M7 down. M8 and M9 carry no signals, so their straps are 1.8 um wide, just under the rules'
2 um limit, and M9 holds the block's supply pins.

====== ============ =========== =========== ============ ==========================================
layer  direction    width (um)  pitch (um)  offset (um)  use
====== ============ =========== =========== ============ ==========================================
M1, M2 horizontal   0.018       row pitch                rails under the top's logic
M5     vertical     0.120       5.4         2.7          straps under the top's logic
M6     horizontal   0.288       10.8        2.7          straps under the top's logic
M7     vertical     0.544       10.8        2.7          over the whole die, VSS 5.4 um after VDD
M8     horizontal   1.8         10.8        2.7          over the whole die, VSS 5.4 um after VDD
M9     vertical     1.8         10.8        2.7          48 straps a rail, the block's supply pins
====== ============ =========== =========== ============ ==========================================

The core straps on M1 to M6 stop at each partition's halo. Over a partition, a macro grid places a
via array wherever an M7 strap of the top crosses an M6 pin strap of the partition. The M6 to M7
arrays use a cut pitch of 0.34 x 0.08 um and the M8 to M9 arrays one of 0.114 um, because the
default arrays broke the spacing rules.

Static drop is limited to 3% a rail in all. The sign-off limits give each partition 1% and the top
2%, and the two add up at any cell inside a partition. The analysis takes each level's power at the
typical corner (0.70 V) from the workload run, with 1.5 mW for every 256x128 SRAM and 0.6 mW for
every 64x64 register file. A partition is fed over its own M6 pin straps. The top is fed under the
pads of the NIC's bump array, 70 bumps for each rail (integration notes, Supply feed), and
takes each partition's power, from the partition's own run, at its M6 pins. That analysis draws a block's current at
the middle of every pin shape, so the partitions' abstracts list their M6 straps in pieces between
their own M5 straps, where the current really enters. The figures rest on the assumed macro power
and count as estimates; the runs that gave them are listed in the README.

=========== ======= ======= ======= ==================================================================
level       limit   VDD     VSS     worst point
=========== ======= ======= ======= ==================================================================
rct_tile    1%      0.87%   0.93%   6.53 mV (VSS) at a clock buffer, (64.26, 8.10) um
rct_timer   1%      0.69%   0.78%   5.44 mV (VSS) at the clock buffer of a merge register file
rct_top     2%      1.06%   1.05%   7.45 mV at the top's ingress logic near the south edge, (265.63,
                                    8.37) um
=========== ======= ======= ======= ==================================================================

Clocking
--------

There is one clock, ``clk``, at every level, with no generated clock and no asynchronous input.

====== ========== ================= ================================== ======================================
mode   period     uncertainty       ``scan_en``                        note
====== ========== ================= ================================== ======================================
func   952 ps     30 ps setup,      0 by case analysis                 1.05 GHz
                  8 ps hold
shift  4.0 ns     30 ps setup,      timed as data, latest and earliest 250 MHz, every scan flop takes SI and
                  8 ps hold         arrival 1,600 and 0 ps at the      every clock gate is open
                                    block's pin, 2,500 and 0 ps at a
                                    tile's, 2,300 and 0 ps at the
                                    timer's
====== ========== ================= ================================== ======================================

On-chip variation is 5% early and late on cells and nets. The SRAMs and register files have typical
views only and take 10%. Timing is signed off at SS for setup and at SS and FF for hold.

Each level builds its own tree after placement, from ``flow/LEVEL/clock.tcl``.

=============================== =================== =================== ===========================
setting                         rct_tile            rct_timer           rct_top
=============================== =================== =================== ===========================
tree buffers (LVT)              BUFx4, x8, x12f     BUFx4, x8, x12f     BUFx4, x8, x12f
root buffer                     BUFx16f             BUFx16f             BUFx16f
sinks a leaf                    24                  16                  24
leaf diameter                   25 um               25 um               25 um
skew bound                      30 ps               30 ps               30 ps
edge rate at SS                 40 ps               40 ps               40 ps
clock routing layers            M4 to M6            M4 to M6            M4 to M7
wire estimate                   M5 resistance       M5 resistance       M5 resistance
clock-gate pins on one net      at most 12          at most 12          at most 12
macro clock pins                8 SRAMs, a BUFx8    4 SRAMs and 2       partitions, balanced by
                                each, 80 ps ahead   register files, a   their views
                                                    BUFx8 each, 80 ps
                                                    ahead
=============================== =================== =================== ===========================

The skew bound and edge rate apply to the tree on wires estimated from placement. Three choices
depart from what the tree builder does by itself, and each answers a fault seen on an
earlier layout. The SRAMs and register files leave the clock net while the tree is built, and then
each gets a BUFx8 of its own at its clock pin, fed from the register tree 80 ps (at SS) ahead of the
input of the nearest register leaf that no clock gate drives. The tap climbs the tree from that
leaf until the clock arrives that much sooner. Fed from the leaf's input itself, the SRAMs were
clocked 6 to 24 ps after the registers' mean at FF, and each of their inputs needed about 50 ps of
delay cells for the macro's 50 ps hold (1,098 cells in the tile). Clocked ahead, the tile needs 43,
and the early edge moves the same time from the SRAMs' input paths to their read paths, which had
the least slack. For example, in the tile at SS the input paths of one slot SRAM had 38.9 ps of setup
slack and its read paths 77.2 ps, with the delay cells in place. A tree net with more than 12 clock-gate
pins moves its farthest half onto a copy of its driver, because gate pins of 2.3 fF up to 40 um apart
left the far ones over the 60 ps slew limit at TT. The leaf diameter of 25 um has the same reason,
and the timer's leaves hold 16 sinks because 24 clock gates on one leaf reached 59.8 ps.

The port budgets count from each level's mean clock arrival at its registers, and only the 30 ps
setup uncertainty is left for the clock between two levels. The clock plan therefore keeps the port
registers of a level within 30 ps of each other, the two partitions' insertion delays within 30 ps
of each other, and at the top each partition's clock pin plus its insertion delay within 30 ps of
the top's own port registers. The top keeps the partitions' clock pins on its tree. The builder
reads each partition's insertion delay from its Liberty view and balances the clock pin against it,
but on the layouts of the fourth pass the partitions' port registers still saw the clock 70.5 to
84.3 ps before the mean of the top's own registers. The tree stage of the top therefore measures,
once the builder is done, each partition's clock pin arrival plus the partition's mean register
insertion delay (written with its views at SS), and puts a BUFx12f at the pin, one at a time,
until the sum comes within 30 ps (``partition_clock_lag``) before the mean of the top's
registers. The 30 ps are set from a measured run: brought level at the tree stage, the partitions'
port registers came out 26.2 to 42.8 ps late once routed. Each partition takes three or four
buffers.

The timer's tree is shallower than the tile's, so its registers see the clock sooner. On the ninth
pass's layouts its port registers sat at a mean of 280.6 ps from its pin and the tile's at 326.5 ps,
45.9 ps apart. The tree stage therefore puts two BUFx12f between the timer's clock port and the
tree's root, beside the port (``clock_root_delay``), which delays every register, clock gate and
macro of the timer alike. One buffer gave only 290.3 ps, because it also took the long wire to the
root off the port's driver, and three left two groups behind one clock gate 20 ps late after the
port clock step. With two the means are 326.5 and 310.4 ps, 16.1 ps apart, and the top then puts
no buffer at the timer's clock pin (run record *Tenth pass*).

Clock arrival on today's final layouts (built at commit d6a3422), from
``build/LEVEL/reports/6_final_CORNER/clock.txt``, which the flow's final timing writes with
extracted parasitics (late arrival at the registers' clock pins, mean and range, in ps). At the top
the registers are the top's own, since the partitions' registers are inside their views.

=========== ====== ========================= ============================== ========================
level       corner all registers             port registers (mean, spread)  slowest clock edge (ps)
=========== ====== ========================= ============================== ========================
rct_tile    SS     313.7 (287.6 to 332.1)    314.2, 39.2                    78.1 at a clock gate
rct_tile    TT     232.4 (214.1 to 244.7)    233.1, 27.6                    67.4 at a clock gate
rct_tile    FF     187.7 (173.6 to 200.8)    188.5, 22.2                    64.9 at a clock gate
rct_timer   SS     253.5 (243.9 to 272.8)    253.8, 24.8                    67.9 at a register file
rct_timer   TT     186.9 (178.3 to 203.3)    187.0, 20.7                    46.9 at a register file
rct_timer   FF     150.1 (141.7 to 164.6)    150.2, 19.1                    35.9 at a register file
rct_top     SS     432.8 (423.4 to 452.8)    431.9, 17.5                    45.3 at a clock gate
rct_top     TT     319.3 (313.6 to 334.4)    319.7, 11.5                    35.5 at a clock gate
rct_top     FF     255.6 (250.6 to 267.5)    256.7, 8.2                     31.5 at a clock gate
=========== ====== ========================= ============================== ========================

The project's clock check (``scripts/check_clock_tree.tcl``) judges the plan at SS, on the same
layouts and parasitics, with each clock pin's latency taken midway between its early and late
arrival and its own search for port registers. ``make check-targets`` gives these figures on today's
final layouts.

=================================================== ===================================== ============
figure                                              measured                              plan
=================================================== ===================================== ============
tile port registers                                 266.4 to 302.0 ps, 35.6 ps apart      30 ps, open
timer port registers                                224.6 to 247.0 ps, 22.4 ps apart      30 ps
insertion delay, tile and timer                     290.2 and 233.4 ps, 56.8 ps apart     30 ps, open
top port registers                                  397.0 to 412.2 ps, 15.2 ps apart      30 ps
partitions against the top's mean of 401.0 ps       tiles +22.6 to +28.0 ps, timer        30 ps
                                                    -8.1 ps
=================================================== ===================================== ============

On the layouts of ``make signoff`` in a clean checkout of commit 0f21f82 (``make check-targets``,
run record *Fifth pass*) the tile's port registers see the clock at 293.4 to 362.8 ps (69.4 ps
apart) and the timer's at 265.8 to 343.8 ps (78.0 ps apart), as on the partitions' layouts of the
fourth pass, which these are byte for byte. With the buffers at the partitions' clock pins the
partitions' port registers lie +1.9 (``u_tile_b1``) to +14.3 ps (timer) from the top's mean of
533.3 ps, within the plan; before them they lay 70.5 to 84.3 ps before a mean of 640.8 ps. The
top's own port registers spread 31.0 ps, against 24.6 ps before the change. The spreads of the
tile, the timer and the top miss the plan and are listed as open.

On the layouts of the sixth pass (run record *Sixth pass*) two more steps act on these spreads. The
tree stage splits a net with more than 12 clock-gate pins again after the late gates' climb, which
had moved 48 of the tile's 49 late gates onto one leaf net (146 fF, a 175 ps edge at SS). The global
route stage gives each clock gate whose registers arrive more than 20 ps after the mean at SS on
global routes the next stronger clock-gate cell (ICGx2 to ICGx5) until they do not; the timer asks
for it, and 15 of its 1,032 gates take one, those that the repairs on global routes had left far
from their branch's root buffer (the farthest 39.5 um). ``make check-targets`` on the main build's
layouts of commit bc3a450, which the clean checkout of that commit rebuilt file for file: tile port
registers 293.2 to 352.1 ps (58.9 ps apart), timer 266.8 to 308.4 ps (41.6 ps apart), the top's
own 25.3 ps apart, and the partitions' port registers +1.5 to +15.1 ps from the top's mean of
506.0 ps. The tile's and the timer's spreads stay open against the plan; sign-off's bound holds in
every level.

Since the eighth pass the first ECO round on the routed layout, once its own repair is done,
brings the port registers into one window (``flow/common/port_clock.tcl``). The tree builder balances on estimated wires, and routing
moved a few leaves a long way: on the sixth pass's layouts the tile's port registers spread 30.6 ps
on the tree stage's estimate and 58.9 ps once routed, almost all of it in six registers on one leaf
behind a clock gate. The round reads every port register's arrival at SS on the extracted wires
and finds the 22 ps window (``port_clock_window``) that holds the most of them. The registers of
one clock net that arrive before the window move to a new buffer fed from that net, the weakest of
BUFx2 to BUFx12f that lands them between 4 ps before and 2 ps after the window's middle. The
registers of one net that arrive after it get stronger cells on their way from the clock port,
first their own leaf buffer and then the cells above, clock gates included, each the weakest size
from its own up that brings them 2 ps inside the window, as long as no other port register leaves
the window. The edits are routed and extracted, and the round repeats up to three times. Where a
late group cannot be moved, the next round slides the window up to it and delays the early ones
instead. Clock edges at the moved registers stay within 50 ps at SS.

The step runs after the round's repair, because the repair's reroutes ahead of it had moved a
trunk net of the timer's tree (3.7 fF more) and 324 port registers with it by up to 11 ps, to a
spread of 38.0 ps. Run again in the last round, after the hold cells were in, its new buffers found
no room nearer than 48 um and the reroute broke the tree. The partitions' ECO rounds keep 5 ps of
hold in hand against the shared 2 ps, since with 2 ps sign-off read 0.5 ps of hold at FF in the
tile.

The weakest cells are chosen for the tile's drop. A first version took the cell nearest the
window's middle, up to BUFx16f, and the tile's VSS drop rose from 6.84 to 7.03 mV (1.0046%
against 1%) at a hold buffer in the channel between its second pair of south SRAMs, where the
rails reach a single M5 strap. The completion unit's output registers, the latest in the tile,
lie near that channel, and their stronger clock cells and one BUFx16f delay buffer added 28 uW
within 20 um of it. With the weakest cells the drop there is 6.89 mV.
On those fifth-pass layouts sign-off's own bound, 5% of the period from the mean of all registers,
held in the tile (47.5 ps against 47.6) and not in the timer (58.5 ps), whose arm queues sat behind
gated branches that came out late once routed through the port band (run record *Fourth pass*); on
the sixth pass's layouts it holds in every level (tile 37.4 ps, timer 21.7 ps, top 14.7 ps, the
whole sign-off runs of run record *Sixth pass*). The tree stage lets a clock gate
climb the tree where its registers arrive later than the mean by more than a set margin (10 ps in
the tile, 0 in the timer). On the earlier layouts of commit 184dc07 the spreads were 30.5 ps (tile)
and 71.8 ps (timer). The figures below are from the earlier 3:2 layouts
of the run record *Floorplan at 3:2*.

Read with the final top's parasitics (``build/rct_top/6_final.def`` and ``6_final.spef``), the
tiles' clock pins see the clock at 156.2 to 161.2 ps (late, SS) and the timer's at 200.3 ps, while
the views give 312.0 ps for the tile and 262.8 ps for the timer at a 20 ps input
edge (latest clock-tree path in ``rct_tile_ss.lib`` and ``rct_timer_ss.lib``). At FF the pins see
91.7 to 96.5 ps and 115.0 ps. These figures rest on the partitions' abstract views and are
estimates. The three misses of the plan are listed as open, and the flat timing of the assembled
block, which needs no view, passes with +29.6 ps of setup slack at SS and +7.3 ps of hold slack at
FF (run record *First routing of every level*, section Flat timing).

Partition budgets
-----------------

Every port between partitions is driven from a register and captured in a register, so each path
across a partition's edge has a register on the top's side (or in the other partition) and one on
the partition's side. We split the 952 ps cycle at the partition pin, and count every delay from
the receiving level's mean clock arrival at its registers, which the clock plan keeps within the
30 ps setup uncertainty of the sender's. An input budget is the latest time the top may bring the
data to the pin, and the partition keeps 952 - 30 minus that for its logic up to its first
register. An output budget is the output delay, which leaves the partition 952 - 30 minus that
from its clock to the pin.

The budgets are derived from the final 3:2 layouts of commit 184dc07: the top's routed layout, the
flat timing of the assembly at SS (``make flat-timing``), and each partition timed alone on its
own routed layout and extraction. For each group:

* The top's side is, for an input, the latest arrival at the pin in the flat timing, counted from
  the receiving instance's mean clock, over every placed instance (the tiles in R0 and MY). For an
  output it is the output delay that the capture behind the pin needs. Where that capture is in
  the other partition, the top owns only the wire, so the need is the other partition's new input
  budget less the flat delay between the two pins.
* The partition's side is the latest arrival (or the largest output delay) that the partition
  meets alone: the group's budget plus its worst port slack at SS. An output is also held to the
  clock-to-pin delay of the flat timing, because there the pin drives the top's real wire and not
  the 5 fF of the constraints.
* The gap between the two is split evenly and rounded to 5 ps, so each side keeps half of it as
  its margin. Where the gap is negative, the side that ``make check-budgets`` judges (the top for
  an input, the partition for an output) gets its measured figure rounded to 5 ps, and the other
  side carries the shortfall.

``make derive-budgets`` prints the derivation from the latest layouts, after ``make flat-timing``,
so the budgets can be taken again whenever a level is laid out anew.

The top's side at every repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow times whole paths through the partitions' views. A view's check at an input pin is
what the partition needs there, not its budget, so the repairs let the top's wires take what the
budgets keep for the partition. On the layouts of the fourth pass three top-side groups missed
their budgets at SS, by 13.3 ps (``u_tile_a0`` ``static``), 17.0 ps (``u_tile_a0``
``from_timer``) and 132.4 ps (``u_timer`` ``top_control``, ``tick_count[13]`` behind six INVx1
rebuffers), while every whole path passed.

Each partition's views now come with its budgets: for every data input, the latest arrival that
its own constraints allow at SS and the earliest at FF, counted from its clock pin, so the mean
register arrival and the group's input delay are both in them (``build/LEVEL/abstract/
LEVEL_budgets.txt`` and ``LEVEL_hold_budgets.txt``, written by ``flow/common/abstract.tcl``).
Every stage of the top that loads a database gives each placed partition input a setup check of
952 - 30 - that arrival - 10 ps and a hold check of the FF arrival - 8 ps, from the instance's
clock pin, unless the view's own check is stricter. The placement, the tree, the repairs on global
routes and the three ECO rounds therefore hold the top's side to the budgets, with 10 ps to spare
for setup. The hold budgets are held without margin: the timer's scan inputs have a narrow window
between their setup budget at SS and their hold budget at FF, and with 10 ps of margin the flat
timing found ``scan_in[2]`` into the timer 0.3 ps short of setup and its hold budget still 4.4 ps
short. The final timing, the views and sign-off read the constraints without these checks.

The constraints choose the register nearest the mean clock arrival as the reference of every port
budget when they are read, and sign-off reads them after its parasitics. Every stage of the flow
reads them again once its wires are estimated or extracted (the tree stage after estimating the new
tree's wires, the global route stage on its estimate before the repairs, each ECO round on its
extraction, the finish stage on the written parasitics), and the final timing, the views and the
flat timing read the parasitics first. Read with no wires, they had chosen on the timer's routed
layout a register 56 ps before the mean, and the flow's port figures had disagreed with sign-off's
by up to 25 ps (run record *Sixth pass*). At the top the repairs pad hold with one- and two-stage
delay cells only (HB1xp67, HB2xp67): the timer's scan inputs leave the top's wire from the block pin
144 ps at SS for setup and ask 58 ps at FF for hold, and an HB3xp67 had overshot hold by 16.9 ps
and left setup 2.0 ps short. The round at FF pads these inputs at the far end of the top's wire, so
the ECO stage's last round puts a BUFx4 beside a delay cell that drives a partition input over more
than 20 um where the input has less than 15 ps of setup: an HB1xp67 had driven 35 um and 6.3 fF to
the timer's ``scan_in[3]`` with a 103 ps edge, and sign-off, whose reference register for the port
budgets lay 9.3 ps later than the flow's, found that path 0.24 ps short. Because a delay cell
gives 10 to 30 ps at FF and the repair stops only once a check is met, the round at FF also takes
out again the hold repairs' own cells on a partition input that keeps more than 16 ps of hold, the
largest first, as long as 8 ps stays. On the top's first layout with lookups that take a held
insert, the pin ``u_timer/scan_in[3]`` had been padded from -24.4 to +37.6 ps of hold and missed
setup by 4.5 ps; 203 cells came out there and setup was met (run record *Seventh pass*).

``scan_en`` has no functional budget, since the functional constraints hold it low, so the checks
above left the top's ``scan_en`` tree free. While a repair times ``scan_en`` as data, every placed
partition's ``scan_en`` pin also gets a setup check of the shift period (4,000 ps) less 30 ps, its
shift-mode budget (the mean register arrival plus the 2,500 ps of a tile or the 2,300 ps of the
timer) and 10 ps. Without it the top's tree had reached the timer's pin 191.5 ps after its budget at
SS, though the whole path met setup by 598.9 ps. The repairs count the shift cycle in cycles of the
functional clock, and the check is set so that the margin comes out the same.

The repairs move cells to the super-low threshold wherever that gains setup, and the top came out at
29.2% of its cells against the limit of 25%. Its final stage therefore moves super-low cells with at
least 200, then 150, 100, 70, 50, 35, 25 or 20 ps of setup slack at SS back to the low threshold, a
batch at a time, moves back again those of a batch that lie on a path left under 15 ps, and stops
once the share is under 22% (``finish_slvt_cap``). The footprints are the same, so the wires stay as
they are. On the final layouts of the tenth pass it took the top from 25.4% to 21.0%.

Budgets by group
~~~~~~~~~~~~~~~~

The one-row budgets had one group for everything the top sends a tile and one for everything the
timer sends it. On the 3:2 layouts a single figure cannot serve both kinds of port in such a group.
The data buses reach a register almost straight from the pin but come over the longest wires, while
the valids and readies travel less far but fan out into control logic. In the tile's old
``from_top`` group the top needed 544.5 ps (``update_deadline[7]`` of ``u_tile_a0``) and the tile
could take no more than 522.1 ps (``probe_valid``). Every input group that mixed the two is
therefore split into its data and its control ports.

The groups are the statements of each partition's functional constraints. Every port is driven by
``BUFx4_ASAP7_75t_L`` in both modes. The timer's outputs are loaded with 5 fF and the tile's with
15 fF, since the top's wires from a tile pin carry up to 13.7 fF. The minimum input and output delay
is 0, except at the scan inputs.

=========== ================= ==================================== ======== ========= ========= =======
partition   group             ports                                func     func min  shift     inside
                                                                   max (ps) (ps)      max (ps)  (ps)
=========== ================= ==================================== ======== ========= ========= =======
rct_tile    ``from_top``      probe and update data (``probe_*``   585      0         1,600     337
                              and ``update_*`` but the valids)
rct_tile    ``top_control``   ``probe_valid``, ``update_valid``,   440      0         1,600     482
                              ``rst_n``
rct_tile    ``static``        ``ecc_flip_mask*``                   550      0         1,600     372
rct_tile    ``from_timer``    ``expire_*`` inputs                  485      0         1,600     437
rct_tile    ``timer_ready``   ``arm_ready``, ``completion_ready``  325      0         1,600     597
rct_tile    ``scan_in``       ``scan_in*``                         755      40        1,835     167
rct_tile    ``scan_en``       ``scan_en``                          held               2,500
rct_tile    outputs           every output                         705      0         1,600     217
                                                                                      (scan_out
                                                                                      1,835)
rct_timer   ``from_tiles``    ``tile_completion_data*``            565      0         1,600     357
rct_timer   ``arms``          ``arm_*``, ``expire_ready*``,        385      0         1,600     537
                              ``tile_completion_valid*`` inputs
rct_timer   ``from_top``      ``top_completion_data*``             570      0         1,600     352
rct_timer   ``top_control``   ``tick_count*``,                     455      0         1,600     467
                              ``top_completion_valid``,
                              ``completion_ready``, ``rst_n``
rct_timer   ``scan_in``       ``scan_in*``                         700      40        1,810     222
rct_timer   ``scan_en``       ``scan_en``                          held               2,300
rct_timer   outputs           every output                         705      0         1,600     217
                                                                                      (scan_out
                                                                                      1,810)
=========== ================= ==================================== ======== ========= ========= =======

The last column is what the partition keeps for itself: from the pin to its first register for an
input (952 - 30 - input delay), and from its clock to the pin for an output (952 - 30 - output
delay). ``scan_en`` is held at 0 in functional mode and has no delay there. In shift mode every
port but ``scan_en`` and the scan ports has 40% of the 4.0 ns period (1,600 ps). The scan ports
take the block's 1,600 ps plus the top's wire as in functional mode (235 ps in the tile, 210 ps in
the timer), because the block's own scan pins already use 40% of the period, and the scan inputs
keep their 40 ps minimum. ``scan_en`` takes the block's 1,600 ps plus the top's ``scan_en`` tree
(900 ps in the tile, 700 ps in the timer), with a minimum of 0. The budgets stand in each
partition's functional and shift SDC and, but for that of ``scan_en``, in the ``[[timing.port]]``
entries of its sign-off configuration.

Derivation on the 3:2 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of ``make derive-budgets`` on the layouts of commit 184dc07 (run record
*Partition budgets on the 3:2 layouts*). The top's side is given at its worst instance and pin,
with the register or partition pin at the far end of that wire and the Manhattan distance between
them on the top's routed layout. The partition's side is given at its worst port. The margins are
those of the budget on each side, at SS.

=========== ================= ============================== ==================== ====== ====== ============================== ======= ====== ======= =========
partition   group             top's worst pin                far end on the top   wire   top    partition's worst              gap     budget top     partition
                                                                                  (um)   (ps)   port, limit (ps)               (ps)    (ps)   margin  margin
=========== ================= ============================== ==================== ====== ====== ============================== ======= ====== ======= =========
rct_tile    ``from_top``      ``u_tile_a0``,                 dispatcher's update  311.3  544.5  ``update_key[11]``, 621.4      +76.9   585    +40.5   +36.4
                              ``update_deadline[7]``         register
rct_tile    ``top_control``   ``u_tile_b1``,                 dispatcher's update  148.3  358.7  ``probe_valid``, 522.1         +163.4  440    +81.3   +82.1
                              ``update_valid``               valid
rct_tile    ``static``        ``u_tile_a0``,                 configuration unit   363.9  514.5  ``ecc_flip_mask[57]``, 589.7   +75.2   550    +35.5   +39.7
                              ``ecc_flip_mask[14]``
rct_tile    ``from_timer``    ``u_tile_a0``,                 timer pin            130.9  401.2  ``expire_valid``, 565.4        +164.2  485    +83.8   +80.4
                              ``expire_slot[0]``
rct_tile    ``timer_ready``   ``u_tile_a0``, ``arm_ready``   timer pin            132.5  238.7  ``completion_ready``, 414.2    +175.5  325    +86.3   +89.2
rct_tile    ``scan_in``       ``u_tile_b0``, ``scan_in[1]``  block pin            110.2  700.7  ``scan_in[3]``, 805.1          +104.4  755    +54.3   +50.1
rct_tile    outputs           ``u_tile_b1``,                 timer pin            128.2  737.2  ``u_tile_a1``,                 -30.6   705    -32.2   +1.6
                              ``arm_deadline[8]``                                               ``arm_deadline[5]``, flat,
                                                                                                706.6
rct_timer   ``from_tiles``    ``tile_completion_data[435]``  ``u_tile_b1`` pin    143.8  505.6  ``tile_completion_data[394]``, +121.2  565    +59.4   +61.8
                                                                                                626.8
rct_timer   ``arms``          ``arm_deadline[50]``           ``u_tile_b1`` pin    128.2  383.1  ``arm_deadline[39]``, 380.8    -2.3    385    +1.9    -4.2
rct_timer   ``from_top``      ``top_completion_data[115]``   dispatcher's         222.1  529.9  ``top_completion_data[25]``,   +80.5   570    +40.1   +40.4
                                                             completion register                610.4
rct_timer   ``top_control``   ``tick_count[7]``              configuration unit   144.2  436.4  ``tick_count[12]``, 472.6      +36.2   455    +18.6   +17.6
rct_timer   ``scan_in``       ``scan_in[3]``                 block pin            106.8  686.0  ``scan_in[2]``, 771.5          +85.5   700    +14.0   +71.5
rct_timer   outputs           ``expire_slot[0]``             ``u_tile_a0`` pin    130.9  704.9  ``completion_data[45]``, flat, +26.5   705    +0.1    +26.4
                                                                                                731.4
=========== ================= ============================== ==================== ====== ====== ============================== ======= ====== ======= =========

For an output both figures are output delays: the top's is the least output delay that its side
needs, and the partition's the largest that it meets.

The timer's layout with scan inputs at 730 ps and outputs at 720 ps came out 14 ps short on both
(``expire_slot`` registers behind late clock gates and ``scan_in[3]``), so those two budgets were
moved to 700 and 705 ps, which leaves the top 14.0 ps and 0.1 ps of the figures above.

Take the tile's ``from_top`` group as an example. ``update_deadline[7]`` of ``u_tile_a0`` comes from
the dispatcher's update register for that tile, 311.3 um away at the west end of the strip, and
reaches the pin 544.5 ps after the tile's mean clock at SS. Timed alone, the tile's worst port of
the group is ``update_key[11]``, which can arrive as late as 621.4 ps, since its path to the first
register takes 922 - 621.4 = 300.6 ps. The gap is 76.9 ps, and half of it puts the budget at
544.5 + 38.5 = 583.0 ps, which rounds to 585 ps. The top keeps 40.5 ps and the tile 36.4 ps.

The longest wire of a group is not always the one that sets its budget, since the worst arrival
can come from a shorter wire with slower cells on it. The table below gives each group's longest wire over every instance and the top's side on it. For
example, ``ecc_flip_mask[30]`` of ``u_tile_a0`` runs 381.7 um from the configuration unit and
arrives 437.4 ps after the tile's clock, 112.6 ps inside the 550 ps budget, while
``ecc_flip_mask[14]``, 363.9 um away, arrives at 514.5 ps.

=========== ================= ================================================ ======= ======= =======
partition   group             longest wire (um, instance, pin, far end)        top     budget  inside
                                                                               (ps)    (ps)    (ps)
=========== ================= ================================================ ======= ======= =======
rct_tile    ``from_top``      353.3, ``u_tile_a0``, ``update_context[27]``,    396.7   585     +188.3
                              dispatcher's update register
rct_tile    ``top_control``   218.8, ``u_tile_a0``, ``update_valid``,          287.3   440     +152.7
                              dispatcher's update valid
rct_tile    ``static``        381.7, ``u_tile_a0``, ``ecc_flip_mask[30]``,     437.4   550     +112.6
                              configuration unit
rct_tile    ``from_timer``    131.0, ``u_tile_a0``, ``expire_valid``, timer    263.8   485     +221.2
                              pin
rct_tile    ``timer_ready``   151.7, ``u_tile_b1``, ``completion_ready``,      230.0   325     +95.0
                              timer pin
rct_tile    ``scan_in``       268.5, ``u_tile_a0``, ``scan_in[3]``, block pin  682.7   755     +72.3
rct_tile    outputs           378.6, ``u_tile_b1``, ``result_id[3]``,          572.6   705     +132.4
                              dispatcher's join register
rct_timer   ``from_tiles``    151.6, ``tile_completion_data[384]``,            468.6   565     +96.4
                              ``u_tile_b1`` pin
rct_timer   ``arms``          151.9, ``tile_completion_valid[3]``,             349.0   385     +36.0
                              ``u_tile_b1`` pin
rct_timer   ``from_top``      226.8, ``top_completion_data[127]``,             504.1   570     +65.9
                              dispatcher's completion register
rct_timer   ``top_control``   157.0, ``tick_count[3]``, configuration unit     370.9   455     +84.1
rct_timer   ``scan_in``       106.8, ``scan_in[3]``, block pin                 686.0   700     +14.0
rct_timer   outputs           191.7, ``old_deadline_stash[1]``, dispatcher's   300.2   705     +404.8
                              stash register
=========== ================= ================================================ ======= ======= =======

Two groups cannot be split so that both sides meet, although every whole path across them passes
by +63.0 ps or more in the flat timing.

* The timer's ``arms`` group. The top brings ``arm_deadline[50]`` from ``u_tile_b1`` at 383.1 ps,
  and the timer alone can take ``arm_deadline[39]`` no later than 380.8 ps. The budget of 385 ps
  gives the top +1.9 ps and leaves the timer 4.2 ps short at that port. The next layout of the timer
  must repair it against this budget.
* The tile's outputs into the timer. In the flat timing the tile's arm outputs reach their pins up
  to 215.4 ps after its clock (``arm_deadline[5]`` of ``u_tile_a1``), 49 ps later than the tile
  alone shows. The tile's port cell there is a delay cell (``HB1xp67``), which in the flat timing
  drives the top's unbuffered wire and the timer's input, 13.7 fF with a 222 ps edge, where the
  constraints assume 5 fF. With
  the timer's 385 ps and the flat delay of the wires between the two pins, the tile's arm outputs
  would have to leave by 184.8 ps (``arm_deadline[8]`` of ``u_tile_b1``), 30.6 ps before the flat
  timing has them. The budget of 705 ps (217 ps from the clock) keeps the tile's flat side at +1.6
  ps, which the check judges, and leaves the top's wires into the timer 32.2 ps short of what they
  take today. A buffer at the tile's end of each such wire would move that delay from the tile's
  side of the pin to the top's.

Hold keeps its minimum delays. In the flat timing at FF the earliest arrival at any non-scan input
is 20.2 ps after the receiving clock (``expire_slot[9]`` of ``u_tile_b0``) and at a scan input
44.6 ps, against the minimums of 0 and 40 ps. Timed alone at FF, every port group of both
partitions holds with the budgets above, by +7.9 ps or more in functional mode and +7.4 ps or more
in shift mode.

Checking the split
~~~~~~~~~~~~~~~~~~

``make check-budgets`` holds every placed instance to these budgets on the flat timing of the
assembled block. For each instance, in its orientation, and each group it splits every path at the
partition pin: the pin's arrival against the budget is the sender's margin, and the pin's required
time against the budget is the receiver's, so the two add up to the flat slack. It judges the
sender and the whole path, setup at SS and hold at FF, in both modes, and fails a group that has no
timed path. The receiver's figure is shown only, because it charges the receiving level with the
whole early-to-late spread of its clock (70 ps in a tile at SS), where that level's own sign-off
credits the part that its launch and capture registers share. The receiving side is held instead
by each partition's own sign-off against the same budgets, with the driver and load above.

On the layouts of commit 184dc07 every one of the 34 instance groups passes in both modes. The
smallest sender margins are +1.6 ps (outputs of ``u_tile_a1``) and +1.9 ps (``arms`` of
``u_timer``), and the smallest whole-path slack is +63.0 ps. The worst paths across each instance's
edge in the flat timing are in the run record *Flat timing of the assembled block*.

Outline at RTL freeze
---------------------

The specification fixes the outline at RTL freeze from a starting utilization of 62% in both
partitions. We take starting utilization as the floorplan check measures it: the standard-cell area
of the synthesized netlist over the core area beside the macros, where the core is the die less
1.08 um on each side and the SRAMs' pin channels count as core. The measured areas are these.

=========== ============= ================ ========================================
level       synthesized   synthesized      macros (um2)
            cells         cell area (um2)
=========== ============= ================ ========================================
rct_tile    34,213        5,784.0          11,235.8, 8 SRAMs
rct_timer   32,216        4,805.6          6,086.1, 4 SRAMs and 2 register files
rct_top     67,587        10,487.8         5 partitions
=========== ============= ================ ========================================

The synthesized area is that of ``build/LEVEL/synth/LEVEL.v`` with the cell sizes of the LEF views,
as the floorplan check counts it, from the synthesis of the RTL frozen at commit 8961ac9. The macro
area is that of the LEF outlines (16.72 x 84.00 um for the SRAM, 8.36 x 28.00 um for the register
file).

The die can be at most about 456 um wide. At 130,000 um2 and 1.6:1 the width is
sqrt(130,000 x 1.6) = 456.1 um, and a wider die would have to be flatter than 1.6:1 to stay within
the area. Four tiles of two facing pairs each, the timer, four channels and the edges must fit in
that width.

1. Tile width. A row of two facing pairs is 4 x 16.72 + 2 x 11.34 = 89.56 um, and with the core
   margins 91.72 um. We round up to 91.752 um (3,823 half M5 pitches of 0.024 um), so that a copy in
   MY keeps its pins on the top's M5 tracks. The core is 89.592 um wide.
2. Tile height. At 62% the tile needs 5,784.0 / 0.62 = 9,329.0 um2 beside its SRAMs, so a core of
   9,329.0 + 11,235.8 = 20,564.8 um2 and 229.54 um. In whole rows of 0.27 um, 850 rows (229.50 um)
   give 5,784.0 / (89.592 x 229.50 - 11,235.8) = 62.0%. The tile is 91.752 x 231.66 um, and its two
   SRAM rows (168 um) leave 61.5 um of core height for the logic bands.
3. Timer height. The timer is as tall as the tile, so that the strip below the partitions is
   straight, with a core 229.50 um tall.
4. Timer width. At 62% the timer needs 4,805.6 / 0.62 + 6,086.1 = 13,837.1 um2 of core, which at
   229.50 um is 60.29 um wide. With the margins and rounded to the M5 pitch, the timer is 62.448 um
   wide and 4,805.6 / (60.288 x 229.50 - 6,086.1) = 62.0% full. A facing pair of wheel SRAMs
   (44.78 um) fits that width, with 15.5 um beside it.
5. Timer ports. The timer has 1,021 ports. On every other M5 track (0.096 um), as the tile takes
   them, they would need 98.0 um of edge and a timer 100 um wide. The die would then be
   488.6 um wide and, at 130,000 um2, at most 266 um tall, an aspect of 1.84:1. So the timer's ports
   take every M5 track instead, 1,021 x 0.048 = 49.0 um. Between its core margins the edge has 1,096
   tracks clear of the M5 straps, and the ports span 55.3 um of the 62.448 um edge.
6. Die width. Four tiles, the timer, four channels of about 4.2 um and 2.16 um at each edge give
   2 x 2.16 + 4 x 91.752 + 62.448 + 16.824 = 450.60 um, once every origin is on the 0.048 um grid.
7. Strip and die height. The top's 10,487.8 um2 of synthesized logic, grown by a quarter in layout
   as the top of the one-row floorplan grew (from 10,476.5 to 13,136.2 um2), needs about 20,200 um2
   at 65%, which over the 448.4 um width of the core is 45 um of rows. The strip also carries every
   wire between the partitions' ports, so we
   give the die 284.88 um of height, which puts the partitions' origins at y = 51.024 um on the
   0.048 um grid (2.16 + 231.66 + 51.024 = 284.844 um) and keeps the die under 130,000 um2 and the
   aspect under 1.6:1.
8. Die. 450.6 x 284.88 um, 128,367 um2, an aspect of 1.58:1 with the long side south. The layout
   then showed the strip too short for the wires along it, and the die became 312.96 um tall
   (141,020 um2, 1.44:1), with the partitions' origins at y = 79.104 um (`Floorplan`_).

======================= ================================== ==================================
item                    before (commit d6a3422)            at 62%, two SRAM rows
======================= ================================== ==================================
tile                    181.44 x 123.12 um, 55.3%          91.752 x 231.66 um, 62.0%
timer                   129.6 x 129.6 um, 47.3%            62.448 x 231.66 um, 62.0%
channels                4.20, 11.90 and 11.71 um           4.200, 4.200, 4.224 and 4.200 um
top logic               center column, 153.22 x 123.07 um  strip, 448.44 x 51.02 um
die                     520.56 x 254.88 um, 132,680 um2,   450.6 x 284.88 um, 128,367 um2,
                        2.04:1                             1.58:1
======================= ================================== ==================================

The earlier outlines were enlarged because global routing overflowed at 62 to 63%, with eight
SRAMs' pins in four channels feeding one 38 um band of logic and the timer's interfaces entering its
south part. The new tile gives each bank a row and a band of its own, and the timer keeps its ports
on a band of port logic away from its wheel. The run record *Floorplan at 3:2* gives the global
routes of the new partitions and what is still open.

Layout adds area to the synthesized cells. ``scripts/area_growth.tcl`` splits the growth by cause
on the final layouts of the one-row floorplan (the layouts of the second pass, commit c72cdbc) and
of the new tile (``make rct_tile-final`` at commit ec131ef, and with the SRAMs clocked ahead of
their registers at commit 5c67923).

============================= ================= ================= ================= =================
cause (um2, share of          tile, one row     timer, one row    tile, two rows    tile, two rows,
synthesized area)                                                                   SRAMs led
============================= ================= ================= ================= =================
scan flops                    761.3, 13.2%      596.0, 12.4%      761.3, 13.2%      761.3, 13.2%
clock tree                    445.3, 7.7%       355.3, 7.4%       471.1, 8.1%       471.1, 8.1%
hold cells on macro inputs    60.7, 1.0%        41.7, 0.9%        66.9, 1.2%        2.5, 0.0%
other hold cells              143.4, 2.5%       171.5, 3.6%       117.7, 2.0%       121.5, 2.1%
port buffers                  52.2, 0.9%        69.8, 1.5%        46.1, 0.8%        46.6, 0.8%
other buffers                 337.3, 5.8%       271.0, 5.6%       347.6, 6.0%       353.5, 6.1%
sizing and remapping          28.3, 0.5%        31.5, 0.7%        14.7, 0.3%        24.1, 0.4%
total growth                  1,828.5, 31.6%    1,536.7, 32.0%    1,825.4, 31.6%    1,780.6, 30.8%
============================= ================= ================= ================= =================

Scan, the clock tree and setup buffering make most of the growth. Hold cells on the SRAM inputs
were 1,098 small delay cells but only 1.2% of area, and clocking the SRAMs ahead of their registers
(`Clocking`_) takes them to 43 cells.

RTL freeze
----------

The RTL is frozen at commit 8961ac9, the last change to ``rtl/`` (the class timeout registers of the
configuration unit written one case item at a time, so that every reader of the RTL sees the same
logic). Every level is synthesized, laid out and run through sign-off from that RTL. A later change
to the RTL needs a reason from a sign-off report, a review finding or a failing test, and its commit
says which.
