Bench for the redesigned update path
====================================

The specification for a while let an insert send its two finds independently, the table A find as
soon as its bucket and a port of table A were free and the table B find in the same cycle or
later, with the locks taken in table order. That version was measured slower and not kept (run
record *Insert rate*): an insert again sends both finds in one cycle, only when both buckets are
unlocked. The test below was written for the independent finds and covers the pair as well. The
shell now holds an insert behind an older lookup of its key (rule 10 of Ordering rules). The
interface specification is unchanged, so the scoreboard is too.

New directed test
-----------------

Two inserts whose keys share both buckets are the case that table order protects: if each could
take its locks in either order, each could hold one bucket and wait for the other. The test
``inserts_share_pair`` sends such a pair 24 times. The pair's buckets are empty, full in table A
only, or full in both tables, the second insert follows the first by 0 to 3 cycles, and a third
insert just ahead shares only the table A bucket (even rounds) or only the table B bucket (odd
rounds), so that one of the two locks is taken when the pair arrives.

A pair stuck in the in-flight list would still be matched from the list by a lookup, so lookups
alone cannot see the fault. From round 12 on the pair takes the one-tick class, and both entries
must time out within 3,000 cycles. The test runs with the other directed cases in one run of the
bench (``+test=lookup_behind_insert,...,lookup_meets_put,inserts_share_pair``).

================================================================ ========================================
RTL                                                              result
================================================================ ========================================
as of commit 8961ac9                                             all 24 rounds pass
copy holding every find back to the last find's table B bucket   rounds 0 to 11 pass, then 19 errors
================================================================ ========================================

The copy is a stand-in for a lock that is never released. All 19 errors are pair inserts of the
one-tick class that never completed, 17 from the test's own check and 2 from the scoreboard at the
end of the run. The first report is::

    BENCH FAIL cycle 9336: second of two inserts that share both buckets, of the one-tick class:
    the insert of cycle 6036 (key conn 0x45072 call 0x15a723e3, context 0xcbc47336090a425b) is
    PENDING, expected TIMED_OUT

Rule 10 is the case of the directed test ``insert_behind_lookup``. The RTL of commit 8961ac9 failed
it; from commit 9817f88 on it passes, and it now runs with the last directed run of the bench
(``+test=late_old_deadline,reinsert_after_timeout,stale_expiry,insert_behind_lookup``), so
``make tb-open`` is gone.

Timeouts after long completion holds
------------------------------------

Review findings C3 and C4 gave two cases in which a long hold of ``cpl_ready`` made an entry time
out at the wrong tick. Both are now directed tests, and a third covers finding C1. Every hold uses
the least tick spacing of 16 cycles, so a tick is 16 cycles and a wrap of the tick count is 262,144
cycles.

``timeout_after_hold`` (C3) runs after ``latency`` (``+test=latency,timeout_after_hold``). It
inserts 320 entries of a 64-tick class and drops ``cpl_ready`` for 2,500 ticks (40,000 cycles).
The entries come due during the hold, their expiries fill the completion path and the scan stops.
In the cycle in which ready rises, 24 inserts of the 8,191-tick class are offered. The same is then
repeated with a hold of 4,096 ticks (65,536 cycles), one tick short of the length after which the
interface lets a timeout come a wrap late. The second hold lies inside the life of the first batch,
which saves a full class of simulated time. Every entry of both batches must time out after its
deadline tick (the scoreboard's early check), and no later than 2,100 cycles after it plus the
scoreboard's allowance for entries due in the same wheel row.

``timeout_behind_lookup`` (C4) runs after ``config`` (``+test=config,timeout_behind_lookup``). With
``cpl_ready`` low, lookups of fresh keys are offered one at a time until ``lkp_ready`` falls, which
takes 80 lookups. After the path has drained the hold starts again, and the 78th to 80th lookups
are of one new key, so they are the ones left waiting in the shell. An insert of that key with
class value 0 is then accepted and waits behind them. Lookups that miss in both tables leave the
tiles free, so the scan keeps running. Ready rises 7,500 ticks (120,000 cycles) after it fell. The
entry is armed 7,500 ticks after its deadline, and its timed-out completion must come within 2,100
cycles of the hold's end. The test fails its own stimulus if the second hold takes a different
number of lookups than the first.

``lookup_behind_waiting_insert`` (C1) runs last in the directed run that starts with
``lookup_behind_insert``. In each of eight rounds, 40 inserts whose keys share one table A bucket
are offered back to back. The bucket's lock lets one find through at a time, so the in-flight list
fills and the later inserts wait in the shell. The keys from the 17th on (every one in even rounds,
every other one in odd rounds) are looked up in the cycle after their inserts transfer, and every
such lookup must match. The other keys are looked up once the round has settled.

The figures below are from ``make tb-run`` at commit 577de4a with seed 1, whose 12 runs all pass in
21.6 s. The probe lines (lag, held insert) come from the probes that only ``make tb-run`` compiles
in. The old timer is the timer partition's RTL before commit 44b4aa8, with its fixed bound of 7,168
ticks, built with the bench of commit 577de4a and run without probes.

============================== ================================================ =====================================
test                           RTL of commit 577de4a                            old timer
============================== ================================================ =====================================
timeout_after_hold, 2,500      scan lag 2,469 ticks at the arms, all 24 time    all 24 time out within a few ticks
                               out 294 to 734 cycles after the deadline tick    of their arms, about 8,186 early
timeout_after_hold, 4,096      scan lag 4,096 ticks, all 24 time out 354 to     all 24 time out within a few ticks
                               877 cycles after the deadline tick               of their arms
timeout_behind_lookup          insert held 119,785 cycles, scan lag 47 ticks,   no timeout within 8,400 cycles of
                               timed out 82 cycles after the hold               the hold, waiting for the wrap
lookup_behind_waiting_insert   144 of 144 lookups matched, all accepted in the  not run
                               cycle after their inserts, ``ins_ready`` low
                               for 21 to 80 cycles a round
============================== ================================================ =====================================

The old timer fails ``timeout_after_hold`` with 48 errors, one early timeout for every entry of both
batches. The first report is::

    BENCH FAIL cycle 40828: early timeout of context 0x0ed9366e50ea7b12 (key conn 0x13568 call
    0x669463ac): accepted in cycle 40741 at tick 2527, class 8191 ticks, deadline tick 10718, tick
    count now 2532

It fails ``timeout_behind_lookup`` with::

    BENCH FAIL cycle 129209: class value 0 held behind a lookup for 7500 ticks: the insert of cycle
    1035 (key conn 0xa7e6e call 0xac821abc, context 0x912954853410156d) is PENDING, expected
    TIMED_OUT

and then with the watchdog at 140,000 cycles, so the run ends before the wrap would have come.

The sign-off command's bench and coverage checks (``signoff run signoff/rct_top.toml --only
bench,coverage``) pass at commit 11e7ec6, which changes only a summary line of the bench: all 12
runs in 19.9 s of simulation against the 40 s
that the checks allow, and coverage of 99.86% of lines and 99.83% of branches. Gate-level runs and
mutants were not run.

Without probes, ``latency,timeout_after_hold`` takes 5.0 s in Verilator (246,171 cycles),
``config,timeout_behind_lookup`` 2.4 s and the directed run with ``lookup_behind_waiting_insert``
1.3 s. The two timeout tests add about 7 s to the bench's runs.

In ``timeout_behind_lookup`` the bench asks for more than the interface promises: after 4,097 ticks
of backpressure or more the interface allows a timeout one wrap late. The specification's due test
gives the exact outcome here, because an entry armed less than 8,193 ticks after its deadline is due
at once, and today's RTL meets it. The test of an insert held for 8,193 ticks or more, which the
specification expects a wrap late, was not written.

Not in the specification yet
----------------------------

The specification lists a move's find and put as one transfer among the levers for the insert
rate, but does not adopt it. No test was written for it. The timeout scoreboard still waives the
bound wherever completion ready was low, as the interface allows, so only the tests above hold
timeouts after a hold to the window.
