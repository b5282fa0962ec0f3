Floorplan at 3:2
================

The one-row floorplan gave a die of 520.56 x 254.88 um (2.04:1, 132,680 um2) with both partitions
below 62% starting utilization, because global routing had overflowed at 62 to 63%. This pass puts
the five partitions side by side along the north edge with every port on their south edges, sizes
both partitions at 62.0% from today's synthesized netlists, and settles their insides at global
route. The new outline and its arithmetic are in the specification (sections Floorplan and Outline
at RTL freeze). Every figure here comes from the make target named beside it, run on the files of
the commit named, with the RTL frozen at 8961ac9 for the first round. The second round (sections
Top in a taller strip to Open) takes main's new ingress, dispatcher and timer merge (merge commit
97734b2), makes the top's strip taller and takes every level to GDS.

Tile
----

The first two-row tile (bank 0's SRAMs on the south edge, bank 1's on the north edge, one 61.5 um
band between them) passed the ports up over bank 0's row. Global route (``make rct_tile-grt``,
files of ec131ef with that floorplan) ended 1,139 tracks over on 1,079 edges, nearly all of them
vertical edges of capacity 10 over the south row's SRAMs, the M5 that the 707 port wires and the
SRAMs' channel wires shared::

    [INFO GRT-9010] 1079 gcell edges exceed the adjusted capacity by 1139 tracks; all have free tracks.
    [WARNING GRT-9012] 26% of the die asks for more than detailed routing can fill, up to 136% near (2.3, 77.5) um.

Bank 0's row now stands above a 32.4 um band on the south edge, with both rows mirrored so that
their channels open downward. The ports and bank 0's SRAMs meet in that band, and only bank 1's
traffic crosses bank 0's row. The same run then ended with 7 edges over by one track each, in the
east channel of bank 0's row. Clocking the SRAMs ahead of their registers (commit 5c67923) moved
the tree and left 27 edges over by one track, all with free tracks beside them::

    [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.

The tile routes and finishes with no router violation, +4.6 ps setup at SS and +4.5 ps hold at FF
(``make rct_tile-final`` at 5c67923). The congestion picture ``rct_tile-congestion.png`` is
OpenROAD's placement estimate (RUDY) of that run's ``4_cts.def`` (``flow/common/congestion.tcl``).
It shows the demand over bank 0's row and in its channels.

Timer
-----

The timer keeps its ports on a band of port logic along the south edge, so no port wire crosses a
wheel SRAM, and its two wheel pairs stand west (south pair) and east (north pair) with the wheel
logic between them. With 8.64 um channels and a 33 um port band, global route ended 30 tracks over
on 29 edges, at the mouth of the north pair's channel. With 11.34 um channels and a 27 um port band
(ec131ef) it ended 64 over on 63 edges, now over the west SRAM of the south pair and in the column
west of the north pair, where the traffic between the port band and the wheel band crosses::

    [INFO GRT-9010] 63 gcell edges exceed the adjusted capacity by 64 tracks; all have free tracks.

That timer routes with no router violation, -2.0 ps setup at SS and +3.2 ps hold at FF
(``make rct_timer-final`` at ec131ef). With the SRAMs and register files clocked ahead (5c67923),
global route ended 200 tracks over on 193 edges, and that run had not finished when this record was
written. The picture ``rct_timer-congestion.png`` is the estimate of the ec131ef run's placement
after its tree (the 5c67923 tree was built on the same placement).

Top
---

The top places with no setup miss (``make rct_top-place`` at ce87a53, with the partition views of
the runs above). Its global route did not converge: the first routes were 266,466 tracks over, and
after 12 further rounds it still had 30,079 tracks over on 27,477 edges, almost all horizontal and most of
them in the strip between x = 150 and 300 um, so the run was stopped::

    [INFO GRT-9038] Overflow of the first routes: 266466 tracks on 63045 gcell edges, 37735 edges short of tracks.
    [INFO GRT-9038] Overflow: 30079 tracks on 27477 gcell edges, 3428 edges short of tracks.

The top's dispatch, hashing and ingress logic sits in the middle of the strip, above the block's
pins, and every tile's 517 top-facing wires run along the strip to it. West of the timer that is
about 1,400 horizontal wires, besides the tiles' 179 timer wires each, through a strip of 49 um of
rows. ``make check-budgets`` on the same placement shows the same cause from the timing side: the
top's update registers for ``u_tile_a0`` are 402.4 um from its pins (606 ps against a budget of
420), ``ecc_flip_mask`` 387.6 um (591 against 520) and the top's completions into the timer
244.4 um (446 against 420). The picture ``rct_top-congestion.png`` is the estimate of the top's
placement after its tree.

Top in a taller strip
---------------------

We first fenced each tile's channel registers under its own ports, as planned. Synthesis keeps the
module names of registers only, so a region can hold just these: the probe and update channels with
their skids and the reply input registers, 742 registers a tile, and the completion unit's 780
under the timer. ``ecc_flip_mask`` is one 64-bit register in the RTL, so there is no per-tile copy
to place. With the regions on the old die, the first routes were still 261,542 tracks over and
eight rounds left 64,787. A count of the placed nets shows why no placement in that strip can
route:

================================ ====================================================
cut across the strip             nets crossing (placement of the regions, old die)
================================ ====================================================
x = 96 um (``u_tile_a0`` end)    1,909
x = 192 um (west of the timer)   2,694, of which 475 have a partition pin
x = 225 um (middle)              2,017
================================ ====================================================

The 47.8 um of rows hold 996 M4 and 747 M6 tracks across any such cut. Less the M6 straps (about
50 tracks) and the 0.10 reserve, about 1,520 are left, plus whatever M2 keeps free among the cell
pins. The dispatcher's list, stash and join hold 9,937 of the top's 15,579 registers. They spread
along the strip, and their own nets cross every cut.
Moving the channel registers only saves the copies of the probe bus. So the strip had to grow. We
placed the top on taller dies and routed each placement globally, without a tree:

============== =========== =================================================
rows (um)      die (um)    global route of the placement
============== =========== =================================================
68.9           305.94      142 edges one track over after 20 rounds
75.9           312.96      41 edges one track over after 20 rounds
82.9           319.98      115 edges one track over after 8 rounds
============== =========== =================================================

We took 75.9 um of rows, a strip of 79.1 um and a die of 450.6 x 312.96 um (141,020 um2, 1.44:1).
With the placer seeing the router's reserves and no reserve on M5 and up (commit 130b660), the same
placement ended 17 edges over, and the full stage with tree and repairs 12 edges. The remaining
edges lay along the top of the strip below the tiles' timer ports, where the wires leaving the
partitions turn along the strip. A soft blockage over the 4.32 um of rows below the partitions
(commit 19705c4) left 4 edges over on the first routes and 3 after repair, each one track with
free tracks beside it (``make rct_top-grt`` at 19705c4). The router's own summary lines of these
runs are kept with the tools' log excerpts.

Two tries were not kept. A target density of 0.50 gave 2 edges over on the first routes but 7 after
repair. And the regions turned out to be empty, because the scan swap that follows the floorplan
script rebuilds every flop and the rebuilt flops leave their groups (the placed DEF lists the
regions and no groups, and the update register of ``u_tile_a0`` named above stands at x = 363 um).
A trial whose swap kept the flops in their groups ended 52 edges over with -145 ps on the global
routes. Yet the same floorplan without the region code ended 128 edges over with -77 ps, so we kept
the empty regions. We have not found what they change in placement.

The top was routed with the 3 edges left, as the partitions' runs of the first round had been. It
routes with no router violation and no wiring fault, -39.1 ps setup at SS and +10.0 ps hold at FF
(``make rct_top-gds`` at eb101da). The run of 19705c4 had routed with -23.9 and +8.6 ps.
``rct_top-congestion.png`` is the placement estimate after the tree, and ``rct_top-final.png`` the
routed top.

``make check-budgets`` on that placement reports three misses:

=========== ============ ========== =========================================================
partition   budget       longest    worst port
=========== ============ ========== =========================================================
rct_tile    from top     351.5 um   ``u_tile_a0/update_context[51]``, needs 554 ps against 420
rct_tile    static       391.3 um   ``u_tile_a0/ecc_flip_mask[32]``, needs 594 ps against 520
rct_tile    scan_in      269.6 um   ``u_tile_a0/scan_in[3]``, needs 792 ps against 780
=========== ============ ========== =========================================================

The tile's timer inputs (152.4 um, 354 ps against 360), the timer's tile inputs (152.5 um), the
timer's top inputs (208.5 um, 410 against 420) and the timer's scan inputs hold.

Partitions in the second round
------------------------------

The tile's overflow lay on the vertical edges of bank 0's east channel, where the gcells beside the
SRAMs' pin edges have only part of their tracks. M5 and up carry no cell or SRAM pins, so global
routing now keeps none of their tracks back, and the placer's routability passes see the same
reserves (commit 130b660). The tile's first routes then left 10 edges over and the route after
repair none. It routes with no violation, +5.4 ps setup at SS and +2.6 ps hold at FF
(``make rct_tile-gds`` at 130b660).

The timer did not take the same setting. With no reserve on M5 and M6, where its 1,021 ports and
their straps stand, detailed routing gave up at 22,576 violations, most of them shorts and end of
line spacing on M5 above the port band and at the top of the south pair. So the timer keeps the 0.10 reserve on every layer (commit 85f4e3b). Its global route ends 170
edges over by 182 tracks after repair (93 edges on the first routes), all with free tracks beside
them. It routes with no violation, -19.6 ps
setup at SS and +2.5 ps hold at FF (``make rct_timer-gds`` at 85f4e3b), on main's new merge.

Clock plan
----------

The tree builder bounds only its own skew. With a 20 ps bound in place of 30 it reported that the
reserve it keeps for routing already takes up the bound, and the trees' own skew stayed near 20 ps
(19.4 ps in the tile, 16.1 and 20.0 ps in the timer). The spread at the port registers comes from the gated branches, which the builder does not
balance. In a timer tree of this pass the late arm queue entry sat behind a gate of 37.4 ps and a
leaf buffer of 41.6 ps, and the early one behind 19.9 and 25.8 ps. The spread also moves with the
placement. On the estimates of three placements of this pass the tile's port registers spread
29.1 to 42.7 ps and the timer's 28.2 to 68.9 ps. A chain of three root buffers on the tile moved its
insertion delay by 37.8 ps, from 284.4 to 322.2 ps, to meet the timer's 340.0 ps. The next placement
put the timer at 286.6 ps and the tile at 342.0 ps, so the chain was dropped. Neither setting was
kept, and ``tools/hooks/cts.tcl`` is unchanged.

``make check-targets`` on the final layouts (eb101da) reads:

=========== ===================================== =================== ============================
level       port registers at SS                  spread (plan 30)    insertion delay (plan 30)
=========== ===================================== =================== ============================
rct_tile    267.3 to 307.8 ps                     40.5 ps, missed     mean 288.7 ps
rct_timer   274.0 to 349.5 ps                     75.5 ps, missed     302.1 ps, 13.4 from the tile
rct_top     462.3 to 485.4 ps                     23.0 ps             tiles -12.5 to -2.9 ps, timer
                                                                      -29.5 ps from the top's mean
=========== ===================================== =================== ============================

The top's placement and tree moved between two runs of files that differ only in a comment. The
layout of 19705c4 gave the top's port registers 434.3 to 458.6 ps (24.3 ps) and the partitions
-34.1 to +4.0 ps from them. The rerun at eb101da placed 112,314 um2 of cells where the first placed
112,344, with the same global route, and built a tree about 25 ps later at its registers (495.1 to
523.5 ps at SS in ``reports/6_final_ss/clock.txt``, against 467.8 to 493.3). We have not found
why the placement did not repeat itself. A first run of ``make check-targets`` on the eb101da
layout also reported other figures for the top (367.4 to 401.5 ps, partitions +61.1 to +86.6 ps).
The second run, whose figures stand in the table and agree with the layout's own clock report, did
not repeat them, and we have not found why either. The timer's clock slew at TT is 62.0 ps at
``clockgate$_78/CLK`` (``reports/6_final_tt/clock.txt``), over the 60 ps limit. The tile's is
42.4 ps and the top's 42.0 ps.

``make flat-timing`` on these layouts fails at SS in functional mode by 39.1 ps of setup, the top's
own miss, with 19.5 ps of hold. At FF in functional mode setup has 217.3 ps and hold 2.5 ps, and shift mode passes
at both corners (1,849.1 and 2,100.5 ps of setup, 19.5 and 2.5 ps of hold).

Results
-------

=========================== ========================= ========================================
item                        first round               second round
=========================== ========================= ========================================
die                         450.6 x 284.88 um,        450.6 x 312.96 um, 1.44:1, 141,020 um2
                            1.58:1, 128,367 um2
tile global route           27 edges over (5c67923)   no overflow (130b660)
timer global route          64 edges over (ec131ef)   170 edges, 182 tracks over (85f4e3b)
top global route            30,079 tracks over,       3 edges over by one track (19705c4)
                            stopped (ce87a53)
tile, final                 +4.6 ps, +4.5 ps, 0 DRC   +5.4 ps, +2.6 ps, 0 DRC, GDS
timer, final                -2.0 ps, +3.2 ps, 0 DRC   -19.6 ps, +2.5 ps, 0 DRC, GDS
top, final                  not routed                -39.1 ps, +10.0 ps, 0 DRC, GDS
flat timing                 not run                   -39.1 ps setup at SS, +2.5 ps hold at FF
=========================== ========================= ========================================

Setup is at SS and hold at FF, from each level's ``reports/6_final_CORNER``.

Open
----

The timer's global route ends 170 edges over (182 tracks) and the top's 3, and both were routed all
the same. Setup misses by 19.6 ps in the timer and 39.1 ps at the top, which the flat timing at SS
confirms. The clock plan is missed at the tile's and the timer's port registers and at the timer's
clock slew at TT, and the timer's insertion delay is 29.5 ps from the top's, just inside the plan.
The top's placement and tree were not the same in two runs of the same files. Three partition
budgets are missed at the top's placement, all into ``u_tile_a0``. The top's regions are empty,
and the reason why the top routes better with them was not found. The die area has grown to
141,020 um2 against the goal of 130,000. No sign-off run was made, and the feed points of the drop
analysis (``signoff/rct_top.feed.toml``) were written anew from the new die but not used yet.
``make check-floorplan`` passes every floorplan check at every level and fails on the three
budgets, and ``make check-targets`` passes with the tile's and the timer's port skew listed in
``signoff/pending``.
