fieldwren-rct 1.0 release notes
===============================

**This page gives the state of the layouts of ``make signoff`` in a clean checkout of commit bc3a450
and of the whole sign-off runs that it made (run record *Sixth pass*), with the top laid out again
and run at c822ae4 in the same checkout. Release 1.0 is not signed off: both partitions have
SIGNOFF PASS, and the top is SIGNOFF OPEN on its two listed goals only (insert rate and die area).**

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
rct_tile    +13.2      +7.3      SIGNOFF PASS, 27 checks passed
rct_timer   +9.2       +5.2      SIGNOFF PASS, 27 checks passed
rct_top     +15.6      +10.1     SIGNOFF OPEN, 28 checks passed; open: goals (inserts, die area)
=========== ========== ========= ================================================================

The top's first run in the checkout (commit bc3a450) passed its levels check and failed setup on
``scan_in[19]`` into the timer by 0.24 ps; the run above is on the top laid out again at c822ae4,
whose last ECO round buffers the delay cells that drove the timer's scan inputs over long wires.
The tile's and the timer's release runs (``--release``, after their recorded runs, in the same
checkout) gave SIGNOFF PASS with 28 checks passed each. The top had no release run on these
layouts: a release run admits no open item, so it cannot pass while its goals are open, and there
was no time left for its run of about an hour. Its release run on the fifth pass's layouts gave
SIGNOFF FAIL with 28 passed, failing levels (the timer was then OPEN) and goals.

Flat timing and budgets
-----------------------

``make flat-timing`` on the same layouts meets every target in both modes at SS, TT and FF: setup
+6.6 ps at SS and hold +5.5 ps at FF in functional mode. ``make check-budgets`` passes in all 69
instance groups. ``make check-targets`` passes with two listed clock-plan figures. ``make handoff``
in the same checkout built every view and its pin check passed (11 of 11, 410 pins in order).

Open items
----------

Every item is in signoff/pending with its figure and cause:

* the insert rate, 0.4195 a cycle against 0.5 at seed 1 (0.3980 and 0.3992 at seeds 2 and 3),
  after three different attempts, and the lookup rate at seeds 2 and 3 (0.9998 and 0.9992; the
  bench of commit 6b534c3, run again at bc3a450 with the same figures);
* the die area, 141,020 um2 against the goal of 130,000;
* the clock plan's 30 ps at the partitions' port registers: 58.9 ps in the tile and 41.6 ps in the
  timer (sign-off's own bound, 47.6 ps from the mean, holds in both).
