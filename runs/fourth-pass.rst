Fourth pass: closing the partitions, budgets of the 3:2 floorplan and a release run
===================================================================================

This pass worked through the violations of the third pass by class, derived the partition budgets
again for the 3:2 floorplan, brought the tile's and the top's mutant checks over their bars with
better tests, and tried a third change of the insert path. It ends with ``make signoff`` from a
clean checkout, which laid every level out from scratch and ran each level's whole sign-off with
``--record --release`` (section *Release run*).

Violations of the third pass
----------------------------

=============== ================================ ============================================== ===========================
class           third pass                       cause and fix                                  this pass
=============== ================================ ============================================== ===========================
hold            tile, ``scan_in[2]`` at SS,      sign-off picks a reference register whose      met (--only slack on the
                -5.06 ps                         clock is 11 ps (tile) to 15 ps (timer) earlier  layout of commit b22f225)
                                                 than the flow's, so the ECO round at SS now
                                                 keeps 20 ps of hold at every data input and
                                                 puts a buffer on the port net where setup
                                                 allows (tile ``scan_in[1]`` and ``[2]``,
                                                 timer ``arm_deadline[5]``)
IR              timer VSS 1.02%                  the rows beside the register files end at      passes
                                                 their halo 4.9 um past the last M5 pair, and
                                                 that dead end of M1 and M2 rails drew the
                                                 worst drop: an M5 pair of its own now runs
                                                 just west of the halo
electrical      timer, ``expire_ready[1]`` with  the ECO repair had folded the input buffer     passes
                no buffer (first seen in this    into a remapped OR2; the ECO round now puts
                pass)                            back a buffer at any input whose loads are
                                                 not all buffers or delay cells
clocks          timer port registers 55.1 ps     gated branches of the arm queues late; late    open, 58.5 ps (row
                from the mean, against 47.6      clock gates now climb the tree at the clock    rct_timer:clocks)
                                                 tree stage, which gave 50.0 ps on one build,
                                                 but on the final placement no gate is late
                                                 at that stage and the lateness comes with
                                                 the routed wires
setup           top, -13.6 ps after the ECO      the hold cells of the round at FF took setup   met (flow's final timing)
                round at FF (this pass)          that it could not see; a last round at SS
                                                 follows it, and the finish stage moves cells
                                                 on paths still short of setup to the SLVT
                                                 flavour of the same cell (17 cells in two
                                                 passes, -16.0 ps to met)
mutants         tile 25 of 30, top 24 of 30      better tests: the tile's idle data rule, the   tile 26 of 30, top 26 of 30
                                                 top's completion credits of tile b0 under a
                                                 timeout burst and the first arm choice after
                                                 reset (runs rct_tile-bench.rst, top-mutants.rst)
budgets         ten top-side misses against the  derived again from the 3:2 layouts (run record met in every instance
                one-row budgets                  *Budgets of the 3:2 floorplan*)
=============== ================================ ============================================== ===========================

Flow changes
------------

The ECO stage now has three rounds, each with one corner loaded: at SS, at FF, and a last one at SS
that repairs what the hold cells of the round at FF cost in setup. In the first one the input ports
keep 20 ps of hold, a buffer that leaves less than the ECO's 5 ps of setup comes out again (one at
the port of a long net took 149 ps at SS on its first try), and inputs whose buffer the repair
folded away get one back. The round at FF adds a port buffer only where the port has 40 ps of
setup, since it cannot see setup.

The tree stage lets a clock gate climb the tree where its registers arrive more than a set margin
after the mean of all registers (10 ps in the tile, 0 in the timer). With the flow of commit
7b616e3 and the budgets of the third pass this moved 23 of the timer's 1,032 gates, and its port
registers' spread fell from 71.8 to 50.0 ps. With the new budgets the timer's placement and tree changed, no gate is late at the tree
stage any more, and the arm queues' branches come out late only once routed.

The same climb was tried in the ECO round at SS, on extracted wires, and taken out again: that
session read the registers' mean clock arrival as 186.5 ps in the timer, where the final timing and
sign-off read about 285 ps, so it moved nothing there, and the tile's layout of that build, where it
moved one gate, ended 21.7 ps short of setup. The top's ECO sessions also read setup slacks of -300 to -1,000 ps on their
own extraction while the final timing of the same wires read -16 ps, so the repair of the last
round works blind at the top. The finish stage therefore reads the written parasitics back before
it looks for paths short of setup.

The tile's outputs drive 15 fF, the longest top wire from a tile pin (13.7 fF), in place of 5 fF.
The timer's scan input and output budgets moved from 730 and 720 ps to 700 and 705 ps after its
layout came out 14 ps short on both (specification, Partition budgets).

Insert rate
-----------

The third attempt chose the victim by the other bucket's room, from a bit a bucket that the find
replies keep, and gave 0.4198, 0.4050 and 0.4085 inserts a cycle at seeds 1 to 3 (run record
*Insert rate*). It was taken out again (commit 3a53bef), so the RTL is that of the third pass.
Three different attempts have now missed 0.5. The measured limit is the stash: a move cannot send
its own put sooner than about 17.8 cycles after the put that displaced it, because it waits for the
old deadline from the timer, and 12 entries at 0.5 inserts and 1.36 moves an insert allow 17.6
cycles. Either lever that would change this (the timer holding the old deadline, or an update
channel a bank) changes a partition's interface and its bench.
