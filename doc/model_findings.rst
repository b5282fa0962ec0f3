Protocol model findings
=======================

The correlation table keeps every entry findable while it moves between the in-flight list, the
tables, the displacement stash and the timeout wheel. We checked that protocol with two small Murphi
models before the dispatcher, the mover and the tile update logic are written. The message model
follows the messages between dispatcher, stash and mover, bank tiles and timer. The pipeline model
follows one bank of a tile cycle by cycle on one row. Both are checked exhaustively with rumur, and
``make model`` runs them (see Running the models). This page says what each model covers, what it
found, and which rules we had to decide because the design specification does not state them.

Every counterexample below was fixed in the model, and the model passes with the fix. The last two
were shown by taking a rule of the design specification out of the model for one run. Each fix is a
change that the design specification and the RTL must take over, and each counterexample is written
as a directed test for the testbench.

Message model
-------------

The model holds two tables with one slot per bucket. Every key hashes to bucket A0 in table A and
bucket B0 in table B, so two keys already collide in both tables and a third live key forces a
displacement. Each table is one tile. The dispatcher has the shell's insert register in front of
it, the in-flight list, the stash, the bucket locks and the join table. The timer holds one wheel
entry a slot with its generation and deadline.

An insert is compared with the in-flight list as it enters it, so only older inserts can refuse
it. It then sends both finds in one step, and only when both of its buckets are unlocked, both
update channels have room and no probe of either bucket waits in its probe channel. Both locks are
taken in that step, and the key is compared once with the stash entries that hold their context.
No find goes out while a pending stash entry carries the key. This is the insert path of the design
specification (Top level).

In the shell run the shell also has a lookup register, so a lookup can be held between the pins
and the dispatcher for any number of steps, which stands for completion backpressure. The model
records which of the two registers was accepted in an earlier cycle, which is what the shell's
order marks tell apart, and a rule accepts a lookup and an insert in one cycle. An insert waits
while an older lookup of its key is held. A lookup never waits for an insert. When the held insert
has its key and is not younger than the lookup, the lookup takes it in some step while it is held,
and it is never dispatched past an insert that it could take. The taken insert is dropped from the
shell, and the lookup completes as matched with it when it is dispatched, without a look at the
in-flight list, the stash or the tables. An insert accepted in the lookup's own cycle is taken as
well, because its order mark is clear, and the interface leaves that case free. Requests of other
keys pass each other. In the other runs a lookup goes to the dispatcher in the cycle it is
accepted and takes a held insert of its key in that step.

Inputs can stop in any state and start again once every request has completed. After they stop no
request is accepted, so a state in which requests are left but no rule can fire is a deadlock, and
rumur reports it as a stuck state.

Channels follow the design specification (Operations and messages). Each channel is a FIFO, and
different channels are not ordered with each other. Every tile has an update channel for finds and
puts and a probe channel for probes, each two entries deep like the dispatcher's port and skid
registers. The tile takes the head of either channel in a step of its own and performs it in that
step, so it performs a bucket's operations in arrival order. It can leave an update in its channel
for any number of steps, which stands for ``update_ready`` held low, and it never takes one while
the reply has no room or while an expiry of the slot would wrap. The reply channel carries put
replies, and the old-deadline channel runs from the timer to the dispatcher. Every message is
checked against the state of its receiver, and a message that the receiver does not expect is an
error.

A lookup is compared with the in-flight list first and with the stash only when the list misses.
A pending stash entry may carry a victim that has already left while a newer insert of its key
waits in the list, and that insert is the one the lookup must find.

The dispatcher holds a lookup while a ``put`` of its key, or a hinted ``put`` whose victim has its
key, is second in the update channel of one of its tiles, or first and not taken by the tile in the
lookup's cycle. Any other ``put`` does not hold it. The tile can take such a ``put`` in the step in
which the lookup is dispatched, and the lookup's probes then wait in their channel until a later
step. That step stands for the cycle by which the ``put`` reaches the tile ahead of the probe in the
RTL. A ``put`` and an insert's finds are held while a probe of their bucket waits in the probe
channel. The dispatcher never sends a lookup together with a ``put`` or an insert's ``find`` of one
bucket in the same cycle, and the model sends them in two steps, in either order. Without a shell
lookup register a lookup that would be held is not accepted until it can go.

Since the two channels of a tile are taken in any order, a probe and an update that would arrive in
one cycle are performed in either order, and the model passes without the tile's rule of update
before probe. The holds keep a ``put`` and a probe of one bucket from arriving in the same cycle,
so that rule is a second line of defense, which we show below with the probe path shortened.

A deadline is not a number in this model. Each entry's deadline is a reference to the entry itself,
and any armed wheel entry or stash entry may expire at any time. That covers every order in which
timeouts can meet other requests, and it lets the model check that an entry only ever expires by
its own deadline. Stored generations are kept relative to the slot's current generation, which
renames values without changing behavior and keeps the state count down.

The model checks these properties in every reachable state:

* Every accepted insert ends in exactly one completion (matched, timed out, or refused as a
  duplicate), and a refused insert had an earlier copy of its key live when it was accepted that no
  lookup accepted before it consumes.
* Every live insert is held somewhere: in the shell, in the in-flight list, in a table slot, in
  the stash, in a ``put`` on its way to a tile, or by the lookup that took it in the shell. A
  dropped insert is therefore completed by the lookup that took it and by nothing else.
* A lookup ends unmatched only if every insert of its key accepted before it has already completed.
* A lookup never matches an insert of its key accepted in a later cycle.
* Of two lookups of one live key, the first accepted matches and the later one is unmatched: a
  lookup is not owed an entry that an earlier lookup in progress is owed, and never matches one.
* No key has two copies among the table slots, the stash entries that hold a context and the puts
  in transit.
* The stash never holds an entry whose key is also in a table, and neither holds a completed entry.
* An expiry or a stash timeout removes an entry only by that entry's own deadline.
* Once inputs stop, no state with a live request or a lookup in progress is stuck. In the repeats
  and pairs runs, also from every state all requests can complete (a rumur liveness property).

Models before commit 8664a29 had no input stop. Inputs were always open, so in a state where two
inserts wait on each other's locks a new lookup could still be accepted, and rumur's stuck-state
check did not fire. The liveness property did not catch such a deadlock either, because a new
lookup of a waiting insert's key matches it in the in-flight list and cancels it, which releases
its locks. Those models therefore never
checked deadlock of the insert path. We showed this with the broken variant of counterexample 8
and the stop rule disabled as well: on commit aea770f the pairs run then passes, liveness included,
with 2,870,343 states in 75 s, where the same variant with the stop deadlocks after 3,236 states
(see Running the models).

The model runs in six sizes, so that each run ends within ten minutes on four threads. The
figures are those of ``make model`` on commit 4c16ead, which added the checks of two lookups of one
key and of repeats. The column before gives the states of commit aea770f, which gave each tile its
own update and probe channels. The time is that of the verifier alone, without generating and
compiling it. Layout and sign-off runs shared the machine, so times vary between runs (the main run
took 264 s for the same states on a quieter machine and 476 s here). The limit of a run was 300 s
until the main run, with the checks of commit 4c16ead, reached it on a busy machine without
exhausting its states, and is now 600 s.

===================== ================================================ ============ ============ ======
run                   size                                             states       states       time
                                                                       before
===================== ================================================ ============ ============ ======
messages              3 keys, 1 lookup ID, 1 list entry, 1 stash       20,074,752   18,755,112   476 s
                      entry, up to 3 live entries, chains of one move
messages_lookups      as above with 2 lookup IDs, victims parked at    16,914,186   14,547,052   378 s
                      once, one update and two messages in all
                      waiting for a tile
messages_repeats      1 key inserted up to twice, 2 list entries,      536,448      315,700      14 s
                      2 lookup IDs, up to 2 live entries
messages_shell        as messages with a shell lookup register,        15,455,904   14,877,508   278 s
                      victims parked at once
messages_lookup_moves as messages with 2 lookup IDs, one update, one                11,021,170   267 s
                      probe and two messages in all waiting for a
                      tile
messages_pairs        2 keys, 2 list entries, up to 2 live entries     1,191,782    1,083,302    41 s
===================== ================================================ ============ ============ ======

Every earlier run now reaches fewer states, because the new holds take orders away. The find hold
matters most where a key can be inserted again, and the repeats run lost two fifths of its states
(359,684 with the holds alone, 315,700 once a consumed copy no longer makes a repeat).
The lookup moves run adds the mover to two lookup IDs. With the channels of the lookups run it had
explored 18.4 million states after 294 s and was not done, and with one probe a tile it passes.
Repeated inserts together with displacement did not fit at any size we tried. With two copies,
chains of one move, one update and one probe waiting for a tile, the search had explored 22.3
million states after 300 s and was not done, and with a probe channel of two entries it had
explored 47.7 million after 600 s. With room for one message a tile it reached 21.2 million states
in 300 s, and without moves 22.4 million. Those sizes are not part of ``make model``.

The separate channels add the orders in which a tile takes probes and updates, and the room of two
more messages a tile. The main run grew from 94 s to 246 s on the same machine. The lookups run with full channels had
explored more than 36 million states when we stopped it after eight minutes. Neither probes kept
in dispatch order with the updates (30.5 million states, 414 s) nor an update channel of one entry
(30.3 million, 391 s) brought it within the limit. With the update channel cut to one entry and at
most two messages waiting for a tile in both channels together, which was the room of the single
channel before, it passed in 209 s.

Ordering rule 10 used to hold a lookup in the shell behind an older insert of its key. Now the
lookup takes that insert, and we ran the five sizes with both versions of the model on the same
machine. The main and pairs runs reach the same states as before. In them a lookup that takes an
insert completes in the same step, which leads back to the state before the insert was accepted,
so only the count of rules fired grows. The lookups, repeats and shell runs reached 11,154,778,
135,386 and 7,850,832 states before. They gain states because there a lookup can take an insert
while another lookup or an earlier copy of its key is in progress, or, in the shell run, carry the
taken insert for several steps.

Each part of the rule fails at once when it is taken out of the shell run (see Running the models
for the edits). A lookup dispatched past a held insert that it could take completes unmatched, and
the check that a lookup finds every insert accepted before it fails after 128 states. A lookup that
also takes an insert accepted in a later cycle fails the check that it never matches a later
insert after 73 states. A lookup that drops its taken insert without completing with it fails the
check that every live insert is held somewhere after 39 states.

The model leaves out:

* SEC-DED errors, hash seeds and the configuration unit, counters and reset.
* The completion merge, its queue and completion backpressure.
* Tick arithmetic and sweep windows, since any armed deadline may expire at any time.
* The delay of the arm channel (an arm is written in the cycle of its put) and of find replies
  (taken by the dispatcher in the cycle the tile answers). An expiry or a lookup that races with
  them has the same effect a little earlier or later.
* Reordering of operations on other buckets within a bank queue, more slots per bucket and more
  tiles per table.
* Move chains longer than one move, and more than one stash entry in use. Three live entries in
  two slots displace only one entry at a time.
* Repeated inserts together with displacement. No size that the constants allow exhausts within
  the limit (see the figures above). A key that is inserted again after it has completed still
  meets a swap in the main run.
* A shell that holds more than one request of a stream. The shell run holds one lookup and one
  insert, so a second lookup is accepted only after the first has been dispatched, and that run
  has no mover finds. The RTL holds up to three of each and lets an insert wait while an older
  lookup is held and one held lookup, of any age, has its key. With one held lookup that is the
  key-specific order of the model. The marks and counts that keep the order with more held
  requests are left out, and so are the choice of the oldest of several held inserts of the
  lookup's key and a dropped insert that leaves the insert stages in its turn. The model drops a
  taken insert from its register at once. Kept there, it would only hold back later inserts, which
  the engine can do anyway.
* The timing of the channels. The model takes it as given that a ``put`` which the tile takes in a
  lookup's cycle reaches the tile at least one cycle ahead of the lookup's probe, which holds in the
  RTL because the probe is first registered in the dispatcher's probe channel. Neither model checks
  it. The pipeline model covers a ``put`` that reaches the bank a cycle ahead of a probe of its row.
* The other reasons for ``update_ready`` low (a refused expiry, four cycles of expiries), which the
  model covers only as updates left in the channel, and the port grants of the dispatcher. An update
  goes out whenever its channel has room.
* A probe that passes a ``put`` of another key into a bucket with more slots. With one slot a bucket,
  such a ``put`` is either hinted, and its victim is already in the stash, or placed into an empty
  slot. With more slots the other entries stay where they are, which the model does not show.
* Two in-flight inserts together with displacement. The pairs run has two keys and two live
  entries, which fill the two slots without a move.
* Two lookup IDs together with a second update in a channel. The lookups and lookup moves runs
  keep one update and at most two messages waiting for a tile, so a lookup held behind a ``put``
  that is second in the channel is checked in the other four runs only. The lookup moves run also
  keeps one probe a tile, so with the mover two lookups never wait in one probe channel together.
* The liveness property in every run but the repeats and pairs runs. Its pass after the search
  takes longer than the limit at their size, so they check deadlock as stuck states only, which
  leaves out a cycle of states that never completes its requests.

Pipeline model
--------------

The pipeline model follows one bank on one row of two slots. An operation waits in the bank queue,
reads the SRAM when it gets the port, spends one cycle in the correction stage, and reaches the
modify stage two cycles after its read. The modify stage takes the newest value of the row from the
in-flight window if an earlier operation changed the row after this operation read it, and
otherwise the data that it read. A changed row goes into a write queue of two entries and is written
when it gets the port. In every cycle the port serves one read of this row, one write, or an access
of another row of the bank, chosen freely, except that a full write queue must write.

Up to three operations arrive, one a cycle or with gaps. They are probes (a match deletes its slot),
finds, puts with and without a hint, and expiries. Each arrival is also applied to a reference row in
arrival order. At the modify stage the model checks that the reply and the row equal the ones of
that sequential order, and when the pipeline has drained it checks the SRAM row against the
reference.

With forwarding only to the SRAM read (the hazard of two matches in one row), the model fails at
once. With forwarding up to the modify stage and the window release below, it passes.

=================== ======================================================== ============ ======
run                 size                                                     states       time
=================== ======================================================== ============ ======
pipeline            1 row of 2 slots, 3 operations, write queue of 2         235,806      3 s
=================== ======================================================== ============ ======

The insert path and the shell order do not reach the pipeline model, which sees a find as one
more read-modify-write of its row whichever cycle it arrives in. It is unchanged and was run again
with the others.

The pipeline model leaves out the SEC-DED correction itself (the correction stage only adds its
cycle), operations on other rows except as port cycles, the separate scheduling of slot and context
SRAMs, rows of four slots, and the order of a probe, an update and an expiry that arrive in one
cycle.

Counterexamples
---------------

Each entry gives the sequence that broke the model, the outcome that the interface specification
requires, and the fix. The keys ``K0``, ``K1`` and ``K2`` share bucket A0 in table A and bucket B0 in
table B. In a top-level test such keys are found by hashing candidate keys with the reset seeds.

**1. A lookup overtakes an insert that waits in front of the dispatcher.** An insert of ``K0`` is
accepted, but the dispatcher does not take it yet (the in-flight list is full, or the insert stream
waits behind a configuration write). It stays in the shell's ingress or hash register. A lookup of
``K0`` accepted in the next cycle reaches the dispatcher, finds ``K0`` neither in the in-flight list
nor in the stash, misses in both tables and completes unmatched. The interface requires a match.
Fix: ordering rule 10. The lookup takes the oldest insert of its key that was accepted before it
and is still held in the shell, and completes as matched from the top with that insert's wake
context. The taken insert is dropped and gives no completion of its own. The first fix held the
lookup in the shell behind the insert, and the model passes with either. Test: write a timeout
class register, then insert ``K0`` and look it up in the next cycle, and repeat with the in-flight
list held full. The lookup must match with the insert's wake context. No other completion of
``K0`` may follow, neither a timeout nor a refusal (``DUPLICATE`` unchanged), and a second lookup of
``K0`` is unmatched.

RTL: handled. ``rct_top_ingress`` offers the lookup with ``lookup_taken`` and the insert's wake
context where an insert of its key with a clear order mark is held in the insert skid buffer or
hash register, and marks that insert cancelled. ``rct_top_dispatch`` completes such a lookup
through its hold register without a compare. The first fix held the lookup in the shell.

**2. A repeated insert refuses the original one.** Insert ``I1`` of ``K0`` and then insert ``I2`` of
``K0`` are accepted while another insert holds both buckets, so both wait in the in-flight list.
``I1`` sends its finds first and its compare with the in-flight list sees ``I2``, so ``I1`` is
refused. The interface requires ``I2`` to be refused and ``I1`` to stay live. Fix: the compare at the
find cycle considers only in-flight inserts accepted before this one, so the list keeps the age of
its entries. Test: insert ``K1``, then ``K0`` twice in consecutive cycles. Expect one unmatched
completion with the second insert's wake context, ``DUPLICATE`` incremented, and a later lookup of
``K0`` matched with the first insert's wake context.

RTL: not present. An insert is compared with the in-flight list as it enters the list, where only
older inserts can be, and a repeat is marked refused there (``rct_top_dispatch_list``). The compare
in the find cycle covers only the stash.

**3. A probe overtakes a put on the way to the same tile.** An insert of ``K2`` finds both buckets
free and sends its put to table A, which frees its in-flight entry. Table A's tile holds
``update_ready`` low but takes probes. A lookup of ``K2`` dispatched in the next cycle reaches the
tile before the put, misses in both tables and completes unmatched. Fix: a tile takes probes and
updates in dispatch order. The dispatcher sends no probe to a tile while an earlier update to it
waits for ``update_ready``, and a probe and an update sent in one cycle are performed update first.
Test: in a dispatcher testbench with tile stubs, hold ``update_ready`` of one tile low after a put,
send a lookup of the put's key and check that no probe leaves before the put. At the top level, fill
one bank's queue with a burst of inserts and look up the last one in the cycle after it is
accepted. The lookup must match.

Before commit aea770f the model sent probes and updates through one channel a tile, which gave the
dispatch order by construction. It now has the two channels and the holds of the present design,
and the case above returns as soon as the hold is taken out (see Running the models).

RTL: not present. The dispatcher holds a lookup while a put of its key, or a hinted put whose victim
has its key, is second in the update channel to one of its tiles, or first with ``update_ready``
low, and a put or an insert's find while a probe of its bucket waits or is dispatched in the same
cycle (``rct_top_dispatch``). The tile orders same-cycle arrivals update first
(``rct_tile_schedule``).

**4. An old deadline reaches a stash entry that was already freed.** ``K2`` sits in A0 and ``K0`` in
B0. An insert of ``K1`` finds both buckets full and sends its put to A0 with the hint ``K2``, which
allocates stash entry 0 as pending. A lookup of ``K2`` marks the entry. The swapped reply arrives,
the lookup completes matched with ``K2``'s context, and the entry is freed. The old-deadline message
for entry 0 arrives after that, to a free entry or to one that already holds the next victim, which
would then time out by ``K2``'s deadline. The same happens to a lookup that hits an entry with its
context before its deadline has arrived, and to an entry freed while its mover find is still out,
whose find reply then meets a free entry and whose bucket lock is never released. Fix: a stash entry
whose victim has left (matched, timed out, or gone before the swap) stays allocated until its old
deadline and its find reply, where one is still on its way, have arrived. Lookups and the duplicate
compare ignore such an entry. Test: the sequence above, then displace another entry through the
same stash index. Expect one matched completion for ``K2``, no timeout for ``K2``, and the second
victim timing out at its own deadline.

RTL: not present. A stash entry whose victim has left is marked gone, hidden from lookups, the
duplicate compare and the mover, and freed only when its old deadline and any find reply have
arrived (``rct_top_dispatch_stash``).

**5. A pending stash entry refuses an insert of a key that is no longer live.** ``K2`` sits in A0
with a short timeout and ``K0`` in B0. An insert of ``K1`` finds both buckets full. ``K2`` times out
and its slot is emptied. The engine inserts ``K2`` again. The insert of ``K1`` sends its put to A0
with the hint ``K2``, so a pending stash entry carries ``K2``. The new insert of ``K2`` sends its
finds, its compare with the stash sees ``K2``, and it is refused. The put then finds A0 free and is
placed. The new ``K2`` was not a repeat of a live key. Fix: the duplicate compare counts only stash
entries that hold their context, and an insert does not send its finds while a pending stash entry
carries its key. Until the swap's reply it is not known whether that key is still live, so the
insert waits, after which the entry either holds ``K2`` (a true repeat) or is freed. The model
checks the first half. The second half covers a true repeat that meets a swap, which the model does
not reach because its runs do not combine repeats with displacement. Test: insert ``K2`` in timeout class 0 and ``K0``, insert ``K1``,
and insert ``K2`` again as soon as its timed-out completion appears. Expect the second ``K2`` placed
and a later lookup of it matched.

RTL: not present, both halves. The duplicate compare counts only stash entries that hold their
context, and an insert's finds wait while a pending stash entry carries its key
(``rct_top_dispatch_stash``).

**6. A late expiry deletes a newer entry after the generation wraps.** An entry in A0 is matched by
a lookup, and the wheel still holds its deadline. The scan later sends an expiry with the old
generation. The expiry waits in the channel to the tile while A0 is written four more times, so
the 2-bit generation is back at the value that the expiry carries. The expiry then deletes the
fourth entry, which times out early. Fix: an expiry must reach its bank queue before its slot can
be written three more times. The tile takes expiries ahead of new updates at its input, so that
``expire_ready`` is never held low by update traffic for more than a few cycles. Each write of one
slot needs a find and a put under the bucket lock, so three writes take at least three round trips
through the tile. Test: in a tile testbench, keep updates to one bank arriving every cycle while an
expiry is offered, and check that the expiry is accepted within four cycles. At the top level,
match an entry, then insert and match entries of the same bucket at full rate while its stale
deadline passes. Expect no early timeout.

RTL: fixed in ``rct_tile``. Update traffic never filled the tile's expiry queues, but an expiry
could wait at the port while completions backed up, or behind a backlog in the timer, while updates
still passed it. The tile now holds ``update_ready`` low while an expiry is refused and while its
port has carried an expiry in four cycles in a row.

**7. The window lets a row go while its write still waits.** Pipeline model, row with ``K0`` in slot
0. Cycle 0: probe P1 of ``K0`` arrives. Cycle 1: P1 reads. Cycle 3: P1 matches, deletes slot 0, and
its row write waits in the write queue while the port serves other rows. Cycle 5: probe P2 of ``K0``
arrives. Cycle 6: P2 reads the SRAM, which still holds ``K0``. Cycle 7: the write is performed, and
the window entry, four cycles old, is dropped. Cycle 8: P2 finds nothing in the window, matches
``K0`` again from its own read, and sends a second matched completion. Fix: a row leaves the window
only after its newest value has been written and two more cycles (the distance from the SRAM read
to the modify stage) have passed, not after a fixed number of cycles from the modify stage. Test:
in a tile testbench, match a key, keep the bank busy with reads of other rows so that the write
waits, and probe the same key again. Expect one hit and one miss.

RTL: not present. A bank writes a changed row in the cycle after its modify stage, ahead of any
read, so it has no write queue, and its two window rows cover every operation that read the old row
(``rct_tile_bank``).

**8. Two inserts of keys that share both buckets lock one bucket each.** This one was shown with
the pair rule broken for one run, and the committed model keeps the pair. In the broken variant an
insert may also send each find as a step of its own, in either order. In the pairs run an insert
of ``K1`` is accepted and enters list entry 0, and an insert of ``K0`` is accepted. Inputs stop, and
``K0`` enters list entry 1. Entry 0 sends its find to table A and locks A0, and entry 1 sends its
find to table B and locks B0. Both tiles answer, entry 0 waits for B0 and entry 1 for A0, and no
rule can fire, so rumur reports a deadlock after 3,236 states. The steps are in Running the models.

Fix: the pair rule of the design specification (Top level). An insert sends both finds in one
cycle and only when both buckets are unlocked, so it never holds one lock while it waits for the
other. Locks taken in table order would also avoid the deadlock, but that version of the RTL
accepted fewer inserts (the run record of the insert rate has the figures).

Test ``inserts_share_pair`` of the top-level bench covers this case: 24 rounds of two inserts whose
keys share both buckets, with the buckets empty, full in table A or full in both tables, 0 to 3
cycles apart, behind a third insert that holds one of the two locks. From round 12 on the pair
takes the one-tick class and must time out, because a lookup would match an insert stuck in the
in-flight list and so hide the deadlock (run record of the update-path tests). It passes on the
RTL of commit b5066ec, and fails on a copy of the dispatcher that never releases a table B lock.

RTL: the in-flight list sends both finds only when both buckets are unlocked
(``rct_top_dispatch_list``), read here and not simulated.

**9. A lookup held back in the shell matches an insert accepted after it.** This is the bench case
behind ordering rule 10, shown again in the shell run with the insert's wait taken out. A lookup of
``K1`` is accepted and held in the shell. An insert of ``K1`` is accepted in a later cycle and enters
the in-flight list. The lookup is then dispatched and matches the insert there, and the check that
a lookup never matches a later insert fails after 77 states. The steps are in Running the models.

The interface requires the lookup to be unmatched and the entry to stay live. Fix: ordering rule
10, in which an insert waits in the shell while an older lookup of its key is held. Test: the
existing ``insert_behind_lookup``.

RTL: the shell holds an insert while an older lookup is held and one held lookup has its key
(``rct_top_ingress``). The bench runs ``insert_behind_lookup`` with its last directed run (run
record of the update-path tests). We did not run the bench here.

Rules decided here
------------------

The models use these rules, and the design specification now states them (Top level, Bank tile).
Where the models leave a choice free, the RTL takes one: a hinted insert put goes to table A and B in
turn, a lookup takes the in-flight insert with the lowest list index, and a bank writes a changed row
in the cycle after its modify stage, so it has no write queue.

* A put without a hint gets no requester tag, and the dispatcher drops its reply. A ``full`` reply to
  a put into a bucket locked since its find never occurred, with or without a hint, and the model
  treats it as an error.
* A hinted put may go to either table. The model lets the dispatcher choose freely, which covers
  any alternation between the tables.
* An insert that a lookup matches in the in-flight list after its finds went out keeps its entry
  until both replies are back, and then gives up both buckets. One that waits for a stash entry
  gives them up at once.
* Where two in-flight inserts share a key, a lookup may match either of them. The model takes the
  first list entry.
* A lookup that finds its key only in a marked stash entry goes to the tables. The entry already
  belongs to the first lookup, so the second one is unmatched, as the interface requires.
* The mover times out only entries that hold both context and deadline. A pending entry waits for
  its reply.
* A repeated insert whose earlier copy completes before the repeat sends its finds is placed rather
  than refused. The interface specification (When requests meet) should list this case as order
  free.
* In the pipeline, the write queue is written in order, a full write queue takes the SRAM port, and
  otherwise reads and writes may be ordered in any way. The victim candidate of a ``find`` or a
  ``full`` put is chosen at the modify stage from the newest row.

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with ``-O2 -mcx16`` and runs it on four
threads in ``build/model``. The variants of the message model are made from ``model/messages.m`` by
changing its size constants, and all but the repeats and pairs runs also drop its liveness property.
A run fails if it finds an error, if it reaches the limit of 600 seconds before the state space is
exhausted, if it explores no state, or if a variant's edits match nothing. A failing run leaves its
trace in ``build/model/<run>.log``. The target is not part of CI.

``MODEL_EDITS`` adds sed edits to every run for a one-off check of a broken rule, and such a run
must go to a separate ``MODEL_BUILD``. The run fails if sed rejects the edits or if they change
nothing. Make expands a dollar sign in the edits, so an edit that needs one is best kept in a sed
file. Before the zero-state check, a sed error left an empty model that rumur passed with no state,
and edits that held double quotes were dropped without a message. We saw each of these checks fail
once on such an input.

Counterexample 8 was shown with this sed file, which adds a rule that sends one find at a time, in
either order, beside the pair rule:

.. code-block:: text

   mkdir -p build/model-broken
   cat > build/model-broken/split-finds.sed <<'EOF'
   /^-- Dispatcher: replies and old deadlines$/i\
   ruleset i: ListIndex; table: Table do\
     rule "insert sends one find"\
       list[i].state = LIST_WAIT_FIND & !list[i].cancelled & !list[i].reply[table].sent\
       & !PendingVictim(list[i].token.key)\
       & lock[BucketOf(list[i].token.key, table)] = NO_REQUESTER\
       & UpdateRoom(table)\
     ==>\
     begin\
       if HeldVictim(list[i].token.key) then\
         list[i].duplicate := true;\
       end;\
       SendInsertFind(i, table);\
     end;\
   end;
   EOF
   make model-messages-pairs MODEL_THREADS=1 MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-f $PWD/build/model-broken/split-finds.sed"

On commit aea770f it ends with ``deadlock`` and ``3236 states, 9055 rules fired``. The figures of
the other broken runs below are of the same commit.
Adding a second file that never lets inputs stop gives the pass of the earlier models:

.. code-block:: text

   printf '%s\n' '/^rule "inputs stop"$/,/^==>$/s/^  inputsOpen$/  false/' \
     > build/model-broken/inputs-open.sed
   make model-messages-pairs MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-f $PWD/build/model-broken/split-finds.sed -f $PWD/build/model-broken/inputs-open.sed"

Counterexample 9 was shown by deleting the insert's wait from the shell run:

.. code-block:: text

   make model-messages-shell MODEL_THREADS=1 MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-e 's/^    & !(olderInShell = OLDER_LOOKUP & ShellHoldsLookupOf(ingressToken.key))//'"

It ends with ``lookup matched an insert accepted after it`` and ``77 states, 139 rules fired``.

The three parts of the shell take were taken out one at a time in the same way, each in a run of
its own:

.. code-block:: text

   make model-messages-shell MODEL_THREADS=1 MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-e 's/^    & !TakeableInsert(lookup\[l\].key)//'"
   make model-messages-shell MODEL_THREADS=1 MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-e 's/olderInShell != OLDER_LOOKUP & //'"
   make model-messages-shell MODEL_THREADS=1 MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-e '/^    CompleteMatched(l, TokenOf(k, lookup\[l\].takenCopy));/d'"

The first lets the lookup pass the held insert and ends with ``lookup missed an entry accepted
before it`` and ``128 states, 237 rules fired``. Its trace accepts an insert of ``K1``, accepts a
lookup of ``K1``, dispatches the lookup and has both tiles miss. The second lets the lookup take an
insert accepted after it and ends with ``lookup matched an insert accepted after it`` and ``73
states, 133 rules fired``. The third drops the taken insert with no completion and ends with
``live insert held nowhere`` and ``39 states, 71 rules fired``.

The holds between probes and puts were taken out in the same way. The first edit lets a lookup
pass a ``put`` of its key at the head of the update channel whether or not the tile takes it in the
lookup's cycle. The second lets a ``put`` go while a probe of its bucket waits in the probe channel:

.. code-block:: text

   make model-messages MODEL_THREADS=1 MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-e 's/!(taking & i = 0)/i > 0/'"
   make model-messages MODEL_THREADS=1 MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-e 's/ & !ProbeWaiting(table, b);/;/'"

The first ends with ``lookup missed an entry accepted before it`` and ``540 states, 1554 rules
fired``. An insert of ``K1`` finds both buckets free and sends its ``put`` to table A. A lookup of
``K1`` is accepted while the ``put`` waits in A's update channel, tile A takes the probe first, and
both tiles miss. This is counterexample 3. The second ends with ``lookup matched an insert accepted
after it`` and ``557 states, 1626 rules fired``. A lookup of ``K1`` is accepted and misses in the
in-flight list, and its probes wait. An insert of ``K1`` is then accepted, sends its finds, which
need not wait for probes, and sends its ``put`` to table A past the waiting probe. Tile A performs
the ``put`` and then the probe, which matches the later insert.

The tile's order of update before probe within one cycle cannot fail in the model as it stands,
because there every arrival is a step of its own and the holds keep a ``put`` and a probe of one
bucket out of one cycle. We therefore shortened the probe path for a lookup whose ``put`` the tile
takes in the lookup's cycle, so that its probe reaches that tile in the same step, first in the
tile's order and then the other way round:

.. code-block:: text

   cat > build/model-broken/probe-same-cycle.sed <<'EOF'
   /^procedure DispatchTakingPuts/,/^end;$/c\
   procedure DispatchTakingPuts(l: LookupId; taking: Taking);\
   begin\
     for table: Table do\
       if Takes(taking, table) then\
         TakeUpdate(table);\
       end;\
     end;\
     DispatchLookup(l);\
     for table: Table do\
       if Takes(taking, table) & probeChannel[table].count > 0 then\
         TakeProbe(table);\
       end;\
     end;\
   end;
   EOF
   cat > build/model-broken/probe-first.sed <<'EOF'
   /^procedure DispatchTakingPuts/,/^end;$/c\
   procedure DispatchTakingPuts(l: LookupId; taking: Taking);\
   begin\
     DispatchLookup(l);\
     for table: Table do\
       if Takes(taking, table) then\
         if probeChannel[table].count > 0 then\
           TakeProbe(table);\
         end;\
         TakeUpdate(table);\
       end;\
     end;\
   end;
   EOF
   make model-messages MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-f $PWD/build/model-broken/probe-same-cycle.sed"
   make model-messages MODEL_THREADS=1 MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-f $PWD/build/model-broken/probe-first.sed"

With the update first the main run passes with the same 20,074,752 states, since a probe performed
right after the ``put`` is a state that the separate steps reach as well. With the probe first it
ends with ``lookup missed an entry accepted before it`` and ``393 states, 1059 rules fired``. The
insert of ``K1`` sends its ``put`` to table A as before, the lookup of ``K1`` is accepted as tile A
takes the ``put``, and tile A performs the probe of that cycle ahead of the ``put`` and misses, as
does tile B later. So the tile's order carries the case only if a probe could arrive in the cycle of
such a ``put``, which the probe channel's register rules out.

The rules that the dispatcher took on with the repair of the top level were taken out one at a
time as well. The sed file compares a lookup with the stash ahead of the in-flight list, the next
edit lets a lookup pass a hinted ``put`` whose victim has its key, and the last lets an insert's
finds pass a probe of their bucket:

.. code-block:: text

   cat > build/model-broken/stash-first.sed <<'EOF'
   s/^    if !matched & list\[i\].state != LIST_FREE then$/    if !matched \& list[i].state != LIST_FREE \& !(exists s: StashIndex do (stash[s].state = STASH_PENDING | stash[s].state = STASH_HELD) \& !stash[s].marked \& stash[s].key = k end) then/
   EOF
   make model-messages MODEL_THREADS=1 MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-f $PWD/build/model-broken/stash-first.sed"
   make model-messages-lookup-moves MODEL_THREADS=1 MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-e 's/ | (m.hintValid & m.hintKey = k)//'"
   make model-messages-repeats MODEL_THREADS=1 MODEL_BUILD=$PWD/build/model-broken \
     MODEL_EDITS="-e 's/ & !ProbeWaiting(table, BucketOf(list\[i\].token.key, table))//'"

Without the list first, the main run ends with ``lookup missed an entry accepted before it`` and
``59672 states, 219710 rules fired``. Inserts of ``K1`` and ``K0`` are placed in A0 and B0, and an
insert of ``K2`` finds both buckets full. A lookup of ``K0`` matches it in B0, and the engine inserts
``K0`` again. The insert of ``K2`` then sends its ``put`` to B0 with the hint ``K0``, so a pending
stash entry carries a victim that has already left while the new ``K0`` waits in the in-flight list.
A second lookup of ``K0`` marks the stash entry, the ``put`` is placed, and the lookup completes
unmatched, although the new ``K0`` was accepted before it.

Before the model checked two lookups of one key, neither of the last two removals failed: the
lookups and lookup moves runs passed with 14,738,832 and 11,747,414 states without the hold behind a
hinted ``put``, and the repeats and pairs runs with 536,448 and 1,191,782 states without the find
hold. A lookup that passes such a ``put`` is the second lookup of a victim that the first one has
marked in the stash. It takes the victim from its slot, and the first lookup completes unmatched,
where the interface wants the first one to match (When requests meet), but the model only checked
that a lookup finds the inserts accepted before it. An insert's find that passes a probe of its
bucket can see an entry that an older lookup is about to take, and so refuse a repeat that the
interface wants placed, while the model accepted every refusal whose key had another live copy.
With the checks of commit 4c16ead both removals fail at once.

Without the hold behind a hinted ``put``, the lookup moves run ends with ``lookup matched an entry
owed to an earlier lookup`` and ``14166 states, 51619 rules fired``. ``K1`` sits in A0 and ``K0`` in
B0, and an insert of ``K2`` sends its ``put`` to A0 with the hint ``K1``. A lookup of ``K1`` marks the
stash entry, a second lookup of ``K1`` goes to the tables, and tile A takes its probe ahead of the
``put``. Without the find hold, the repeats run ends with ``insert refused although its key was not
live`` and ``12421 states, 39040 rules fired``. ``K0`` is placed in A0, a lookup of ``K0`` is accepted
and its probes wait, and a second insert of ``K0`` sends its finds past them and is refused for the
entry that the lookup is owed. These figures and the main run's are of commit 4c16ead.

The broken runs use one thread because the count of states searched before an error changes from
run to run on four threads (474 to 1,531 for the deadlock and 129 to 394 for the shell order in our
runs), while the trace stays the same. None of these edits is part of the committed model.
