Mutants of the top after the event count and due rule changes
==============================================================

The top's mutant check draws 30 mutants over the whole of ``rct_top``, tiles and timer included, and
20 more in control logic. On the RTL of commit fc50c7e it caught 24 of 30 and 15 of 20. Since then
the tiles report their events as 3-bit counts a bank, and the timer has the lag-based due rule and
``scan_behind``. We ran the check again on commit 9a5f4a2 before changing the bench::

    signoff run signoff/rct_top.toml -j 3 --only mutants --out build/so_mutants

It caught 23 of 30 and 15 of 20 (1,923 s on three cores). After the changes below, the same
command with ``--out build/so_mutants2`` on commit 8d6a713 caught 24 of 30 and 15 of 20 (1,785 s),
with mutant 21 failing the ``ecc`` run. The draw kept its numbers, and every
survivor of the earlier run survived again. One new survivor (21) sits in the new event count path,
and three new control survivors (90, 96 and 98) were proved to change no output and were replaced.

Cause
-----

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

Fix
---

The ``ecc`` run now builds that bucket in each of the four banks of table A and looks up another
key of the bucket. ECC_FATAL must rise by exactly 2, since the interface counts a read once for
every slot in error in the bucket read (Interface of rct_top, section Memory errors). Mutant 21
then fails the run::

    BENCH FAIL cycle 10754: a lookup in a bucket of bank 1 of table A with 2 slots lost to
    uncorrectable errors moved ECC_FATAL by 0

Three lost slots in one bucket cannot be built, because the second lost slot in a half clears the
first.

The other new cases are answers to survivors that they do not catch. Each was run on the sign-off's
mutated netlist, built with the changed bench and selected by ``+signoff_mutant``:

* ``backpressure`` ends with matched and unmatched lookups of about 140 entries that table B holds
  in tile b0. Both banks get probes, in shares of 2 to 1 and 4 to 1 that change between rounds, and
  completion ready is random at 30% to 75%.
* ``timeout_behind_arms`` inserts 2,000 entries at full rate into table A tile 0, all armed in wheel
  SRAM 1, and looks each one up 40 cycles later. An entry of a 2-tick class in tile 1, armed in the
  same SRAM, must time out within the window.
* ``timeout_after_init`` sends six ticks during memory initialization and none after. It then
  inserts 48 entries with a class value of 0 as soon as ready rises. Each must time out within the
  window.

The two new tests join the ``races`` run, so there are still twelve runs.

Survivors
---------

=========== ========================================== =================================================
mutant      change                                     test tried, and why the ports cannot show it
=========== ========================================== =================================================
0 (all)     ``random[7]`` held at 0 in the victim      none new. The victim slot is the design's own
            counter of bank a0.1                       choice, and any victim gives the same completions
4 (all)     same-cycle probe and expiry of one bucket  none new. Only an entry whose probe and expiry
            in bank b0.1 not ordered                   meet reorders, and for a lookup at the deadline
                                                       tick the interface accepts either outcome
16 (all)    wheel bank 1 arbitrates the tiles' arms    ``timeout_behind_arms``. The burst brought 0.48
            in fixed order                             inserts a cycle (2,000 in 4,172 cycles). Tile 1's
                                                       entry timed out 1,044 cycles after acceptance,
                                                       the same with and without the mutant, so tile
                                                       0's arms never held the SRAM long enough to
                                                       starve it, and the order only moves latency
17 (all)    tile b0's completion queue keeps its       ``backpressure``, new final phase. It passes
            space with two credits left after a        with the mutant. Overflow needs a reservation by
            reservation by one bank                    both banks in the cycle after that. A temporary
                                                       monitor (not kept) saw the one-bank case 79
                                                       times in ``backpressure`` and 21 in ``random``,
                                                       and never found both banks ready to issue in the
                                                       next cycle
18 (all)    bit 2 of the sweep latch held at 0 during  ``timeout_after_init``. With a tick count of 6
            initialization                             after initialization, the first sweep's
                                                       reference is 4 ticks early. A class-0 entry on a
                                                       row not yet scanned then waits for the scan
                                                       instead of timing out at its arm. The longest
                                                       time to its timeout was 1,054 cycles against
                                                       81, both inside the 2,100-cycle window
20 (all)    stash find preference for table A,         none new. A find of another tile goes one cycle
            entry 4 miscounted                         later, and the interface bounds no stash move
101         merge of a swap arm into a row still       not tried in this round (control bar met)
(control)   being read, timer bank 3
104         reset value of the victim counter of       not tried. Victim choice, as for mutant 0
(control)   bank b1.1 taken in the wrong cycle
105         in-flight list entry 15 leaves its         not tried in this round
(control)   table B bucket unlocked after its find
106         scan position taken in cycles without a    not tried in this round
(control)   capture
112         stash entry 1 rewritten as if reused       not tried in this round
(control)   in every cycle (table choice)
=========== ========================================== =================================================

Results
-------

=================================== =========================== ===========================
figure                              before (9a5f4a2)            after (8d6a713)
=================================== =========================== ===========================
mutants, all                        23 of 30                    24 of 30
mutants, control                    15 of 20                    15 of 20
check time, three cores             1,923 s                     1,785 s
twelve runs, mutant build, 3 at     32.8 s together             36.1 s together, every run
once, no mutant                                                 passes
=================================== =========================== ===========================

The run times are the simulator's wall times of the mutant build with no mutant selected, three
runs at once on three cores (before, from the check's own reference runs). Without mutants,
``make tb-run`` on commit 8d6a713 passes all twelve runs one after another in 20.2 s. The sign-off's
own bench and coverage checks were not run in this round.

Open
----

The bar of 26 of 30 is not met. Of the six survivors of the whole draw, 0, 4, 16 and 20 change
only the design's own choices (a victim, the order of two operations that the interface leaves
free, arbitration that moves latency), and 18 moves a timeout within its window. Mutant 17 can be
seen at the ports if it is reached, but the completion queue of tile b0 never had both banks ready
in the cycle after a one-bank reservation with two credits left. The control draw meets its bar,
and its survivors 101, 105, 106 and 112 were not worked on in this round.
