Second pass: bench rules, power grids and whole sign-off
========================================================

After the first whole sign-off runs (run record *First routing of every level*) the partitions
failed only on the bench's timeouts run and on static drop, and the top had not finished. This
pass settled the bench's open ordering rules, rebuilt the power grids of every level, moved one
budget, froze the RTL, and ran every level whole again. The layouts are those of the CI flow at the
commit that the README names.

Bench
-----

The timeouts run failed its sweep-under-load section, with timeouts up to 3,058 cycles after their
deadline tick against the interface's 2,100. That section offered a lookup every cycle next to the
timeouts, so lookups and timeouts together asked more of the completion port than its one transfer
a cycle, and no design could meet the bound there. The interface now bounds the timeout latency
only while lookups and timeouts leave the completion port spare cycles, and the section offers
lookups at 0.6 a cycle with a quarter of the inserts in the 64-tick class. It passes.

The random run failed at seeds 1, 7, 10 and 11 on a lookup held back by completion backpressure
while its entry's deadline tick came, and at seeds 3 and 5 on the bench's 256-cycle window for a
repeated insert. Both races are now stated in the interface by events rather than cycles (review
findings B1 and B2), and the scoreboard follows them:

    BENCH FAIL cycle 19581: lookup with tag 0x02f05bfd (key conn 0x10de6 call 0xdf6165ab) in cycle
    15720 unmatched, but the insert of cycle 15245 (context 0x5ba8db7520cd06a8) was live; it ended
    TIMED_OUT in cycle 16623

All twelve runs pass at the default seed in 13 to 17 s, the random run at seeds 1 to 20 and every
other run at seeds 1 to 3. New directed cases and the mutant runs are in the run record *Bench
under the refined ordering rules*. One new directed test, ``insert_behind_lookup``, fails on the
RTL in 3 of 12 rounds: a lookup that waits in front of the dispatcher behind about 90 lookups held
by backpressure is passed by the insert of its key, accepted two cycles later, and matches it
(review finding B4). It runs apart from the twelve (``make tb-open``), because a failing run stops
the coverage and mutant checks, and it is listed as open. The RTL is frozen, and the fix, a compare
of each insert with the lookups waiting ahead of the dispatcher, is left for a change with this
test as its reason.

Power grid and budgets
----------------------

The grids of all three levels changed (run record *Power grid and static drop*). The timer then
missed setup by 1.2 ps at sign-off from ``scan_in[3]`` to the first flop of its chain, behind the
hold buffer that the 40 ps minimum arrival needs::

    fail setup/func/SS: -0.001194 ns (at least 0), scan_in[3] to g_bank[1].u_bank.buffer_data[167]$_DFFE_PP_/SI

The budget of 800 ps left the top's wire 278 um where its longest needs 149 um (671 ps in
``make check-budgets``), so the timer's scan input budget is now 760 ps. The timer's whole run
then met setup with +9.1 ps, and +10.1 ps on its final grid.

Whole sign-off runs
-------------------

=========== =========== =========== ========== ========== ======== ============ ===============
level       setup (ps)  hold (ps)   drop VDD   drop VSS   power    cells        verdict
=========== =========== =========== ========== ========== ======== ============ ===============
rct_tile    +15.8       +8.4        0.87%      0.93%      53.1 mW  34,213       mutants open
rct_timer   +10.1       +7.0        0.69%      0.78%      40.2 mW  32,216       OPEN (mutants)
rct_top     +39.5       +8.2        1.06%      1.05%      275 mW   69,019       see below
=========== =========== =========== ========== ========== ======== ============ ===============

The top's run on its final layout passed every check up to and including gatesim, ir, the
constraint checks and clocks when this record was written; its DRC and mutant checks had not
finished (the mutant check alone, run earlier on the same RTL and bench, caught 24 of 30), and its
levels check stays open while the partitions are not PASS. Its power (275 mW) is the sum of its
own 22.8 mW and the partitions' runs. The tile's run ended FAIL only on a pending row that no longer matched anything (the gatesim row
of the old timeouts failure), which has been removed; every other check passed but mutants. The
timer's run ended OPEN on mutants alone. Both DRC checks ran on a sample of windows (50 of 247 for
the tile, 36 of 169 for the timer); the strap positions that caused the M4 spacing markers are held
by a script over every SRAM and register file instead (run record *Power grid and static drop*).

Flat timing and the project's checks
------------------------------------

``make flat-timing`` on the new layouts: setup +6.7 ps at SS (inside the timer, from its arm queue
to a wheel buffer) and hold +7.4 ps at FF in functional mode, and both shift corners pass. The worst
paths across a partition's edge have 32.7 to 103.0 ps of setup slack and 41.7 to 54.3 ps of hold
slack. ``make equiv`` proves all three final netlists equal to the RTL.

``make check-targets``: the top's registers of the timer now sit 1.8 ps from the top's mean (the
tiles 16.0 to 17.5 ps), which closes that clock-plan item. The tile's port registers spread 35.6 ps
(31.2 ps before) and the timer's insertion delay is 43.7 ps below the tile's (58.1 ps before),
against the 30 ps plan; both stay open. The new aspect check fails on the die's 2.04:1 against
about 3:2.

Not done
--------

The mutant checks are below their bar at every level (tile 23 of 30, timer 24, top 24, against
26; control 16, 17 and 15 of 20 pass), and most survivors change nothing that the ports show. Starting utilization, the throughput goals and the aspect stay open with the reasons that
signoff/pending gives.
