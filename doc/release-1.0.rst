fieldwren-rct 1.0 release notes
===============================

**This page gives the state of the layouts of one ``make signoff`` in a clean checkout of commit
23a6f8e and of the whole sign-off runs that it made (run record *Seventh pass*). Release 1.0 is not
signed off: both partitions have SIGNOFF PASS, and the top is SIGNOFF OPEN on its two listed goals
only (insert rate and die area).**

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

``make signoff`` in a clean checkout of commit 23a6f8e laid every level out and ran every level's
whole sign-off with ``--record``, the partitions first. Only SIGNOFF PASS is signed off.

=========== ========== ========= ================================================================
level       setup (ps) hold (ps) state
=========== ========== ========= ================================================================
rct_tile    +13.2      +7.3      SIGNOFF PASS, 27 checks passed
rct_timer   +9.2       +5.2      SIGNOFF PASS, 27 checks passed
rct_top     +14.3      +9.0      SIGNOFF OPEN, 28 checks passed; open: goals (inserts, die area)
=========== ========== ========= ================================================================

The partitions' layouts are the same files as in the sixth pass's clean checkout (commit bc3a450),
where their release runs (``--release``, after their recorded runs) gave SIGNOFF PASS with 28
checks passed each. The top's release run in the same checkout,
after its recorded run, gave SIGNOFF FAIL with 29 checks passed, its levels and record checks
among them, failing only goals: a release run admits no open item, so it cannot pass while the
two goals are open.

Flat timing and budgets
-----------------------

``make flat-timing`` on the same layouts meets every target in both modes at SS, TT and FF: setup
+4.7 ps at SS and hold +5.5 ps at FF in functional mode. ``make check-budgets`` passes in all 69
instance groups. ``make check-targets`` passes with three listed clock-plan figures. ``make
handoff`` in the same checkout built every view and its pin check passed (11 of 11, 410 pins in
order).

Open items
----------

Every item is in signoff/pending with its figure and cause:

* the insert rate, 0.4195 a cycle against 0.5 at seed 1 (0.4025 and 0.4012 at seeds 2 and 3),
  after three different attempts, and the lookup rate at seed 3 (0.9998; 1.0000 at seeds 1 and 2),
  from the bench of commit 23a6f8e;
* the die area, 141,020 um2 against the goal of 130,000;
* the clock plan's 30 ps at the port registers: 58.9 ps in the tile, 41.6 ps in the timer and
  33.1 ps in the top (sign-off's own bound, 47.6 ps from the mean, holds in every level).
