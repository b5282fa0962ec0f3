Floorplan at 3:2
================

The one-row floorplan gave a die of 520.56 x 254.88 um (2.04:1, 132,680 um2) with both partitions
below 62% starting utilization, because global routing had overflowed at 62 to 63%. This pass puts
the five partitions side by side along the north edge with every port on their south edges, sizes
both partitions at 62.0% from today's synthesized netlists, and settles their insides at global
route. The new outline and its arithmetic are in the specification (sections Floorplan and Outline
at RTL freeze). Every figure here comes from the make target named beside it, run on the files of
the commit named, with the RTL frozen at 8961ac9.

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

Results
-------

=========================== ========================= =========================================
item                        before (commit d6a3422)   this pass
=========================== ========================= =========================================
die                         520.56 x 254.88 um, 2.04  450.6 x 284.88 um, 1.58:1, 128,367 um2
                            :1, 132,680 um2
tile                        181.44 x 123.12 um, 55.3% 91.752 x 231.66 um, 62.0%
timer                       129.6 x 129.6 um, 47.3%   62.448 x 231.66 um, 62.0%
tile global route           153 edges over at 63.5%   27 edges over by one track (5c67923)
timer global route          47,000 tracks over at     64 tracks over on 63 edges (ec131ef)
                            63.4%
top global route            routed, no router         30,079 tracks over, stopped (ce87a53)
                            violation
hold cells on SRAM inputs   1,019 cells, 60.7 um2     43 cells, 2.5 um2 (tile, 5c67923)
tile area growth            31.6%                     30.8% (5c67923)
timer area growth           32.0%                     29.3% (ec131ef, SRAMs not yet led)
=========================== ========================= =========================================

Not done
--------

No level reaches global route without overflow. The partitions' overflow is a few dozen edges one
track over with free tracks beside them, and the top's is the horizontal flow to its central logic,
for which the next step is to give each tile's channel registers and the configuration register
copies a place under their tile, and to re-derive the partition budgets from the new wire lengths.
The timer's ports take every M5 track, and the top's router has not yet been seen to reach them,
because the top did not reach detailed routing. The clock plan was not reworked: the tile's port
registers spread 31.4 ps at SS (5c67923, plan 30), the timer's 76.9 ps (ec131ef), and the timer's
mean insertion delay at its port registers (301.4 ps) is 9.5 ps from the tile's of the same commit
(310.9 ps), read from each level's ``reports/6_final_ss/clock.txt``; ``make check-targets`` was not
run on these layouts. The other hold cells, the clock tree (7.6 to 8.1%) and setup buffering (4.6
to 6.1%) were not cut. No level went to GDS, and no sign-off run was made.
