Bench under the refined ordering rules
======================================

The interface specification (When requests meet) now states two rows exactly: a lookup of a key
whose deadline tick comes before the lookup's completion is transferred may either match or leave
the entry to time out, and a repeated insert whose earlier entry ends after the repeat is accepted
may be refused or placed. The bound on timeout latency holds only while lookups and timeouts leave
the completion port spare cycles (Normal operation). The bench followed older readings of these
rules, and the random run failed at seeds 1, 3, 5, 7, 10, 11, 15, 16 and 20 of 1 to 20.

Cause
-----

The scoreboard took a lookup accepted 16 cycles or more before the deadline tick as a certain
match. Completion backpressure holds such a lookup back, and the expiry reaches the table first::

    BENCH FAIL cycle 19581: lookup with tag 0x02f05bfd (key conn 0x10de6 call 0xdf6165ab) in cycle
    15720 unmatched, but the insert of cycle 15245 was live; it ended TIMED_OUT in cycle 16623

A repeat that was not refused was accepted only if a lookup found it within 256 cycles. At seed 5 a
lookup 279 cycles after the repeat took it in place of its refusal, which the row for a key that is
already live allows, and at seed 3 the repeat was placed after the earlier entry's deadline tick.
At seed 15 an insert was refused while an earlier repeat still waited for its own refusal, which
the scoreboard did not count as a live entry.

Fix
---

The scoreboard now judges a lookup against the cycle its completion is transferred. An unmatched
lookup is an error where an entry accepted before it was not consumed earlier, had not timed out
before the lookup was accepted, and had its deadline tick only after that completion, or was
matched later. A repeat counts as live until its refusal is transferred. A repeat that was not
refused and not matched must come after its earlier entry has ended (by the acceptance of the
lookup that consumed it, or by its deadline tick), and a repeat that times out must do so after
that. Timeouts are held to 2,100 cycles except where completion ready was low since reset or the
port offered a completion in 64 cycles in a row from a sweep before the deadline on. The timeouts
run now waits for the last 64-tick entry before it looks up the long ones at full rate, so its load
phase stays checked.

Each changed check was seen to fail on a scratch copy of the RTL with one line changed:

===================================== ==============================================================
change                                first report
===================================== ==============================================================
tile key compare ignores slot 3       lookup in cycle 16211 unmatched in cycle 17108, but the insert
                                      of cycle 16181 (deadline tick in cycle 17210) was live
duplicate replies of finds ignored    insert of cycle 2712 repeats the live entry of cycle 2616 and
                                      timed out in cycle 3815, before that entry ended (MATCHED,
                                      cycle 3826)
list compare counts cancelled         insert of cycle 21705 refused, but no entry of its key was live
inserts
wheel scan advances every other       42 late timeouts with their deadline tick in the load phase of
cycle                                 the timeouts run
===================================== ==============================================================

New directed cases cover an insert of a key again right after a lookup consumed it in flight, a
lookup just ahead of the insert of its key while backpressure holds its probe in a tile, table B
entries under backpressure and with injected errors, and two inserts that find the last free slot
of one bucket at once in either table.

Results
-------

=================================== ====================== ======================
figure                              before                 after
=================================== ====================== ======================
random run, seeds 1 to 20           11 pass                20 pass
other runs, seeds 1 to 3            33 pass                33 pass
twelve runs in Verilator            10.7 s                 12 to 17 s
twelve runs in the simulator        not run                pass, 20 s
coverage, lines                     not run                99.86% (top), 100% (tile, timer)
coverage, branches                  not run                99.82% (top), 100% (tile, timer)
=================================== ====================== ======================

Mutants were first measured once the new rules passed, and again after the new directed cases.
Each check ran on four cores.

=========== ==================== ==================== ==========
level       first (all, control) after (all, control) check time
=========== ==================== ==================== ==========
rct_tile    23 and 15            23 and 16            516 s
rct_timer   24 and 17            24 and 17            319 s
rct_top     22 and 14            24 and 15            1,473 s
=========== ==================== ==================== ==========

Open
----

The directed test ``insert_behind_lookup`` (``make tb-open``) fails on the RTL. With 89 to 91
matched lookups held by backpressure ahead of it, a lookup accepted two cycles before the insert of
its key waits in front of the dispatcher, the insert passes it, and the lookup matches that insert::

    BENCH FAIL cycle 9941: lookup with tag 0x3decea56 in cycle 4785 matched the insert of cycle
    4787, accepted after it

The dispatcher holds a lookup behind an older insert of its key (counterexample 1 of the protocol
models) but not an insert behind an older lookup. The test stays out of the sign-off runs so that
coverage and mutants can be judged, and signoff/pending lists it.

None of the three levels reaches 26 of 30 mutants. The surviving mutants were each run on every
test and read against the interface. Most change nothing that the ports show (the error position
kept in a corrected word, a reserved bit, the idle data of a tile output, arbitration order, victim
choice, a second arm buffer that shadows the first), and two reorder an expiry and a probe of the
same entry, which the interface leaves free. One tile mutant (a queue mark) is caught at seed 3 of
the random run but not at seed 1, and one top mutant (one completion credit too many in a table B
tile) was not reached.
