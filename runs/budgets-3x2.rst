Partition budgets on the 3:2 layouts
====================================

The partition budgets were still those of the one-row floorplan, and ``make check-budgets`` on the
3:2 layouts passed only with ten instance groups listed in signoff/pending, whose top side missed by
up to 145.6 ps while every whole path across the edge passed. We derived the budgets again from
the same layouts, split the groups that mixed data with control ports, and put the new figures into
the partitions' constraints and sign-off configurations. The derivation and its figures are in the
specification, section Partition budgets.

What was run
------------

Everything ran on the final layouts of commit 184dc07 (``make layout``) with the scripts and
constraints of this change, two threads at most:

* ``make flat-timing`` (six runs, one thread each). Its summaries are those of the earlier run on
  the same layouts, and only the partitions' budget files changed.
* ``make derive-budgets``: each partition timed alone by OpenROAD's ``sta`` on its own routed
  netlist and SPEF, one corner a session (SS and FF, functional mode), then the derivation against
  the flat timing and the top's layout. A partition session took about 80 s.
* The same port timing in shift mode (``build/budgets/LEVEL.shift_CORNER.txt``).
* ``make check-budgets``.

A partition's functional SDC is also an input of its synthesis, so after the change make holds
every layout out of date. Each make call above was given ``-o`` for the layouts
(``build/LEVEL/6_final.v``, ``6_final.spef`` and the top's ``6_final.def``), and no layout was built
again. A first call without it started to lay out the tile again and was stopped at the clock
tree stage.

The tile's layout was copied again from the main build during this work, after that build had laid
the tile out again. Timed alone at SS with the constraints of commit 1c38a99, the new copy gives the
same setup and hold slack at all 717 ports as the copy it replaced, and the flat timing on it gives
the same summaries as before, so the figures below hold for both.

Result
------

``make check-budgets`` judged 34 instance groups, each in both modes, and all pass::

    pass  u_tile_a1.all_outputs.func: rct_tile, R0 at 98.1, 79.1 um, outputs, 326 pins: setup sender +1.6 ps (arm_deadline[5]), ...
    pass  u_timer.arms.func: rct_timer, R0 at 194.1, 79.1 um, inputs, 140 pins: setup sender +1.9 ps (arm_deadline[50]), ...
    check_budgets rct_top: 69 passed, 0 failed
    check-budgets PASS

The worst sender margin at SS of each instance group that was listed before:

========================== ================================ =============================================
instance and group         one-row budgets (ps)             3:2 budgets (ps)
========================== ================================ =============================================
``u_tile_a0.from_top``     -124.5                           +40.5 (``from_top``), +112.7 (``top_control``)
``u_tile_a0.from_timer``   -41.2                            +83.8 (``from_timer``), +86.3 (``timer_ready``)
``u_tile_a1.from_top``     -89.2                            +75.8, +169.2
``u_tile_a1.all_outputs``  -15.4                            +1.6
``u_tile_b0.from_top``     -26.0                            +139.0, +195.4
``u_tile_b0.all_outputs``  -0.7                             +16.3
``u_tile_b1.from_top``     -92.5                            +72.5, +81.3
``u_tile_b1.from_timer``   -8.8                             +116.2, +91.2
``u_timer.from_tiles``     -145.6                           +59.4 (``from_tiles``), +1.9 (``arms``)
``u_timer.from_top``       -109.9                           +40.1 (``from_top``), +18.6 (``top_control``)
========================== ================================ =============================================

The ten rows are gone from signoff/pending. Timed alone against the new constraints, in functional
mode, the partitions' port groups keep these worst slacks, with the top's worst margin on the same
partition's inputs in the flat timing beside them:

========= ======================================== =========================== =====================
partition setup at SS, alone (ps)                  hold at FF, alone (ps)      top's side at SS (ps)
========= ======================================== =========================== =====================
rct_tile  +36.4 (``from_top``, ``update_key[11]``) +11.8 (``scan_in[3]``)      +35.5 (``static``)
rct_timer -4.2 (``arms``, ``arm_deadline[39]``)    +7.9 (``arm_deadline[18]``) +1.9 (``arms``)
========= ======================================== =========================== =====================

The outputs are judged on the partition's side in the flat timing, where the tile keeps +1.6 ps
(``arm_deadline[5]`` of ``u_tile_a1``) and the timer +11.4 ps. In shift mode the partitions alone
meet setup at SS by +1,874.3 ps (tile) and +1,828.4 ps (timer). The tile misses hold at SS on
``scan_in[1]`` by 10.1 ps there, and on ``scan_in[2]`` by 4.5 ps in functional mode. The same port
timing with the constraints of commit 1c38a99 gives the same figure, since the scan inputs' 40 ps
minimum did not change. It is the open hold item of the tile (``rct_tile:slack``), which the tile's
sign-off run gave as 5.06 ps on ``scan_in[2]``.

The timer's arm inputs are 4.2 ps short of their budget, the one group whose two sides do not meet
(top 383.1 ps, timer 380.8 ps). The budget gives the top its measured figure, and the timer's next
layout must repair the rest, which is listed as ``rct_timer:slack`` in signoff/pending. The tile's
arm outputs into the timer are the other group that cannot be split: with the timer's 385 ps and
the flat delay of the wires, they would have to reach their pins by 184.8 ps, and the flat timing
has them at up to 215.4 ps. The flat path of ``arm_deadline[5]`` of ``u_tile_a1`` shows why: the
tile's port cell is ``HB1xp67_ASAP7_75t_SL``, a delay cell, and it drives the top's unbuffered wire
and the timer's input buffer, 13.7 fF, in 103.2 ps with a 222 ps edge. The output budget of
705 ps covers the flat figure (+1.6 ps) and leaves those wires 32.2 ps short of what they take
today.

A budget too tight
------------------

The check was seen to fail on a budget made too tight. In a copy of the four flat runs
(``build/budgets/flat-tight``) the tile's ``from_top`` budget was cut from 585 to 530 ps::

    FAIL  u_tile_a0.from_top.func: rct_tile, R0 at 2.2, 79.1 um, inputs, 304 pins: setup sender -14.5 ps (update_deadline[7]), ...
    check_budgets rct_top: 68 passed, 1 failed

The derivation stops when a partition's port timing is missing. Pointed at an empty folder, it
ended with exit 1 and ``derive_budgets: build/budgets/empty/rct_tile.func_SS.txt is missing``,
before any table.

Not checked
-----------

The partitions' own sign-off runs were not repeated with the new constraints, and the partitions
were not laid out again against them. The sign-off's constraint check on the tile
(``signoff run signoff/rct_tile.toml --only sdc``) was stopped by a 25-minute time-out before it
gave a verdict, while other sign-off runs shared the machine, so the new budgets have not been
judged against the sign-off configurations. ``signoff validate`` reads both configurations
without error. The receiving side of each budget is shown by the check and
held only by the port timing above. Hold at FF in the flat runs reads both releases of the fast
RVT gates (``scripts/flat_timing.tcl`` takes every file that matches), so its delays for 56 RVT
cells come from a release that the flow and the port timing do not use.
