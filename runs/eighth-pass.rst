Eighth pass: port registers brought into one clock window on the routed layout
==============================================================================

The seventh pass ended with the clock plan's 30 ps spread of port registers missed at every level:
58.9 ps in the tile, 41.6 ps in the timer and 33.1 ps in the top (``make check-targets`` on the
clean checkout of commit 23a6f8e). This pass adds a step to the first ECO round that moves the
outlying port registers' clock arrivals on the extracted wires, keeps more hold in hand in the
partitions' ECO rounds, merges the bench's repeated set-ups, gives the message model the update
channel, and runs ``make signoff`` again in a clean checkout. The RTL is unchanged.

Every layout was built with eight threads, so the main build and the clean checkout give the same
files.

Where the spread came from
--------------------------

The tree stage's own estimate and the routed layout disagree most in the tile. ``make
check-targets`` read the same trees once on the tree stage's estimated wires and once on the final
extraction:

=========== ======================= ========================
level       at the tree stage (ps)  routed and extracted (ps)
=========== ======================= ========================
rct_tile    30.6                    58.9
rct_timer   42.7                    41.6
rct_top     31.9                    33.1
=========== ======================= ========================

In the tile, six of the completion unit's output registers (``u_completion.out_data[8]`` to
``[15]``) moved 18 to 31 ps later once routed. They sit on one BUFx4 leaf, three buffer levels below
an ICGx1 that the late-gate climb had already lifted to the tree's third level. The earliest port
registers (``u_arm.count`` and its neighbours, 293 ps) sit on plain leaves. The timer's spread came
from a few gated branches at both ends, and the top's from five skid registers of the ingress on
early leaves (512 ps) against the output skid behind a clock gate (545 ps). The shapes of the
distributions:

=========== ===== ======== ======== ======== ======== ========
level       port  earliest 1st      median   99th     latest
            regs  (ps)     pct.     (ps)     pct.     (ps)
=========== ===== ======== ======== ======== ======== ========
rct_tile    725   293.2    293.4    310.0    336.6    352.1
rct_timer   4,506 266.8    276.0    287.4    300.1    308.4
rct_top     560   512.1    515.5    529.9    545.0    545.2
=========== ===== ======== ======== ======== ======== ========

So a 26 ps window would hold all but 35, 50 and 13 port registers, grouped on a few clock nets. The
tree builder's ``-clone_clock_gates`` was tried on the tile's tree first and built the same tree, cell
for cell.

The port clock step
-------------------

The step (``flow/common/port_clock.tcl``, specification *Clocking*) reads each port register's
arrival at SS on the extracted wires, takes the 22 ps window that holds the most of them, and moves
the registers outside it by clock net. Three versions were judged on the first ECO round's own
report, started from the sixth pass's routed partitions:

================================================ =========== =========== ===========
version                                          tile (ps)   timer (ps)  top (ps)
================================================ =========== =========== ===========
before                                           58.9        41.6        33.2
1: late groups fed from the net above, through   43.3        52.0        20.2
a new buffer or straight
2: late groups get stronger cells up their way   30.1        26.5        20.2
3: as 2, and the window follows a group that     22.1        25.7        20.2
cannot be moved
================================================ =========== =========== ===========

In version 1 the new buffer's wire from the net above was unknown until routed, and the groups came
out later than before (the tile's ``out_data[15]`` behind a BUFx6f whose input wire added 20 ps).
Sizing leaves the wires as they are, so version 2 foretold its results to a few ps. Version 3 ran
through ``make layout`` at commit daedf1d: port registers spread 22.1 ps (tile), 26.6 ps (timer)
and 22.1 ps (top), and ``make check-targets`` passed with none listed.

The clean checkout of commit 673fd83 then failed the tile's sign-off on drop::

    FAIL  ir           1 of 2 items passed, 697 s
            fail drop/VSS: 1.0046 % (at most 1), 7.03 mV at hold14231 (63.936, 61.02)
    SIGNOFF FAIL rct_tile (not signed off): 26 passed; failed: ir

The spot is the left end of the rows in the channel between the second pair of south SRAMs, which
reach a single M5 strap 4.3 um away. It read 6.84 mV before the step. The power of the cells within
20 um of it rose by 28 uW: a BUFx16f that the step had added as a delay buffer (11.2 uW), and the
completion unit's clock buffers that it had made stronger (BUFx4 to BUFx12f, BUFx8 to BUFx12f,
BUFx12f to BUFx16f). That run was stopped after the tile's sign-off.

The step now takes the weakest cell that does the job. An early group gets the weakest of BUFx2 to
BUFx12f that lands it between 4 ps before and 2 ps after the window's middle, and a late group the
weakest size, from the cell's own up, that brings it 2 ps inside the window. A version that also
let cells become weaker drifted in the timer (33.2 ps after three rounds), since weaker buffers
behind clock gates came out later once routed. With the weakest cells the tile's VSS drop is 6.89 mV
(0.98%) and its power 65.76 mW (``signoff run --only power,ir`` on the main build).

Two more faults showed on the main build's layouts of that version:

* The tile's hold at FF read 0.5 ps in sign-off (``--only slack,electrical``), with the shared ECO
  hold margin of 2 ps. Both partitions now keep 5 ps (``flow/rct_tile/route.tcl`` and
  ``flow/rct_timer/route.tcl``), and the tile then read +3.0 ps and the timer +4.3 ps.
* The timer's port registers spread 27.7 ps at the end of the step and 38.0 ps on the final layout.
  The round's repair ran after the step, and its reroutes gave the net of ``clkbuf_1_0_0_clk``
  3.7 fF more, which slowed the edge into ``clkbuf_2_2_0_clk`` by 7.7 ps and moved 324 port
  registers by up to 11 ps. Run again in the last round, after the hold cells, the step's new
  buffers found no room nearer than 48 um, and the reroute of 2,325 nets broke the tree (a spread
  of 201.7 ps). The step now runs in the round at SS after its repair. Started from the same routed
  partitions, the tile ended at 22.1 ps and the timer at 27.7 ps after all three ECO rounds.

The top's hold cells on partition inputs
----------------------------------------

The seventh pass left unmeasured how much of the 8 ps that the hold trim keeps at a partition input
the last ECO round and the finish stage take back. On the final top of this pass the trim took 22
delay cells off 16 pins. At FF, timed with the partitions' hold budgets as the flow's rounds time
them, three of the timer's scan inputs end 1.8 to 3.0 ps before the earliest arrival that the
timer's constraints allow (``u_timer/scan_in[1]`` -3.0 ps), so the later steps took 10 to 11 ps of
the 8. Against the timer's view, as sign-off times the top, the same pins keep 23.3 ps and more,
and the flat timing of the assembly meets hold by +5.3 ps at FF. The miss is against the per-pin
hold budget that the flow's rounds read from the timer's views. ``make check-budgets`` judges the
constraints' group budgets (0 ps for these inputs) on the flat timing and passes. The miss is
listed below as a weakness.

Bench and models
----------------

The bench's held-lookup and held-insert set-ups are now shared tasks (commit b90aae8). The three
tests that carried their own copies (``timeout_behind_lookup``, ``held_insert_after_lookup`` and
``seed_behind_taken_insert``) and the two loops of ``held_insert_taken`` call them, and the five
bounded waits and three stretch settings of completion ready share a task each. At seeds 1, 2 and 3
all twelve runs pass in Verilator and in the simulator, and every log matches the previous bench's
line for line, so the workload figures are unchanged (1.0000 lookups and 0.4195 inserts a cycle at
seed 1). Four copies of ``rct_top_ingress`` with one rule of the held-insert logic removed each
fail the same tests with the same lines as before. The file's pairing with itself in
``duplicates`` fell from 87 shared runs to 49, mostly the declaration heads of other tests.

The message model now has separate update and probe channels for each tile, two entries deep, and
the dispatcher's holds of ordering rule 1: a lookup waits only behind a put of its key that is
second in the update channel or is not taken in the lookup's cycle, and a put waits behind a probe
of its bucket (model findings, commits f0c99fe and 27edaf8). Every run of ``make model`` passes. The
main run grew from 8.6 to 20.1 million states (246 s against its 300 s limit), and the lookups run
keeps one update and two messages in all waiting for a tile to stay inside its limit. Letting a
lookup pass a waiting put of its key, or a put pass a waiting probe, each gives a counterexample.

Clean-checkout run
------------------

``make signoff`` in a fresh clone of commit 0a48c6a, with its build folder empty, laid out every
level with eight threads, ran each level's whole sign-off with ``--record`` and then the project's
checks, in 114 minutes beside a CI rehearsal. Its three DEFs are byte for byte those of the main
build.

=========== ======================================================== ===============================
level       sign-off verdict                                         setup at SS, hold at FF (ps)
=========== ======================================================== ===============================
rct_tile    SIGNOFF PASS, 27 passed                                  +6.3, +4.1
rct_timer   SIGNOFF PASS, 27 passed                                  +8.3, +3.9
rct_top     SIGNOFF OPEN, 28 passed, open: goals (levels passes)     +18.3, +9.9
=========== ======================================================== ===============================

=================================== ================== ================== ==================
figure (sign-off)                   rct_tile           rct_timer          rct_top
=================================== ================== ================== ==================
static drop, VDD / VSS              0.68% / 0.98%      0.66% / 0.65%      0.78% / 0.82%
power at the workload               65.7 mW            45.7 mW            335 mW
port registers from the mean        18.7 ps            19.7 ps            13.3 ps
mutants, all and control            26 of 30, 18 of 20 28 of 30, 18 of 20 26 of 30, 16 of 20
lines and branches covered          100%, 100%         100%, 100%         99.86%, 99.83%
placed cells                        44,851             40,594             91,216
=================================== ================== ================== ==================

Against the seventh pass's clean run the tile gave up 6.9 ps of setup and 3.2 ps of hold, and the
timer 0.9 ps and 1.3 ps, to the clock changes and the hold cells that they brought. The top gained
4.0 ps of setup. Its synthesis gave 69,033 cells (68,711 before), since it reads the partitions'
new views.

=========================== ====================================================================
own check                   result
=========================== ====================================================================
make flat-timing            PASS: functional setup +6.0 ps at SS, +124.7 at TT, +180.2 at FF, hold
                            +17.2, +8.9 and +5.3 ps; shift setup +1,924.4 ps at SS, hold as in
                            functional mode
make check-budgets          PASS, 69 of 69 instance groups
make check-targets          PASS, nothing listed: port registers spread 22.2 ps (tile), 27.7 ps
                            (timer) and 21.2 ps (top); tile and timer insertion delays 26.2 ps
                            apart; partitions' port registers +3.2 to +10.3 ps from the top's mean
make scan-sim               pass at every level
make reset-sim              pass at every level
=========================== ====================================================================

``make handoff`` and ``make check-handoff`` in the same checkout, after the recorded runs: every
view built, 11 of 11 checks, 410 pins in order on the south edge.

The tile's release run followed in the same checkout (``signoff run signoff/rct_tile.toml
--release``, 12 minutes): SIGNOFF PASS with 28 passed. The timer's followed (22 minutes): SIGNOFF PASS with 28 passed.

CI rehearsal, in a fresh clone of commit 0a48c6a with an empty HOME, passed all 10 steps in 28.6
minutes (1,716 s) beside the clean-checkout run.

Weaknesses and things not run
-----------------------------

* The tile's VSS drop is 6.89 mV against the 7.0 mV limit. Its cause, the single M5 strap that the
  rows of each SRAM channel reach, is not mended, and any more power near the channels of the south
  row can break the limit again.
* The port clock step foretells an early group's arrival without the new buffer's wires, and the
  timer ends 2.3 ps inside the plan (27.7 ps). The tile's and the timer's insertion delays are
  26.2 ps apart against 30.
* On the top, three of the timer's scan inputs end up to 3.0 ps before the per-pin hold budget that
  the flow's rounds keep (section The top's hold cells on partition inputs). Sign-off and flat
  timing meet hold there.
* The message model's main run takes 246 s of its 300 s limit, and its lookups run checks a lookup
  behind a second put in the update channel only in the other runs.
* The top's receiving side of the tiles' ``update_ready`` paths still takes more than its share of
  the budget (seventh pass); the budget split was not derived again.
* The top's release run was not made on these layouts. doc/integration.rst and doc/release-1.0.rst describe the layouts of commit 23a6f8e,
  not this pass's.
* The lookup rate at seed 3 and the top's two goals stay listed in signoff/pending.
* The message model's push and pop procedures of the update and probe channels repeat one shape
  for their two message types (``model/messages.m``, lines 239 to 275). They were not merged.
