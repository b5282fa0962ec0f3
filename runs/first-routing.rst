First routing of every level
============================

This pass took the placed trial netlist of every level through clock tree, global and detailed
routing, ECO, fill and GDS, wrote the partitions' views one corner a session, and ran the sign-off
command whole on each level. Each stage takes seconds to a few minutes, so most ideas were tried
on the whole level. The figures in the tables come from the CI flow (``make flow-ci layout``) and
the whole sign-off runs on the layouts of commit 22c72f5.

Partitions
----------

The first clock trees met their skew plan (tile 17 ps, timer 30 ps), but at the outlines of the
trial netlist neither partition routed. The tile at 114.48 um tall (63.5% starting utilization)
left 153 global-route edges over capacity and found no room for hold buffers, and the timer at
109.35 um was over capacity on most of its area (peak 263%). The tile was made 123.12 um and the
timer 129.6 um tall. Both then routed with no router violation, at the cost of the 62% starting
utilization, which stays open (below).

Detailed routing stopped at once on 2,136 SRAM pins off the M4 tracks, because the SRAM rows stood
1.08 um above the core edge, not on a whole number of 0.048 um pitches. The floorplans now snap
macro origins to the M4 pitch.

Hold at the scan inputs was the last miss in both partitions (-20 ps tile, -32 ps timer at FF).
A delay cell at the port fixed hold and broke setup by 200 to 335 ps, because the budget left 780
to 800 ps of the cycle to the top's wire. The scan inputs' minimum arrival is now 40 ps, the
least FF delay of the top's wire from the pins to any partition, and the ECO pads a port one small
buffer at a time while setup keeps 20 ps. The ECO also runs as two one-corner sessions, because a
session with both corners loaded took another reference register for the port budgets than the
one-corner sign-off, and inserted a buffer that sign-off did not need.

The timer's clock gates reached 61 ps of slew at the typical corner against 60, because the tree
builder hung up to 24 gates on one net across 43 um whatever the clustering options said. After the
tree, nets with more than 12 gate pins are split onto a twin driver (47.7 ps). The first whole
sign-off probe of the tile found a static drop of 1.09% against its 1% share, so the partitions'
M5 straps went from 10.8 to 5.4 um (0.92%).

Top level
---------

The first top route overflowed 59,849 tracks in the channels beside the timer, and the repair
buffered 21,676 nets against crosstalk, which no limit asks for. With that repair off and the die
widened to 520.56 um, 68,388 tracks were still over (392% in the timer/b1 channel), and detailed
routing diverged (289,016 violations after the first iteration). The placer had filled the
channels' mouths with logic. Soft placement blockages over the four channels and strips beside
the timer brought global routing to edges with free tracks and setup to -3.6 ps, and the remaining
1,127 violations sat where the a0/a1 ports, the a0|a1 channel and the timer's corner pins meet.
The partitions' pins now start 8 um from their corners, and the timer's pins for the south tiles
moved to the ends of its south edge, so their wires run through the top logic. The top then routed
with no router violation.

=========== ============ ========== ========== ======== ======== ===========
level       outline (um) setup SS   hold FF    router   cells    clock slew
                         (ps)       (ps)       faults   (synth)  TT (ps)
=========== ============ ========== ========== ======== ======== ===========
rct_tile    181.44 x     +16.6      +7.3       0        34,221   51.7
            123.12
rct_timer   129.6 x      +3.6       +8.6       0        32,222   47.7
            129.6
rct_top     520.56 x     +40.4      +10.1      0        67,568   33.9
            254.88
=========== ============ ========== ========== ======== ======== ===========

Slack is the flow's final one-corner timing with the flow's extraction.

Flat timing
-----------

``make flat-timing`` reads the three final netlists, annotates each partition instance with its
level's parasitics and times the whole block against the top's constraints. The only drivers
left unannotated are unused outputs of half adders, which have no net.

=========== ============= ============
run         setup (ps)    hold (ps)
=========== ============= ============
func SS     +29.6         +26.3
func FF     +233.5        +7.3
shift SS    +1,933.8      +26.3
shift FF    +2,128.0      +7.3
=========== ============= ============

The worst paths across a partition's edge have 93 to 111 ps of setup slack at SS and 67 to 78 ps of
hold slack, against +16.6 / +7.3 ps inside the tile alone, so the port budgets leave margin on both
sides. On an earlier top (before the channel blockages), flat timing found -79.4 ps on the path from
``u_config.ecc_flip_mask`` to ``u_tile_b1``, where the top's tree put its registers 70 ps later
than the tile's and a weak inverter chain crossed the die. The views had hidden it, since they
count the tile's internal clock from its pin. That path now passes with the rest.

Project target checks
---------------------

``make check-targets`` on the final layouts: SLVT share 5.8% (tile), 8.2% (timer), 6.2% (top);
channels 4.20 to 11.90 um; 410 south-edge pins in order. Three clock-plan figures miss the 30 ps
that the project's check assumes: the tile's port registers spread 31.2 ps, the timer's
insertion delay is 58.1 ps below the tile's, and at the top the timer's port registers arrive
37.5 ps before the top's mean. The top's tree is balanced against the views' latency, and flat
timing passes, so these stay listed rather than fixed.

Not done in this pass
---------------------

* The starting utilization of 62% in the partitions (tile 55.3%, timer 47.3%).
* The timeouts run of the bench fails, which stops the coverage and mutant checks from running.
