Third pass: rates, ordering fixes, partition benches, the 3:2 floorplan and whole sign-off
==========================================================================================

This pass changed the RTL where the bench and the reviews found faults, gave both partitions
benches of their own, laid the block out on the 3:2 floorplan and ran every level's whole sign-off
on the result. The layouts are those of ``make layout`` with ``FLOW_THREADS=8`` at commit 184dc07
(the README names the commit that holds this record), which rebuilt the figures of the layouts of
commit 6228507 exactly.

RTL changes
-----------

Every change has its failing case and the test that now passes. The top bench's twelve runs pass
after each.

========================================== ======================================== ===============================
change (commit)                            reason                                   covered by
========================================== ======================================== ===============================
an insert waits behind an older lookup of  a lookup held by completion backpressure ``insert_behind_lookup``, now
its key in the shell, with order marks     matched a later insert of its key        in the bench's last run
that do not wrap (9817f88)                 (review finding B4)
the merge takes the top's stream first,    lookup rate 0.9978 (run record Lookup    workload: 1.0000 at seed 1
a lookup waits only for a put of its own   rate of the workload run)
key (3c74fe8)
an arm is due only when its deadline lies  early timeouts after a scan held more    ``timeout_after_hold``, timer
at or behind the reference, against the    than 1,025 ticks (review finding C3)     bench ``window`` and ``lag``
tick count (44b4aa8)
tile events as a 3-bit count a bank        120 reads of four bad slots counted 189  tile bench ``event_burst``
(5c92963)                                  of 486 corrected errors
``scan_behind`` holds inserts while the    lags of 8,193 ticks put new deadlines    timer bench ``lag_wrap``
scan trails by more than 4,096 ticks       past the reference modulo 2^14
(fa93f26)
========================================== ======================================== ===============================

Sending an insert's two finds independently was tried for the insert rate and not kept (run record
*Insert rate*).

Benches
-------

Both partitions now have their own bench at their ports, with a reference model, a workload run at
the traffic that the top's sustained workload gives them (their power comes from it) and the
directed cases of their run records. The figures come from the whole runs below.

=========== ======================= ================ ===================== ==========================
level       runs                    lines, branches  mutants (bar 26, 14)  workload
=========== ======================= ================ ===================== ==========================
rct_tile    12, 15 items pass       100%, 100%       25 of 30, 18 of 20    0.5 probes, 0.70 updates
rct_timer   10, 13 items pass       100%, 100%       28 of 30, 18 of 20    1.19 arms, 0.99 completions
rct_top     12, 15 items pass       99.86%, 99.83%   24 of 30, 15 of 20    1.0 lookups, 0.4195 inserts
=========== ======================= ================ ===================== ==========================

The top's mutant figure is from ``--only mutants`` at commit 8d6a713 (run record *Mutants of the
top*). The survivors of every level are listed with the test tried in the records of the benches.

Layout
------

The floorplan is that of the run record *Floorplan at 3:2*, with two changes made after the first
whole runs: the tile's M6 straps every 5.4 um (commit 6228507) and the ECO round's treatment of
output ports short of setup (commit a0667af). The same denser M6 in the timer was tried and
dropped (commit 184dc07).

=========== ======================= ========== ========= ============= ============================
level       outline (um)            setup (ps) hold (ps) router DRC    ECO round at SS
=========== ======================= ========== ========= ============= ============================
rct_tile    91.752 x 231.66, 62.0%  +5.7       +7.9      0             nothing to do
rct_timer   62.448 x 231.66, 62.0%  +0.7       +6.9      0             7 hold cells out, 42 cells to
                                                                       SLVT: -12.8 -> +0.7 ps
rct_top     450.6 x 312.96, 1.44:1  +10.3      +9.6      0             nothing to do
=========== ======================= ========== ========= ============= ============================

Setup is the flow's own final timing at SS and hold at FF (``reports/6_final_*``).

Whole sign-off runs
-------------------

Each level was run whole with ``--record`` (runs/signoff.csv): the tile on the layout of commit
6228507, the timer on that of the same commit (rebuilt unchanged at 184dc07), and the top at
184dc07.

============ ============================================ =============================================
level        result                                       failing items
============ ============================================ =============================================
rct_tile     SIGNOFF FAIL, 25 passed                      hold at SS -5.06 ps (scan_in[2], 2 endpoints);
                                                          mutants open (25 of 30, 18 of 20)
rct_timer    SIGNOFF FAIL, 26 passed                      VSS drop 1.0209%; port register skew 55.1 ps
                                                          against 47.6 ps at SS
rct_top      SIGNOFF OPEN, 26 passed                      mutants (24 of 30, 15 of 20), levels, goals
                                                          (inserts 0.4195, die 141,020 um2), all listed
============ ============================================ =============================================

The tile's setup slack is +24.9 ps and its drop passes with the denser M6 (it failed at 1.25% VDD
and 1.27% VSS on the layout before, commit 496510c). The timer's setup is +12.7 ps and hold
+5.9 ps, its mutants pass (28 of 30, 18 of 20) and its power is 45.8 mW; the tile's is 65.1 mW.
The top's setup slack is +17.9 ps and hold +9.5 ps, its static drop 0.79% of VDD and 0.88% of VSS
with the partitions' power (286 mW in all), and its DRC, LVS, equivalence, gatesim and coverage
pass. Its levels check found the tile's run FAIL and no run of the timer's on the timer's GDS as
rebuilt at commit 184dc07 (the same layout, written again). The verdict lines are in
runs/signoff-excerpts.rst.

Violations by class
-------------------

================ ============================== ============================================ ==========================
class            where, figure                  cause                                        fix, and state
================ ============================== ============================================ ==========================
setup            timer, 10 output ports, -12.8  mostly a flop's clock-to-output and the port ECO: hold cells out, SLVT
                 ps (flow, before the ECO)      buffer, behind a late gated clock branch     path cells; +12.7 ps in
                                                                                             sign-off
setup            top, 2 scan outputs, -11.4 ps  three hold cells (277 ps) with 142 ps of     ECO: hold cells out; gone
                 (flow, first build)            hold slack at FF                             after the partitions'
                                                                                             rebuild
hold             tile, scan_in[2] at SS, -5.06  sign-off reads 11 ps less hold than the      open; an ECO margin on the
                 ps, 2 endpoints                flow's final timing on this input            inputs buffered the clock
                                                                                             port and was dropped
IR               tile, 1.25% VDD, 1.27% VSS     last M6 pair 10.8 um short of the north      M6 every 5.4 um: passes
                                                edge
IR               timer, VSS 1.02%               port band midway between two M6 pairs        open; M6 every 5.4 um left
                                                                                             6,233 router violations
clocks           timer, port skew 55.1 ps       gated branches not balanced against free     open
                 against 47.6                   ones
mutants          tile 25 of 30, top 24 of 30    survivors not visible at the ports           open, listed
goals            inserts 0.4195, die 141,020    stash residence; top strip needs 79.1 um     open, listed
                 um2
================ ============================== ============================================ ==========================

What was not run
----------------

The tile and the timer were not run whole again after the last changes to other levels, and no
level was run with ``--release``. ``make signoff`` from a clean checkout was not run in this pass.
