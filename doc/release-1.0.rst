fieldwren-rct 1.0 release notes
===============================

**This page shows today's state, on the layouts built at commit d6a3422 and the checks run on
them up to the commit that adds this page. It is not the release, and it will be filled in again
at the release from the layouts and whole sign-off runs that the release is built from.**

Release 1.0 of fieldwren-rct is the RPC request-response correlation table of the 400G SmartNIC as
a hard block (``rct_top``) for the NIC's top level, one instance for each port. It is built in
ASAP7 for one 1.05 GHz clock (952 ps), with the bank tile (``rct_tile``, placed four times) and the
timer and completion partition (``rct_timer``) as hardened partitions.

Contents
--------

===================================== =============================================================
item                                  where
===================================== =============================================================
GDS with the partitions merged in     ``make handoff``: ``build/handoff/rct_top.gds``
LEF abstract, pins on the south edge  ``rct_top.lef``, checked against the pin table by
                                      ``make check-handoff``
Liberty at SS, TT and FF              ``rct_top_ss.lib``, ``rct_top_tt.lib``, ``rct_top_ff.lib``
final netlists                        ``rct_top.v``, ``rct_tile.v``, ``rct_timer.v``
parasitics                            ``rct_top.spef``, ``rct_tile.spef``, ``rct_timer.spef``
constraints by mode                   ``rct_top.func.sdc``, ``rct_top.shift.sdc``
partition budgets                     design specification, section Partition budgets
flat timing reports                   ``make flat-timing`` in ``build/flat/``; run record *Flat
                                      timing of the assembled block*
integration notes                     ``doc/integration.rst``
===================================== =============================================================

The views are built from a clean checkout and are not part of the repository. The integration
notes say how each was made and what the NIC must provide.

Sign-off state by level
-----------------------

The whole sign-off runs below ran on today's layouts in the second pass (run record *Second
pass*). Only SIGNOFF PASS is signed off, and no level has it yet.

=========== ================== ========== ========= ============================================
level       last whole run     setup (ps) hold (ps) state
=========== ================== ========== ========= ============================================
rct_tile    second pass        +15.8      +8.4      open on mutants (23 of 30, 16 of 20); that run
                                                    also failed on a stale pending row, since
                                                    removed
rct_timer   second pass        +10.1      +7.0      OPEN on mutants (24 of 30, 17 of 20)
rct_top     second pass,       +39.5      +8.2      every check passed up to clocks when last
            not finished                            read; DRC and mutants not finished, levels
                                                    open until both partitions pass
=========== ================== ========== ========= ============================================

Since those runs the partitions' shift budgets of the scan ports were widened by the top's wire
(commit fb10a90). The partitions' timing checks were run again on them and pass (below), but their
whole runs have not been repeated.

Flat timing and budgets
-----------------------

``make flat-timing`` on today's layouts meets every target in both modes at SS, TT and FF: setup
+30.4 ps at SS and hold +7.5 ps at FF in functional mode, +1,905.5 and +7.5 ps in shift mode.
``make check-budgets`` passes 45 of 49 instance groups. The four misses are listed below, and every
path through them passes as a whole.

Runs since the whole runs
-------------------------

=============================================== ======================================================
run                                             result
=============================================== ======================================================
``make flat-timing``                            pass, six runs
``make check-budgets``                          pass with 4 listed misses
``make check-targets``                          pass with 5 listed misses
``make handoff`` from a clean checkout          pass in 1,281 s with 4 threads, from an export of commit
                                                19535f6; every view equals today's but for the GDS's
                                                time stamps
``make check-handoff``                          pass, 410 pins in order
rct_tile timing checks                          PARTIAL, all 8 timing checks pass: setup +15.8 ps,
(``signoff run ... --only timing``)             hold +8.4 ps, shift setup +1,883 ps at SS
rct_timer timing checks                         PARTIAL, all 8 timing checks pass: setup +10.1 ps,
(``signoff run ... --only timing``)             hold +7.0 ps
=============================================== ======================================================

Open items
----------

Every item is in signoff/pending with its cause.

=========================================== ===============================================================
item                                        figure today
=========================================== ===============================================================
``ecc_flip_mask`` into ``u_tile_a1``        65.7 ps after its 520 ps budget at SS (top's wire of
                                            inverters); whole path +89.6 ps
``top_completion_data`` into ``u_timer``    75.7 ps after its 420 ps budget at SS; whole path +131.1 ps
scan inputs of ``u_tile_b0``                38.0 ps against the 40 ps minimum at FF, both modes; whole
                                            path +20.4 ps
mutant checks                               tile 23 and 16, timer 24 and 17, top 24 and 15, against 26
                                            of 30 and 14 of 20
directed test ``insert_behind_lookup``      fails on the RTL in 3 of 12 rounds (review finding B4)
top's DRC in its whole run                  not finished
top's levels check                          needs both partitions at PASS
lookup rate at 90% load                     0.9978 a cycle against 1.0
insert rate at 90% load                     0.416 a cycle against 0.5
starting utilization                        tile 55.3%, timer 47.3%, against 62% +-3
aspect and die area                         2.04:1 against about 3:2; 132,680 um2 against 130,000
tile port registers                         35.6 ps apart against the clock plan's 30 ps
timer insertion delay                       56.8 ps below the tile's against 30 ps
=========================================== ===============================================================

Before the release
------------------

The release will be built on the new floorplan, with the partitions side by side along the north
edge and the top's logic in a strip along the south edge. Every figure on this page, in the
integration notes and in the specification's budget section will be taken again from that layout:
the flow to GDS at every level, ``make handoff``, ``make flat-timing``, ``make check-budgets``,
``make check-targets``, and a whole sign-off run of every level, one at a time with the partitions
first. The top's flow must time its wires into the partitions against the budgets, or the two
setup misses above will come back wherever the views hide them.
