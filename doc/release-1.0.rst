fieldwren-rct 1.0 release notes
===============================

**This page shows today's state, on the 3:2 layouts built at commit 184dc07 and the whole sign-off
runs of the third pass (run record *Third pass*). It is not the release, and it will be filled in
again at the release from the layouts and whole sign-off runs that the release is built from.**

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

The whole sign-off runs below ran on the 3:2 layouts (run record *Third pass*). Only SIGNOFF PASS
is signed off, and no level has it yet.

=========== ========== ========= ================================================================
level       setup (ps) hold (ps) state
=========== ========== ========= ================================================================
rct_tile    +24.9      -5.1      FAIL on hold at SS on one scan input; mutants open (25 of 30)
rct_timer   +12.7      +5.9      FAIL on its VSS drop (1.02%) and port register skew (55.1 ps)
rct_top     +17.9      +9.5      OPEN, every check passes but the listed mutants, levels, goals
=========== ========== ========= ================================================================

Flat timing and budgets
-----------------------

``make flat-timing`` on the 3:2 layouts meets every target in both modes at SS, TT and FF: setup
+0.7 ps at SS and hold +6.9 ps at FF in functional mode. ``make check-budgets`` passes with ten
listed instance groups whose top-side wires miss the budgets of the one-row floorplan by up to
145.6 ps while every whole path passes. ``make check-handoff`` passes with 410 pins in order, and
``make check-targets`` with three listed clock-plan figures. ``make handoff`` was not run from a
clean checkout on these layouts.

Open items
----------

Every item is in signoff/pending with its figure and cause: the tile's hold on one scan input, the
timer's VSS drop and port skew, the mutants of the tile and the top, the insert rate (0.4195 a
cycle against 0.5), the lookup rate at seeds 2 and 3, the die area (141,020 um2 against 130,000),
the partition budgets on the 3:2 floorplan, three clock-plan figures, and the top's levels check.

Before the release
------------------

The release will be built on the new floorplan, with the partitions side by side along the north
edge and the top's logic in a strip along the south edge. Every figure on this page, in the
integration notes and in the specification's budget section will be taken again from that layout:
the flow to GDS at every level, ``make handoff``, ``make flat-timing``, ``make check-budgets``,
``make check-targets``, and a whole sign-off run of every level, one at a time with the partitions
first. The top's flow must time its wires into the partitions against the budgets, or the two
setup misses above will come back wherever the views hide them.
