Bank tile bench at the partition's ports
========================================

Until now the tile was tested only as ``u_tile_a0`` inside the top bench, and its mutant check
caught 23 of 30 mutants and 16 of 20 in control logic. Most survivors changed something that the
top's ports cannot show, such as a reply field the dispatcher ignores or the order of two
operations that the interface leaves free. The tile now has a bench of its own,
``tb/rct_tile/rct_tile_tb.sv``, which drives the partition's ports directly, and
``designs/rct_tile.json`` names it, so it is the bench that counts for the tile at a release.

How the bench works
-------------------

The reference model (``tb/rct_tile/rct_tile_model.sv``) holds every slot of both banks as the
specification defines it (sections Slot format and SEC-DED, Operations and messages, Bank tile):
valid bit, generation, key, context and an error state of clean, corrected or lost. Each transfer
into the tile is applied to the model in the cycle it is accepted, updates before expiries before
probes within a cycle. Since the tile performs a bucket's operations in arrival order, this gives
the exact outcome of every operation, and any reordering within a bucket shows up as a wrong
reply, result, completion or arm. Results are matched by lookup ID, replies by requester tag,
completions and arms by content.

The event ports carry a 3-bit count a bank for each of removed, corrected and uncorrectable. The
model notes what each operation adds to its bank's totals, and every nonzero count that the tile
sends must equal a count that an operation of that bank still owes. A count split over two cycles
or two operations' counts added into one therefore fail at once, wherever they fall. When the tile
is idle the totals of each bank must match exactly and no operation may still owe a count. This
happens at the end of every directed step and at the end of every run. For example, the fourth
injected put of ``event_burst`` reads three corrected slots and must send a corrected count of 3 in
one cycle.

A few readings of the specification were needed where it is brief. We take the words below as
the bench's rules.

* A written slot takes a freshly encoded word, with the injection mask if ``update_inject`` is
  set. A slot not written keeps its error, so a corrected entry counts on every later read.
* A lost entry (two bits in error) counts once in ``event_removed`` when it is written back empty,
  by its own put or expiry or by a write of the other slot of its SRAM row.
* Every operation reads its whole bucket, so each slot in error counts once per operation.
* A victim candidate must be a live slot of the bucket with that slot's key and generation, and
  every slot must be named at least once over the 64 full-bucket replies of the operations run,
  since the choice comes from a free-running pseudo-random counter.
* The three counts of an operation are matched separately, because the specification says that
  each is the count of one operation but not that they leave in the same cycle. The order of two
  operations' counts is not checked either, as a bank may finish operations on different buckets
  in another order than it accepted them.
* After reset every slot is empty with generation 0.
* ``update_ready`` is low in the cycle after an expiry is refused, and in the cycle after four
  expiries in a row.
* ``init_done`` rises 256 to 265 cycles after ``rst_n`` rises, and no ready is high before it.

Fields that the specification does not define are not compared: the slot, key, generation and
context of a ``placed`` reply, ``duplicate`` and ``free`` of a put's reply, the victim fields of a
find that saw a free slot, the context of any find or ``full`` reply, and ``arm_stash`` of an arm
without ``swap``. The bench logs what the RTL does there (see Behaviour the specification does not
state).

The data of the result, reply, completion and arm channels must be zero whenever their valid is
low (Partition ports). The bench checks this in every cycle, during reset and initialization too,
from the fourth rising edge after ``rst_n`` is first sampled low. One edge earlier a channel can
still show its last item.

Runs
----

Twelve runs, all of which pass, take 0.8 s together in Verilator (``make tile-tb-run``). A run
name can list several tests (``ecc_single,event_burst``), which then run one after another.

=================== ===========================================================================
run                 content
=================== ===========================================================================
operations          find and put on walking buckets of both banks: placed, swapped and full,
                    hints held, without ``hint_valid``, and wrong in generation, slot or one key
                    bit, keys one bit off an entry, an emptied slot's old hint, the generation
                    around twice, 64 victim candidates at random spacing
ecc_single,         a one-bit mask at each of the 64 word positions, in every slot of a bucket
event_burst         and both banks, read in the next cycle through the window and later from the
                    SRAM after the other slot of the row was written, with walking-one contexts,
                    then a one-bit error in all four slots of one bucket of bank 0, probed 120
                    times at full rate
ecc_double          40 two-bit masks including both reserved bits, a reserved bit with a check
                    bit and bit 0 with bit 63; the lost slot is probed, found free and then
                    cleared by a put, a hinted put, an expiry or a write of its row partner
expiry              stale generations, an empty slot, a lost slot, and expiry against probe of
                    one entry in one cycle, a cycle apart in either order, and behind a backlog
arbitration         update, expiry and probe of one bucket in one cycle in six forms, behind a
                    backlog or not, bundles over both banks, and a probe held behind another
                    bucket's probe against a later expiry at every pair of queue places
window              eight pairs of operations on one row one to four cycles apart
backpressure        completions held 300 cycles (expiries refused, updates held), arms held,
                    24 expiries in a row, both readies random under traffic
reset               operations offered during reset and initialization, a reset during
                    initialization, and three resets in mid-traffic, one with completions held
random, 3 seeds     six rounds of mixed traffic on six buckets with injected one- and two-bit
                    errors, stale hints, duplicates and random readies (seeds 1, 2 and 3)
workload            the tile's share of the sustained workload at 90% load (below)
=================== ===========================================================================

A run passes when its last line is ``BENCH PASS``. Each run has a watchdog, and any output still
owed when the tile goes idle fails it.

Workload
--------

The Bandwidth budget gives each table 1.0 probe, 0.25 deletes, 0.5 finds, 0.25 insert puts and
0.25 ``m`` mover finds and puts a cycle, with ``m`` = 1.36. A table has two tiles, so a tile sees
0.5 probes (a quarter of them hits), 0.42 finds and 0.295 puts a cycle, 0.715 updates in all,
which is the budget's 2.86 over four update ports. Of the puts, 0.125 place an insert and 0.17
swap a moved entry, so 58% carry a hint. The budget counts no expiries, and the run sends one
stale expiry every 32 cycles. The run fills the tile to 90% (1,843 entries) and then measures 4,000
cycles. Power is taken over that window only (``[power]`` in ``signoff/rct_tile.toml``).

=================== ========= =========
figure              target    measured
=================== ========= =========
probes a cycle      0.5       0.5000
updates a cycle     0.715     0.7027
expiries a cycle    0.031     0.0310
occupancy at end    0.90      0.8765
=================== ========= =========

Updates fall short of 0.715 where a tile's update queue is full. Occupancy falls because a
placing put goes to a random bucket with a free slot, and 16 tries do not always find one.

Results
-------

The latest figures are from ``signoff run signoff/rct_tile.toml --only design,bench,coverage,mutants
-j 3 --out build/so_mut2`` at commit f9d6425, with the idle data check, where the mutant check took
388 s on three cores. The column before it is the same command at commit 6b09922 (``--out
build/so_func2``, 382 s). The first two columns are the second pass, with the tile tested inside the
top bench, and the tile bench's first sign-off run (``build/so_func`` at commit fc757ab, before the
event ports changed).

========================= ============== ================== ================== ==================
figure                    top bench      tile bench,        tile bench,        tile bench,
                                         fc757ab            6b09922            f9d6425
========================= ============== ================== ================== ==================
runs                      12, 10 to 17 s 12, 0.8 s          12, 0.9 s          12, 0.8 s
lines covered             100%           100% (392 of 392)  100% (385 of 385)  100% (385 of 385)
branches covered          100%           99.4% (170 of 171) 100% (167 of 167)  100% (167 of 167)
mutants caught, all       23 of 30       25 of 30           25 of 30           26 of 30
mutants caught, control   16 of 20       18 of 20           18 of 20           18 of 20
========================= ============== ================== ================== ==================

The branch missed before was the saturation of a bank's event backlog, which went with the
backlog itself. The draw lost the one mutant of that module (an equivalent one), so the mutants
after it moved down by one number, and the same five and two survived.

Surviving mutants
-----------------

Mutant 1, which set bit 52 of the completion port's data while it was idle, is caught now that
idle data is checked. The sign-off run caught it in ``window``, at the first checked cycle::

    BENCH FAIL cycle 5: completion_data 00000000000000000010000000000000 while completion_valid is low

Four survivors of the 30 and two of the 20 remain. Each was run on all twelve runs, and for each
we worked out on the RTL what it changes in the cases most likely to show it at the ports. None of
those cases reaches an output.

=== ===================================================== =========================================
no. change                                                why no test at the ports sees it
=== ===================================================== =========================================
4   bit 2 of the syndrome kept for slot 0 of bank 0       A rewrite puts a corrected error back at
    stuck at 1                                            the bit that the syndrome names. Every
                                                          syndrome names one bit of the word (0 is
                                                          bit 63, a power of two a check bit), so
                                                          the error moves from position p to p OR 4
                                                          and stays single. The next read corrects
                                                          it, returns the same entry and counts it
                                                          once. A syndrome that has bit 2 set
                                                          already, such as 4 (check bit 59), does
                                                          not move at all. Single errors at all 64
                                                          positions of that slot, read again after
                                                          a write of the row partner, were run.
12  the injection mask's decode of bit 56 inverted        The SRAM gets the encoded entry XOR the
                                                          mask whatever the decode gives, so only
                                                          the view that the window forwards
                                                          changes, in reserved bit 56 alone. A
                                                          mask of even weight, such as bit 56 with
                                                          55 or with 63, decodes without a
                                                          correction, and the mutant then changes
                                                          nothing at all. No output carries a
                                                          reserved bit (ecc_single, ecc_double,
                                                          window).
17  bit 76 of the probe queue's head data, as gathered    The bit is lost only while entry 5 and an
    from entries 0 to 4, lost at entry 5                  earlier entry are both marked as head.
                                                          The mark is one-hot from reset on and
                                                          moves one place per issue, so nothing but
                                                          zero reaches entry 5's OR. Probes held
                                                          behind a blocked head at every queue
                                                          place (arbitration) still leave one
                                                          head.
25  bank 1, slot 3: the decoder corrects bit 56 on        An error at position 31 (data bit 25) is
    syndrome 31 instead of 63                             still corrected, and bit 56 is flipped
                                                          with it. An error at bit 56 itself
                                                          (syndrome 63) stays in bit 56. Either way
                                                          only a reserved bit differs, and the
                                                          corrected count is the same. All 64
                                                          positions of that slot were run.
102 the expiry streak no longer cleared by reset          The streak differs only in the first three
                                                          cycles after reset, while initialization
                                                          holds every ready low for 259 cycles.
117 bank 0 writes its context SRAM C1 with every row      Every operation that writes a row has read
    write                                                 its contexts or taken them from the
                                                          window, so C1 is written with the values
                                                          it already holds.
=== ===================================================== =========================================

For mutant 117 we looked for a context that a rewrite of C1 would change, such as one with an
injected error that a later read would no longer count. There is none. Contexts carry no check
bits: the code covers the slot word only (Slot format and SEC-DED), a row of C0 or C1 holds two
whole 64-bit contexts (Memories), and ``update_inject`` flips bits of the slot word alone
(Operations and messages). A context is never decoded, so no event count depends on it, and the
same holds for mutant 25, whose decoder sees slot words only.

Mutants 12 and 25 break the rule that reserved bits are written 0 (Slot format and SEC-DED), but
only the SRAM contents show it, and the sign-off rules keep the bench out of the design. With 26 of
30 the tile meets the bar, and its row has left the pending list. The control figure of 18 of 20
meets its bar of 14.

Behaviour the specification does not state
------------------------------------------

The bench logs these without judging them. On every run the RTL raised ``init_done`` 259 cycles
after ``rst_n`` rose. A ``placed`` reply carries the written slot, the put's key and the new generation,
with ``free`` 1. A find that sees a free slot still returns a victim candidate's slot, key and
generation, and finds and ``full`` replies carry a zero context. An arm without ``swap`` carries the
put's ``update_stash``.

Event counts
------------

``event_burst`` was first kept out of the sign-off runs because it failed. Each bank then sent one
event pulse a cycle from a backlog that stopped at 63::

    BENCH FAIL cycle 583: 120 probes of four corrected slots, bank 0: events removed 0 corrected
    189 uncorrectable 0, expected 0 486 0

With the counts sent whole (Operations and messages, Events), the test passes with all 486
corrected counts and runs after ``ecc_single`` in the second sign-off run. The make target for
open tests is gone, since no test is left open.

Checks seen to fail
-------------------

Each check of the bench failed on a bad input before it was trusted. The mutant run above shows
most of them (numbers of the draw at fc757ab): a wrong reply field or kind (mutants 2, 8, 100,
105), an arm or completion that no operation owed (3, 11, 27), a wrong probe result (0, 96), event
counts (9, 20, 30), the ``update_ready`` rule (107), ``init_done`` late (10) and outputs that never
came (7, 24). The match of each count to one operation was seen to fail on a scratch copy of
``rct_tile_bank.v`` that sent any corrected count above 2 as 2 and the rest a cycle later, which
keeps every total::

    BENCH FAIL cycle 12353: bank 0: event_corrected count 2 that no operation owes (owed: 1 of 3)

The victim rule was seen to fail on a scratch copy of ``rct_tile_bank.v`` whose victim candidate had its
low bit held at 0::

    BENCH FAIL cycle 4758: slot 1 never named as victim candidate in 729 replies

The idle data check failed on mutant 1 (above), and on the bench with the check begun one edge
earlier. There the ``reset`` run failed at a reset in traffic that met items in flight, which is
the exception that the specification gives::

    BENCH FAIL cycle 1355: result data 79 while result_valid is low
    BENCH FAIL cycle 1355: reply data 1552379feac80053b0000000000000000 while reply_valid is low
    BENCH FAIL cycle 1355: arm data b09f8845 while arm_valid is low

Not run: the two-slot configuration (``SLOTS_PER_BUCKET`` 2), masks of three or more bits, whose
reading the specification leaves open, scan shift, and the gate-level runs of the bench.
