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
completions and arms by content. The event pulses of each bank are counted and compared with the
model's counts once the tile is idle.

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
* After reset every slot is empty with generation 0.
* ``update_ready`` is low in the cycle after an expiry is refused, and in the cycle after four
  expiries in a row.
* ``init_done`` rises 256 to 265 cycles after ``rst_n`` rises, and no ready is high before it.

Fields that the specification does not define are not compared: the slot, key, generation and
context of a ``placed`` reply, ``duplicate`` and ``free`` of a put's reply, the victim fields of a
find that saw a free slot, the context of any find or ``full`` reply, ``arm_stash`` of an arm
without ``swap``, and all output data while valid is low. The bench logs what the RTL does there
(see Behaviour the specification does not state).

Runs
----

Twelve runs, all of which pass, take 0.8 s together in Verilator (``make tile-tb-run``).

=================== ===========================================================================
run                 content
=================== ===========================================================================
operations          find and put on walking buckets of both banks: placed, swapped and full,
                    hints held, without ``hint_valid``, and wrong in generation, slot or one key
                    bit, keys one bit off an entry, an emptied slot's old hint, the generation
                    around twice, 64 victim candidates at random spacing
ecc_single          a one-bit mask at each of the 64 word positions, in every slot of a bucket
                    and both banks, read in the next cycle through the window and later from the
                    SRAM after the other slot of the row was written, with walking-one contexts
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

Figures from ``signoff run signoff/rct_tile.toml --only design,bench,coverage,mutants -j 3 --out
build/so_func`` at commit fc757ab, where the mutant check took 388 s on three cores. The earlier figures are those of the second pass,
with the tile tested inside the top bench.

=============================== ================== ==================
figure                          top bench          tile bench
=============================== ================== ==================
runs                            12, 10 to 17 s     12, 0.8 s
lines covered                   100%               100% (392 of 392)
branches covered                100%               99.4% (170 of 171)
mutants caught, all             23 of 30           25 of 30
mutants caught, control         16 of 20           18 of 20
=============================== ================== ==================

The one branch not reached is the saturation of a bank's event backlog at 63, which only the open
test ``event_burst`` reaches (see Open).

Surviving mutants
-----------------

Five survivors of the 30 and two of the 20 remain. Each was run on all twelve runs, and the RTL
around it was read to find what it changes.

=== ===================================================== =========================================
no. change                                                why no test at the ports sees it
=== ===================================================== =========================================
1   the completion port's idle data gets bit 52 set       Only idle data changes, and the
                                                          specification states no idle value. The
                                                          RTL drives zero, and the bench accepts any.
4   bit 2 of the syndrome kept for slot 0 of bank 0       The rewrite puts a corrected error back at
    stuck at 1                                            another bit. A single error anywhere in
                                                          the word reads back the same entry and
                                                          counts once, so only the error's position
                                                          changes. Single errors at every position,
                                                          rewritten by a partner write, were run.
13  the injection mask's decode of bit 56 inverted        Only reserved bit 56 of the view that the
                                                          window forwards for an injected entry
                                                          changes. No output carries a reserved bit,
                                                          and the word written to the SRAM is still
                                                          correct (ecc_single, window variant).
18  bit 76 of the probe queue's head data lost when the   Bit 76 is lost only when another entry is
    head is entry 5                                       also the head, which the one-hot head of
                                                          the queue never allows.
26  bank 1, slot 3: the decoder corrects bit 56 on        An error at bit 31's position still reads
    syndrome 31 instead of 63                             back the right entry, and one at bit 56 is
                                                          left in a reserved bit; no output carries
                                                          it. All 64 positions of that slot were run.
102 the expiry streak no longer cleared by reset          The streak differs only in the first three
                                                          cycles after reset, while initialization
                                                          holds every ready low for 259 cycles.
117 bank 0 writes its context SRAM C1 with every row      Every operation that writes a row has read
    write                                                 its contexts, so C1 is written with the
                                                          values it already holds.
=== ===================================================== =========================================

None of these is reached by a longer test, so the tile stays below the bar of 26 of 30, and
``signoff/pending`` lists it with the timer and the top.

Behaviour the specification does not state
------------------------------------------

The bench logs these without judging them. On every run the RTL drove zero on the result, reply,
completion and arm data whenever valid was low, and raised ``init_done`` 259 cycles after
``rst_n`` rose. A ``placed`` reply carries the written slot, the put's key and the new generation,
with ``free`` 1. A find that sees a free slot still returns a victim candidate's slot, key and
generation, and finds and ``full`` replies carry a zero context. An arm without ``swap`` carries the
put's ``update_stash``.

Open
----

The directed test ``event_burst`` (``make tile-tb-open``) fails on the RTL and stays out of the
sign-off runs, so that coverage and mutants can be judged. It writes a single-bit error into each
of the four slots of one bucket of bank 0 and probes the bucket 120 times at full rate::

    BENCH FAIL cycle 583: 120 probes of four corrected slots, bank 0: events removed 0 corrected
    189 uncorrectable 0, expected 0 486 0

Each read should count four corrected slots, as the interface requires of ``ECC_CORRECTED`` (Memory
errors), but a bank sends one pulse a cycle and its backlog stops at 63, so counts are lost.
``signoff/pending`` lists it as ``rct_tile.event_burst``.

Checks seen to fail
-------------------

Each check of the bench failed on a bad input before it was trusted. The mutant run above shows
most of them: a wrong reply field or kind (mutants 2, 8, 100, 105), an arm or completion that no
operation owed (3, 11, 27), a wrong probe result (0, 96), event counts (9, 20, 30), the
``update_ready`` rule (107), ``init_done`` late (10) and outputs that never came (7, 24). The
victim rule was seen to fail on a scratch copy of ``rct_tile_bank.v`` whose victim candidate had its
low bit held at 0::

    BENCH FAIL cycle 4758: slot 1 never named as victim candidate in 729 replies

Not run: the two-slot configuration (``SLOTS_PER_BUCKET`` 2), masks of three or more bits, whose
reading the specification leaves open, scan shift, and the gate-level runs of the bench.
