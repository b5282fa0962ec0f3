Power grid and static drop
==========================

The first whole sign-off runs (commit 22c72f5) passed the tile's static drop at 0.92% but failed
the timer at 2.65% and the top at 13.7%, against 1% for a partition and 2% for the top. This record
covers the runs that found the causes and the grids that followed. Every figure is from
``signoff run --only ir`` (or a whole run where named) on the layout named in the table.

Timer: register files
---------------------

The timer's worst point was the register file of the completion merge's lower half::

    fail drop/VDD: 2.65 %, 18.5 mV at u_merge.g_half[0].u_regfile.u_macro

A register file is 8.36 um wide, so the core's M5 straps (5.4 um pitch) crossed it once or twice,
and its rails carried the whole macro's current to those few vias. A macro grid of its own puts M5
straps over each register file, joined to its M4 rails and to the M6 straps above. With 0.12 um
straps every 2.16 um the drop fell to 1.07%, now spread over the cells next to the macros, whose
rows the register files cut short. Straps of 0.312 um over the register files took it to 1.00%,
and core straps of 0.216 um in place of 0.12 um to 0.61%, which the timer's whole run confirmed.

The top's whole run then found 436 DRC markers in the timer that the timer's own run, which draws
50 of its windows, had not met::

    fail rule/M4.W.3: 436 of 'M4 vertical width may not be an even integer multiple of its minimum
    width' at (285.82, 191.04) in rct_top

Straps wider than 0.12 um take generated via arrays whose M4 pad covers the whole 0.096 um height of
an SRAM or register file rail, four times the minimum width, while 0.12 um straps take the
platform's via with a 0.024 um pad. Forcing that via or one row of cuts kept the 0.096 um pad. A
core grid of 0.12 um straps every 2.7 um used only that via, but the timer's router then ended at
1,455 violations (``build/rct_timer/logs/route.log``), and the flow was stopped. The
timer's straps are now all 0.12 um wide: every 2.7 um in the core and every 1.08 um over each
register file, with the register file grid's offset chosen so that no strap comes within 0.24 um of
a register file's pin edge.

Top: the partitions' pin shapes
-------------------------------

The top's worst points were at the middle of the east tiles' M6 supply pins::

    fail drop/VDD: 13.746 %, 96.2 mV at u_tile_b1 (427.488, 194.388)

The current file of that run (``ir/VDD.current.csv``) shows why. The analysis draws each partition's
whole current at the middle of every M6 pin strap, one point a strap, so 6.9 mA of a tile's 76 mA
entered each strap at its centre and ran along 0.288 um of M6 to the nearest M7 via, about 10 um
away: 49 mV of the 96 mV lay on that one segment. In the partition itself the current enters the
strap through its M5 straps every 5.4 um. The abstract now lists each M6 pin strap in pieces cut
halfway between the partition's own M5 straps of its net, so the analysis draws the current where
the partition takes it. With the same layout and grid the top's figure fell from 13.7% to 2.45%,
now at the top's own logic below the timer, with the rails fed over every M9 strap.

Top: grid and feed
------------------

The top's grid above M6 had M7 straps every 21.6 um and 1.6 um straps on M8 and M9 every 43.2 um,
and the analysis fed the rails over the whole length of every M9 strap. The new grid has M5 every
5.4 um under the top's logic as in the partitions, M7 every 10.8 um, and M8 and M9 straps of 1.8 um
(the rules allow up to 2 um) every 10.8 um, since nothing else uses those layers. The feed is now
the NIC's bump array, a 43.2 um lattice for each rail (integration notes, Supply feed), a much
weaker feed than whole straps.

A first ``--only ir`` run of the new grid with one feed point a bump gave 1.63%, but it ran before
the partitions had whole runs of their own, so it took the top's own 22.8 mW alone. The top's whole
run, with the partitions' 53.1 mW a tile and 40.1 mW for the timer (275 mW in all), gave 2.28% on
VDD and 1.91% on VSS, with the median cell 11.5 mV (1.6%) down: the drop was spread over the whole
block, so most of it lay in the spreading of 5.4 mA a bump from one point into M9. A bump's pad is
about 16 um across and reaches the strap beneath it through vias along its width, so the feed now
takes points 2.4 um apart on the straps under a 16 um pad (504 points for VDD, 805 for VSS, since a
VSS pad covers two straps in places).

================================== ============= ============= ===============================
layout, power and feed             top VDD       top VSS       worst point
================================== ============= ============= ===============================
22c72f5, pins as whole straps,     13.75%        13.16%        middle of an east tile's M6 pin
whole straps fed
22c72f5, pins in pieces, whole     2.45%         2.28%         top logic below the timer
straps fed
new grid, top's own power only,    1.63%         1.49%         top logic below the timer
one point a bump
new grid, 275 mW, one point a      2.28%         1.91%         top logic at the south edge
bump
new grid, 275 mW, points under     0.93%         0.93%         top logic below the timer
16 um pads
================================== ============= ============= ===============================

On the final layouts, with the timer's grid below, the top's whole run gave 1.06% on VDD and 1.05%
on VSS with setup +39.5 ps and hold +8.2 ps, with no router violation.

Tile: M4 spacing at an SRAM pin edge
------------------------------------

The top's whole run sampled DRC windows over the tiles that the tile's own run had not drawn, and
found 28 M4.S.2 markers (40 nm) in each west tile::

    fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (76.09, 14.79) in rct_top

All sat on the west edge of one SRAM, whose pins are 24 nm squares on that edge. A core M5 strap
began exactly on the edge, and its via to the SRAM's M4 rail came 37 nm from the router's M4 wire
into the next pin. The router's rules do not hold that spacing. The tile's M5 straps now start
0.46 um later, which leaves every strap at least 0.27 um from an SRAM pin edge (the same check on
the timer finds 0.15 um at the least). The tile's own drop stayed at 0.93%.

Not checked
-----------

The drop analysis is static and uses the assumed SRAM and register file power. It covers neither
dynamic drop nor the current density of the vias next to the feed points.
