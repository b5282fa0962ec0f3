Ninth pass: repairs of the top's ordering, timeout, tick, injection and reset faults, scan_en timed
=====================================================================================================

Verification of ``rct_top`` at its ports at the eighth pass (commit 16dd6cf) found nine faults of
the RTL against sentences of the interface and the requirements, and two checks weaker than
required: ``scan_en`` was held by case analysis in both modes, so its paths were never timed, and
CI never read the router's count of wiring faults. This pass mends each at its cause, adds a test
to the top-level bench for each RTL fault that fails on the old RTL and passes on the new, brings
the documents in line, and lays the block out once again from a clean checkout. The partitions'
RTL is unchanged. Every layout was built with eight threads.

The faults and their tests
--------------------------

Each test below was run on the RTL of commit 16dd6cf in Verilator at seeds 1, 2 and 3 and in the
simulator at seed 1, and failed at each with the line given (seed 1). On the repaired RTL (commit
7e77ef3) every run of the bench passes at seeds 1, 2 and 3 in Verilator and at seed 1 in the
simulator.

=============================== ============================================================== ==================================================
test                            fault and its cause                                            first failing line on the old RTL (seed 1)
=============================== ============================================================== ==================================================
lookup_meets_pending_stash      a lookup compared the stash before the in-flight list, marked  ``lookup ... (cycle 418) unmatched, expected
                                the stale pending entry of a victim that had already left,     matched``
                                and came back unmatched while a newer insert of its key
                                waited in the list
lookup_beside_hinted_put        a lookup was held only behind a put of its own key, so the     ``lookup ... (cycle 1220) matched, expected
                                second of two lookups passed a waiting hinted put whose        unmatched``
                                victim had its key, took the victim from its slot, and the
                                first came back unmatched
insert_after_consuming_lookup   an insert's finds had no hold against a probe of their bucket  ``the insert of cycle 1378 ... is REFUSED,
                                in the probe channel, passed the probe of the lookup that      expected PENDING``
                                consumed the key's entry, and refused the insert as a repeat
lookup_behind_held_config       a held insert with a configuration packet behind it was not    ``the lookup of K ... got no completion in 2000
                                taken, so a lookup of its key waited in the hash register      cycles``
                                for a list that only a lookup or a timeout could empty
timeout_in_list                 the in-flight list had no due test, so an insert waiting       ``no completion for context ... deadline tick 367
                                there for a stash entry never timed out, and one armed over    reached in cycle 6175``
                                8,192 ticks late read as ahead
tick_before_insert              the tick count captured at acceptance left out a tick sampled  ``early timeout of context ... accepted in cycle
                                one edge before                                                2504 at tick 1``
lookup_rate_with_ticks          the join table sent the owed completion of the lowest index    ``5931 lookups accepted in 6000 cycles (0.98850
                                first, so a high index waited until the IDs wrapped onto it    a cycle)``
inject_masks_in_order           the tiles held one ECC injection mask, which a second write    ``lookup ... (cycle 917) matched, expected
                                replaced before the first masked insert was written            unmatched``
ports_in_reset                  the ready outputs and ``cpl_valid`` took their reset two       ``ins_ready 1, lkp_ready 1 ... in cycle 338,
                                stages behind the boundary register of ``rst_n``               expected all low``
=============================== ============================================================== ==================================================

The model's deadline check now follows the interface: an insert accepted at the edge after a tick
counts that tick. With it, ``late_old_deadline`` also failed on the old RTL, by the tick fault.

The mends, in short:

* The dispatcher compares a lookup with the in-flight list first and with the stash only when the
  list misses. It holds a lookup also behind a waiting hinted put whose victim has its key (its own
  term of ``lookup_ready``), and holds an insert's finds like its puts while a probe of their bucket
  waits or is dispatched. The join table sends the oldest owed completion first.
* Each in-flight entry keeps a due flag. A due entry whose hinted put waits for a stash entry gives
  its bucket up and times out from the list; while a due entry waits, only due entries send finds.
* The shell takes a held insert even with a configuration packet behind it, and marks those packets
  so that a seed write among them is refused. The tick count at acceptance includes a tick sampled
  at the edge before. A write to ``ECC_INJECT`` waits at the head of the insert stream while the
  insert that carries the previous mask is owed. The skid buffers at the pins clear their valid and
  ready registers at the first edge that samples ``rst_n`` low.

The bench's workload figures on the repaired RTL (``make tb-run`` at commit 7e77ef3):

========= ===================== ===================== =====================
seed      lookups a cycle       inserts a cycle       before (16dd6cf)
========= ===================== ===================== =====================
1         1.0000                0.4042                1.0000, 0.4195
2         1.0000                0.3975                1.0000, 0.4025
3         1.0000                0.3940                0.9998, 0.4012
========= ===================== ===================== =====================

The lookup rate now meets 1.0 at all three seeds, so its pending row was removed. The insert rate
fell at these three seeds. Over seeds 1 to 16 the workload's mean insert rate was 0.4002 before the
dispatcher's repairs and 0.4015 after, so the drop at seeds 1 to 3 is the spread between seeds. The
goal stays listed.

scan_en and the wiring check
----------------------------

In shift mode the constraints of every level now time ``scan_en`` as data, with 1,600 ps at the
block's pin and 2,500 ps at a tile's and 2,300 ps at the timer's (the top's ``scan_en`` tree
reaches them by 2,437 and 2,193 ps at SS on the eighth pass's layouts). The flow's repairs time it
the same way, so hold repair now covers it, and the partitions' views carry its checks. On the
eighth pass's layouts the tile alone missed ``scan_en`` hold at FF by 1.9 ps, since no repair had
seen it. In the functional mode it stays held low, and its void input delay is gone.

``flow/common/check_layout.tcl`` now reads the final wiring check's count and fails on a nonzero
or missing count unless signoff/pending lists the level's ``route_wiring`` key, and the final
extraction refuses a layout with connection faults. On a copy of the tile's routed database with
one M3 segment of a signal net removed, the wiring check counted 9 faults, extraction refused the
layout, and ``check_layout`` failed (``FAIL wiring: 9 wiring faults ... not listed``). A report with
a nonzero count and a clean router report passed the old check and fails the new one.

The timer's port clock step
---------------------------

With ``scan_en``'s hold repaired, the timer's rows are 93% full. The first layout of this pass ran
the port clock step's three rounds as before. The second round gave 116 early groups new buffers,
the legalizer moved 196 cells over 12 rows (``port_clock_115`` by 121.7 um), and about 700 port
registers came out 60 to 110 ps late (spread 26.9 -> 123.1 ps on the extracted wires). Three
versions followed:

============================================================ ================ ================= ===========
version                                                      tile spread (ps) timer spread (ps) timer setup
                                                                                                (ps, flow)
============================================================ ================ ================= ===========
three rounds, as in the eighth pass                          22.8             123.1 (stopped)   \-
a new cell only where three times its area is free nearby    46.9             37.2              +4.0
new buffers that the legalizer moved over 10 um taken out    22.8             40.5              -16.1
as the last, and one round in the timer                      22.8             26.9              +1.7
============================================================ ================ ================= ===========

The first row is the main build's layout with the flow of commit 3c412d2
(stopped in the timer's round at SS); the second is the clean checkout at commit 46a06bf, the third
at 14dcd63 and the last at a748af0, whose layouts the sign-off runs used. Spreads are those of the step's own report at the end of the round at SS, except the middle two
rows for the timer, which are the final report's. The room check turned away most of the tile's
early groups too. Taking far-moved buffers out again left the other displaced cells where the
legalizer had put them (setup -16.1 ps at ``expire_slot[41]``). The flow keeps the check after
legalization at every level, and the timer runs one round (``flow/rct_timer/route.tcl``).

Clean-checkout run
------------------

``make signoff`` in a fresh clone, with its build folder empty, laid out every level with eight
threads at commit 6f52e4e (RTL and flow as final), ran the partitions' whole sign-off runs with
``--record``, and then the top's. A CI rehearsal at that commit failed the top's mutant step (25 of
30 caught, at least 85% wanted): a fault of the timer's arm queue (bit 1 of the load position of
``u_timer.g_arm[1].u_arm_queue.g_bank[3].u_queue`` stuck at 1, which overwrites the second queued
arm while a third is pushed) survived every run, since ``timeout_behind_arms`` backs the queues up
with entries that are looked up before they time out. ``expiries_after_arm_burst`` (commit 537adb7)
inserts 400 entries of the 2-tick class into wheel SRAM 3 from tiles 0 and 1 and lets every one
time out. With that fault put into the queue in a copy of the RTL it fails (no completion for the
entries inserted from cycle 310 on), and on the design its run passes at seeds 1 to 3 in the
simulator. The clean checkout was moved to commit 537adb7 before the top's sign-off run began, and
to commit 64316fd before the project's checks. The commits between change the top-level bench,
pictures, documents and signoff/pending, and no layout input or partition bench.

=========== ======================================================== ===============================
level       sign-off verdict                                         setup at SS, hold at FF (ps)
=========== ======================================================== ===============================
rct_tile    SIGNOFF PASS, 27 passed                                  +5.9, +4.2
rct_timer   SIGNOFF PASS, 27 passed                                  +13.7, +4.6
rct_top     SIGNOFF FAIL, 24 passed; 4 timed out, goals open         +13.7, +6.0
=========== ======================================================== ===============================

=================================== ================== ================== ==================
figure (sign-off)                   rct_tile           rct_timer          rct_top
=================================== ================== ================== ==================
static drop, VDD / VSS              0.57% / 0.95%      0.66% / 0.65%      0.80% / 0.92%
power at the workload               66.1 mW            45.5 mW            337.8 mW
port registers from the mean        26.7 ps            18.4 ps            not run (time-out)
mutants, all and control            26 of 30, 18 of 20 28 of 30, 18 of 20 26 of 30, 16 of 20
lines and branches covered          100%, 100%         100%, 100%         99.87%, 99.84%
=================================== ================== ================== ==================

The top's whole sign-off run gave SIGNOFF FAIL. Its exceptions audit of shift mode at SS, which
takes each of the 412 ports in turn, had not finished after 60 minutes (the time-out at a patience
of 3), so the exceptions, constrained, clocks and sdc checks could not run and count as failed::

    ERROR exceptions   0 of 1 items passed, 4831 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL rct_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: goals

At the eighth pass, with ``scan_en`` held in shift mode, the same audit finished within the limit;
timed as data, it sees many more paths from each port. The other 24 checks passed, among them slack
(setup +13.7 ps at SS, hold +6.0 ps at FF), mutants (26 of 30 and 16 of 20, the arm-queue fault of
the CI rehearsal now caught) and levels (both partitions PASS), and its goals stay open on the
insert rate and the die area. The top's configuration now sets a patience of 6 (a 120-minute
time-out); the four checks were not run again in this pass. The tile's VSS drop fell from 6.89 to 6.68 mV. The top's synthesis gave 70,882 cells (69,033 at the
eighth pass), and its global route ended with 720 tracks of overflow, which the detailed route
cleared in 28 minutes.

=========================== ====================================================================
own check                   result
=========================== ====================================================================
make flat-timing            PASS: functional setup +10.7 ps at SS, +119.9 at TT, +178.3 at FF,
                            hold +9.9, +7.0 and +5.2 ps; shift setup +660.7 ps at SS (``scan_en``
                            into a clock gate of ``u_tile_b0``), hold as in functional mode
make check-budgets          PASS with six listed: 68 of 74 instance groups pass; the scan inputs of
                            ``u_tile_a1``, ``u_tile_b1`` and ``u_timer`` miss their split (setup
                            receiver -127.9, -37.4 and -29.0 ps in the functional mode, hold sender
                            -14.9, -5.7 and -6.9 ps in both), while the whole paths meet setup by
                            +26.2 ps and hold by +13.7 ps at least
make check-targets          PASS with one listed: port registers spread 22.7 ps (tile), 27.0 ps
                            (timer) and 21.1 ps (top); partitions' port registers +6.3 to +21.5 ps
                            from the top's mean; tile and timer insertion delays 45.9 ps apart
                            (326.5 and 280.6 ps) against 30
make scan-sim               pass at every level
make reset-sim              pass at every level
make check-layout           7 of 7 at every level, no wiring fault
=========================== ====================================================================

The flat timing, scan and reset simulations, ``make check-targets`` and ``make check-budgets`` ran
in the same checkout beside the timer's and the top's sign-off runs, once the layouts were final,
and ``make signoff`` ran them again after the top's run with the same results.
The first ``make check-targets`` and ``make check-budgets`` failed on the insertion delays and the
six scan-input groups; both pass once signoff/pending lists them (commits 2e38f75 and 64316fd).

Weaknesses and things not run
-----------------------------

* The tile's and the timer's insertion delays are 45.9 ps apart against the clock plan's 30 ps
  (listed). The timer's single round of the port clock step leaves its port registers at 269 to
  296 ps, while the tile's three rounds slid its window up to 318 to 340 ps. A second round in the
  timer, or a common delay at the timer's clock root, was not tried in this pass.
* Six scan-input groups of ``make check-budgets`` miss the split of their budget (listed). The
  hold misses are on the top's side, where the ECO round trims hold cells on partition inputs to
  the views' per-pin budgets; the setup misses are on the partitions' side in the functional mode,
  though each partition's own sign-off meets its scan-input budget. In the flat timing the input
  ``u_tile_a1/scan_in[3]`` must arrive by 1,159.3 ps, 627 ps after the tile's mean register clock
  (532.2 ps), where the budget allows 755 ps. The eighth pass met these splits, so the partitions'
  hold repair of the scan paths, which now runs with ``scan_en`` timed, is the likely cause; it was
  not confirmed.
* The top's exceptions, constrained, clocks and sdc checks have no result on these layouts (the
  shift audit's time-out); they wait for a run at the new patience.
* The top's SLVT share rose to 24.0% (15.3% at the eighth pass) against 25%, from its ECO rounds'
  threshold swaps.
* Four mutants of the top's draw survive every bench run: bit 7 of a tile bank's victim counter
  stuck at 0, a tile's probe-meets-expiry compare stuck at 0, a bit of the timer scan's sweep value
  stuck at 0, and one bit of the stash's find preference inverted. No test was written for them in
  this pass (the bar of 26 of 30 is met).
* An insert held in the shell behind a full in-flight list has no due test. If the list is full of
  long-class entries waiting on a full stash, a short-class insert in the shell times out only after
  a list entry leaves. It cannot time out there without its finds, which tell a repeat from a new
  entry. Not mended.
* A due entry's finds defer to a mover's finds of the same bucket, so it can wait out a chain of
  moves: with 24 entries of one bucket pair due together, one timed out 2,175 cycles after its
  deadline tick (a crowded case that the interface does not bound). While a due entry waits, no
  other entry sends a find.
* The end of a masked insert that never writes is recognised by its call ID and wake context. A
  different entry with the same pair ending through the top while the masked insert is owed would
  release the next ``ECC_INJECT`` write early.
* A seed write behind a taken insert is refused even when the lookup that took it was accepted
  before the write. The model does not check that case.
* With the oldest owed completion first, an unbroken flood of unmatched lookups keeps the top's
  stream busy and the tiles' completions wait behind it, as the interface allows (two matched
  lookups completed about 5,050 cycles late in one scratch run).
* ``lookup_beside_hinted_put`` reaches its case by chance: one to three of its 16 rounds at each of
  seeds 1 to 3 on the old RTL. The two-slot size was run only in scratch benches, where the bench's
  four-slot assumptions (the ID register, the ``ecc`` test's buckets) fail it on old and new RTL
  alike.
* The partition views' ``scan_en`` budgets (2,500 and 2,300 ps) were set by hand from the eighth
  pass's layouts; ``make derive-budgets`` covers the functional mode only.
* The tile's VSS drop margin, the top's scan-input hold trim and the model's run time stay as the
  eighth pass listed them.
* The message model leaves out repeated inserts together with displacement, and two lookups of a key
  together with a mover's put, which are the cases of the first two tests above.
