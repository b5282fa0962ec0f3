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

=============================================================== ========================================
RTL                                                             result
=============================================================== ========================================
as of commit 8961ac9                                            all 24 rounds pass
copy holding back every find to the last find's table B bucket rounds 0 to 11 pass, then 19 errors
=============================================================== ========================================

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

Not in the specification yet
----------------------------

The specification lists a move's find and put as one transfer among the levers for the insert
rate, but does not adopt it, and the interface gives no limit on how long completion backpressure
may last within the timeout bound. No test was written for either. The timeout scoreboard still
waives the bound wherever completion ready was low, as the interface allows.
