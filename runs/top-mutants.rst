Mutants of the top after the event count and due rule changes
==============================================================

The top's mutant check draws 30 mutants over the whole of ``rct_top``, tiles and timer included, and
20 more in control logic. On the RTL of commit fc50c7e it caught 24 of 30 and 15 of 20. Since then
the tiles report their events as 3-bit counts a bank, and the timer has the lag-based due rule and
``scan_behind``. We ran the check again on commit 9a5f4a2 before changing the bench::

    signoff run signoff/rct_top.toml -j 3 --only mutants --out build/so_mutants

It caught 23 of 30 and 15 of 20 (1,923 s on three cores). After the first round of changes below,
the same command with ``--out build/so_mutants2`` on commit 8d6a713 caught 24 of 30 and 15 of 20
(1,785 s), with mutant 21 failing the ``ecc`` run. The draw kept its numbers, and every survivor of
the earlier run survived again. One new survivor (21) sits in the new event count path, and three
new control survivors (90, 96 and 98) were proved to change no output and were replaced.

The second round answers mutants 16 and 17 with two new tests. The RTL is unchanged since commit
9a5f4a2, so the draw is the same. On the bench of commit c695ee2 the check caught 26 of 30 and
15 of 20::

    signoff run signoff/rct_top.toml -j 3 --only design,bench,coverage,mutants --out build/so_mut2

Mutant 21
---------

Mutant 21 holds bit 4 of ``u_config.uncorrectable_sample`` at 0, which is bit 1 of the
uncorrectable count that bank 1 of tile a0 reports for one read. Only a read of a bucket with two
or three lost slots sets that bit, and no test built such a bucket. It is harder than it looks. A
put takes the first empty slot, and a lost slot counts as empty, so the obvious sequence of two
masked inserts into one bucket puts the second entry into the first one's slot. A put also clears
any lost slot in the half of the bucket that it writes (slots 0 and 1, or 2 and 3). The ECC test
written first for this did exactly that and saw every read count 1::

    BENCH FAIL cycle 10309: a lookup in a bucket of bank 0 of table A with 2 slots lost to
    uncorrectable errors moved ECC_FATAL by 1

Two lost slots can only live in different halves. So three clean entries take slots 0 to 2, a
masked insert takes slot 3, a lookup frees slot 1, and a second masked insert takes slot 1.

The ``ecc`` run now builds that bucket in each of the four banks of table A and looks up another
key of the bucket. ECC_FATAL must rise by exactly 2, since the interface counts a read once for
every slot in error in the bucket read (Interface of rct_top, section Memory errors). Mutant 21
then fails the run::

    BENCH FAIL cycle 10754: a lookup in a bucket of bank 1 of table A with 2 slots lost to
    uncorrectable errors moved ECC_FATAL by 0

Three lost slots in one bucket cannot be built, because the second lost slot in a half clears the
first.

The first round's other new cases answered survivors that they did not catch. Each was run on the
sign-off's mutated netlist, built with the changed bench and selected by ``+signoff_mutant``:

* ``backpressure`` ends with matched and unmatched lookups of about 140 entries that table B holds
  in tile b0. Both banks get probes, in shares of 2 to 1 and 4 to 1 that change between rounds, and
  completion ready is random at 30% to 75%.
* ``timeout_behind_arms`` inserted 2,000 entries at full rate into table A tile 0, all armed in
  wheel SRAM 1, and looked each one up 40 cycles later. An entry of a 2-tick class in tile 1, armed
  in the same SRAM, had to time out within the window. The second round changed this test (see
  Mutant 16).
* ``timeout_after_init`` sends six ticks during memory initialization and none after. It then
  inserts 48 entries with a class value of 0 as soon as ready rises. Each must time out within the
  window.

The two new tests join the ``races`` run, so there are still twelve runs.

Mutant 17
---------

Mutant 17 leaves ``space`` of tile b0's completion queue high after a cycle in which one bank
reserved room and two credits were left before it, so only one is left after it. The queue then
overflows if both banks reserve in the next cycle and no credit comes back in that cycle. The
operations that can give a completion are probes and expiries (design specification, section
Operations and messages), and a bank makes one SRAM access a cycle (section Bank tile), so the
case needs one bank with a backlog, the other bank with nothing to issue in the first cycle and a
new operation in the second, and the tile's completion port backpressured through the timer's
merge.

A temporary monitor inside the design (not kept) counted both cycles on the unmutated RTL. In
``backpressure`` it saw 79 one-bank reservations that left one credit and in ``random`` 21, and
after none of them did both banks have an operation ready with no credit returned. The new test
``expiries_beside_probes`` builds the case from the ports:

* table B holds 220 entries of the 64-tick class in bank 1 of tile b0, all accepted while the tick
  is held so that they share one deadline, and 40 of the longest class in bank 0;
* ``cpl_ready`` is held low for 2,300 cycles after the deadline tick, which covers the scan reaching
  bank 1's rows in any phase of the sweep, and the timeouts fill the completion path;
* ``cpl_ready`` then rises for one cycle in every eight, so the tile gets its room back one item at
  a time while bank 1 still has timeouts to send, and bank 0's entries are looked up one at a time,
  each at the next offset from 0 to 15 cycles after a pulse.

The same monitor saw 80 one-bank reservations that left one credit, and after 5 of them both banks
had an operation ready and no credit came back. Every completion must arrive exactly once
(Interface of rct_top, section When requests meet, completion backpressure). In the check, mutant 17
fails the ``backpressure`` run in the new test::

    BENCH FAIL cycle 37488 (expiries_beside_probes): second completion (timed-out) for the entry
    with context 0x39cccb0940eb97aa, key conn 0x4a43a call 0x7db86e27, inserted in cycle 32615

Mutant 16
---------

The last round took mutant 16 for a fixed order between the tiles' arms at wheel SRAM 1. It is
narrower. The stuck term belongs to tile 0, as the mutated netlist shows, and tile 0 is only in
the arbiter's priority mask from reset to the first grant. The mutant therefore changes only the
first choice after each reset: when tile 0 and tile 2 or 3 request in that cycle and tile 1 does
not, both are granted and the SRAM takes one arm made of both, so neither entry gets its
deadline.

``first_arms_after_reset`` makes that choice eight times, each after its own reset. Four table A
entries fill a bucket whose deadlines lie in another SRAM, then a table A entry of tile a0 and a
table B entry of tile b0, both armed in SRAM 1, are inserted in consecutive cycles, in both orders
and at four phases of the scan. The tick is held at 0 and both use a class value of 0, so both are
due at their arm, and each must time out within the window (Interface of rct_top, section Normal
operation). The temporary monitor saw tiles 0 and 2 request in the same first cycle in 2 of the 8
attempts. In the check, mutant 16 fails the ``reset`` run in the new test::

    BENCH FAIL cycle 34176 (first_arms_after_reset): no completion for context 0x5cd8977e957774e6
    (key conn 0x3efa9 call 0x4deeb6e6), inserted in cycle 32015, deadline tick 0 reached in cycle 31666

A fixed order would still break the timeout window, and ``timeout_behind_arms`` now shows it. It
inserts 1,600 entries at full rate into tiles a0 and a1 in turn, all armed in SRAM 1 and each looked
up 300 cycles after it is accepted, and two table B entries of the 2-tick class in tiles b0 and b1,
also in SRAM 1, at insert 200. The burst takes 1,602 inserts in 4,514 cycles, since SRAM 1 takes
fewer arms than the inserts bring. The two entries time out 1,097 and 1,365 cycles after their
deadline tick. With a fixed order, made as a temporary edit of a copy of the arbiter (not kept),
they wait for the whole burst and time out 3,755 and 3,760 cycles after it, and the run fails. A
first draft with 80 such entries spread through the burst let the queues drain now and then, and
kept them within the window (714 cycles the longest wait), so it was not kept.

The two new tests join the ``backpressure`` and ``reset`` runs, so there are still twelve runs.

Survivors
---------

=========== ========================================== =================================================
mutant      change                                     why the ports do not show it
=========== ========================================== =================================================
0 (all)     ``random[7]`` held at 0 in the victim      The victim is the tile's own choice from a
            counter of bank a0.1                       free-running counter whose sequence no document
                                                       gives, and any victim gives the same completions
4 (all)     same-cycle probe and expiry of one bucket  Only an entry whose probe and expiry meet is
            in bank b0.1 not ordered                   reordered, and for a lookup of a key past its
                                                       deadline tick the interface accepts either
                                                       outcome
18 (all)    bit 2 of the sweep latch held at 0 during  The interface bounds a timeout at 2,100 cycles
            initialization                             after the deadline tick, and no document gives a
                                                       tighter bound (below). ``timeout_after_init``
                                                       saw 1,054 cycles from acceptance against 81
20 (all)    stash find preference for table A,         A find of another tile goes one cycle later,
            entry 4 miscounted                         and no document bounds a stash move
101         merge of a swap arm into a row still       not worked on (control bar met)
(control)   being read, timer bank 3
104         reset value of the victim counter of       as mutant 0
(control)   bank b1.1 taken in the wrong cycle
105         in-flight list entry 15 leaves its         not worked on
(control)   table B bucket unlocked after its find
106         scan position taken in cycles without a    not worked on
(control)   capture
112         stash entry 1 rewritten as if reused       not worked on
(control)   in every cycle (table choice)
=========== ========================================== =================================================

Mutant 18 only moves the reference of the first sweep after initialization. The specification
latches ``sweep_tick`` at the start of every sweep and names the one before it
``last_sweep_tick`` (section Timer and completion partition), but says nothing of their values
before the first sweep, and the mutant's first window still holds only deadlines that the tick
count has reached. From the second sweep on, both latches hold what they would without it. The
timeout bound of the interface counts from the deadline tick, which here is the sixth tick during
initialization, and the mutant's longest timeout lies 1,257 cycles after it. The class
register's "0 times out at once" (Interface of rct_top, section Configuration registers) is not a
cycle bound either. With ticks running, the arm rule leaves an entry of class value 0 to the scan
whenever a tick has come since its reference, and a temporary test (not kept) of 60 such entries
at a tick every 16 cycles saw 133 to 1,519 cycles from acceptance to timeout on the unmutated
design.

Results
-------

=================================== ================== ================== ======================
figure                              before (9a5f4a2)   bench of 8d6a713   bench of c695ee2
=================================== ================== ================== ======================
mutants, all                        23 of 30           24 of 30           26 of 30
mutants, control                    15 of 20           15 of 20           15 of 20
check time, three cores             1,923 s            1,785 s            1,759 s
twelve runs, sign-off bench check   \-                 22.9 s             18.6 s
=================================== ================== ================== ======================

The first two columns are from the commands above. The bench figure of 8d6a713 is the sign-off's
``rtl_simulation_s`` from the whole run of the third pass on the same bench and RTL. The last column
is from ``build/so_mut2``, whose design, bench and coverage checks pass (lines 99.86%, branches
99.83%). The same check on commit 43a44ae, the first of this round, with the draft of
``timeout_behind_arms`` (``--out build/so_mut``), also caught 26 of 30 and 15 of 20 (1,771 s). On
that commit ``make tb-run`` passed all twelve runs one after another in 21.6 s, and the sign-off's
bench check gave 23.7 s, so the runs' times vary by some seconds with the machine's load.

Open
----

The bar of 26 of 30 is met and the control draw keeps its 15 of 20, so ``rct_top:mutants`` leaves
the pending list. Survivors 0, 4, 18 and 20 change what the documents leave free. The control
survivors 101, 105, 106 and 112 were not worked on. The README and the record of the third pass
quote the last whole run (24 of 30) until the next one. The simulator's runs (``make tb-sim``) print
a warning of their own after ``BENCH PASS``, so the make file's judge, which reads the last line,
fails every run there, old and new alike. The three changed runs print ``BENCH PASS`` and no
``BENCH FAIL`` in the simulator.
