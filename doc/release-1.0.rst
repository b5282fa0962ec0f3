fieldwren-rct 1.0 release notes
===============================

**This page gives the state of the layouts of ``make signoff`` in a clean checkout of commit 0f21f82
and of the whole sign-off runs that it made (run record *Fifth pass*), with the top laid out again
and run at aca0b07 in the same checkout. Release 1.0 is not signed off: only the bank tile has
SIGNOFF PASS.**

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

``make signoff`` in a clean checkout ran every level's whole sign-off with ``--record``, the
partitions first. Only SIGNOFF PASS is signed off.

=========== ========== ========= ================================================================
level       setup (ps) hold (ps) state
=========== ========== ========= ================================================================
rct_tile    +18.0      +1.8      SIGNOFF PASS, 27 checks passed
rct_timer   +7.2       +2.3      SIGNOFF OPEN, 26 checks passed; open: port register skew (58.5 ps)
rct_top     +11.7      +9.5      SIGNOFF OPEN, 27 checks passed; open: levels, goals (inserts, die area)
=========== ========== ========= ================================================================

The top's first run in the checkout failed setup on ``scan_in[13]`` into ``u_tile_b1`` by 23.5 ps
and two edges of 323 ps against 320, where the ECO round's hold repair had made delay cells of the
scan input port buffers; the run above is on the top laid out again with those buffers left as
they are. The tile's release run (``--release``, after its recorded run, in the same checkout)
gave SIGNOFF PASS with 28 checks passed. The timer's release run gave SIGNOFF FAIL with 27 passed,
failing only its clocks check (the listed skew), since a release run admits no open item. The top
had no release run.

Flat timing and budgets
-----------------------

``make flat-timing`` on the same layouts meets every target in both modes at SS, TT and FF: setup +6.8 ps at SS and hold +2.1 ps at FF
in functional mode. ``make check-budgets`` passes in all 69 instance groups: the top's flow now
holds its side to the partitions' budgets at every repair. ``make check-targets`` passes with
three listed clock-plan figures. ``make handoff`` in the same checkout built every view and its pin check passed (11 of 11, 410 pins in order).

Open items
----------

Every item is in signoff/pending with its figure and cause:

* the timer's port register skew at sign-off (58.5 ps from the mean against 47.6), after four
  approaches, and with it the top's levels check;
* the insert rate, 0.4195 a cycle against 0.5 at seed 1 (0.3980 and 0.3992 at seeds 2 and 3),
  after three different attempts, and the lookup rate at seeds 2 and 3 (0.9998 and 0.9992);
* the die area, 141,020 um2 against the goal of 130,000;
* the clock plan's 30 ps: the port registers spread 69.4 ps in the tile, 78.0 ps in the timer and
  31.0 ps in the top.
