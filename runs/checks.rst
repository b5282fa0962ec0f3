Project checks on broken inputs
===============================

Each of the project's own checks was run once on an input broken on purpose, to see that it fails
there and passes on the input as built. The broken inputs were scratch copies in ``build/dft/`` and
are not kept. The layouts were those built from the working tree after commit 11ddc0b, with
rct_tile and rct_timer routed (``6_final``) and rct_top through its clock tree (``4_cts``).

Scan shift simulation
---------------------

``make scan-sim`` writes each level's netlist from its latest database, traces the chains there,
and shifts a walking one, a walking zero and a random stream through every chain. The top runs with
the partitions as their own netlists, so its 24 chains include the 20 that pass through them.

=========== ================ ======================================== ======== =========
level       database         chains and lengths                       result   runtime
=========== ================ ======================================== ======== =========
rct_tile    ``6_final``      4: 2,610, 2,611, 2,611, 2,611            pass     2 s
rct_timer   ``6_final``      4: 2,044 each                            pass     2 s
rct_top     ``4_cts``        4 own: 3,883, 3,883, 3,883, 3,884;       pass     17 s
                             16 through the tiles, 4 through the
                             timer, as at their own level
=========== ================ ======================================== ======== =========

For the broken input, the tile's netlist (then from ``4_cts``) was copied and the scan input of
``g_bank[1].u_bank.retire_context[215]`` was moved from net ``_05347_`` to ``_05356_``, the output of
``retire_context[217]`` further down the same chain. The chain then closes into a loop that
``scan_in[0]`` never reaches, and its output stays unknown::

    FAIL  chain 0: length 2610, inverts 0, walking one out after -1 cycles, 0 wrong and 5271 unknown of 5271 bits
    pass  chain 1: length 2610, inverts 0, walking one out after 2610 cycles, 0 wrong and 0 unknown of 5271 bits
    SCAN FAIL: 1 of 4 chains

Four-state reset simulation
---------------------------

``make reset-sim`` starts each level's RTL from X, holds the reset for 16 cycles and checks the
control outputs in every cycle from the seventh. On the RTL as built every level passes: the top's
ready outputs rise 265 cycles after the reset, and the partitions' 259.

For the broken input, a copy of ``rtl/top/rct_top_skid.v`` lost the reset of ``spare_valid``. The
output stage then drives ``cpl_valid`` unknown from the first transfer on::

    FAIL  cycle 285: ins_ready 1 lkp_ready 1 cpl_valid x scan_out 000000000000000000000000 cpl_data known 0
    ready 265 cycles after rst_n rose, 0 completions, run to cycle 3017
    FAIL  traffic stalled, stopped at cycle 3017
    2733 cycles with an unknown control output, 0 with ready or valid high in reset
    RESET FAIL: rct_top

The first run with this fault never ended, because the bench waited for a ready that stayed
unknown. The bench now stops 2,000 cycles after its planned end and fails.

Target checks
-------------

``make check-targets`` runs the floorplan script on each level's latest layout (``6_final`` where it
exists, else ``3_place``) and the clock script on the latest layout with a clock tree. The clock
figures below come from wires estimated from placement, the same for the run as built and the
broken one.

================ ========= ====================================== ======================= =======================
check            level     broken input                           as built                broken
================ ========= ====================================== ======================= =======================
slvt_share       rct_tile  each RVT cell renamed to its SLVT twin 6.8% (pass)             85.6% (FAIL)
utilization      rct_top   synthesized netlist read twice         46.9% (pass)            93.9% (FAIL)
channels         rct_top   ``u_tile_a1`` moved 10 um north        a0-a1 4.20 um (pass)    a0-a1 14.20 um (FAIL)
pin_sides        rct_tile  ``probe_valid`` moved to the west edge 0 elsewhere (pass)      1 elsewhere (FAIL)
pin_order        rct_top   ``ins_data[0]`` and ``lkp_data[0]``    410 in order (pass)     pin 135 wrong (FAIL)
                           swapped
port_skew        rct_tile  ``update_ready`` register moved from   spread 26.9 ps (pass)   spread 278.9 ps (FAIL)
                           its leaf buffer to the clock root
insertion_delay  rct_timer no figure from the tile in this run    44.4 ps apart (FAIL)    no figure (FAIL)
================ ========= ====================================== ======================= =======================

The lines that the broken inputs gave::

    FAIL  slvt_share: 85.6% SLVT of 44934 cells (LVT 6464, RVT 0)
    FAIL  utilization: 93.9% of 22253 um2 beside the macros, 56.8% once placed (top logic, at most 75%)
    FAIL  channels: a0-a1 14.20, b0-b1 4.20, a1-timer 6.34, timer-b1 6.53 um (at most 12)
    FAIL  pin_sides: 707 pins on east west, 1 elsewhere probe_valid
    FAIL  pin_order: pin 135 from the west is lkp_data[0], ins_data[0] expected
    FAIL  port_skew: port registers from 22.7 (update_ready$_DFF_P_) to 301.6 ps (probe_in_bucket\[7\]$_DFFE_PP_), spread 278.9 ps (plan at most 30.0)
    FAIL  insertion_delay: no insertion delay of rct_tile from this run to compare with

A layout that can't be read fails too: a DEF with no die stopped both scripts with a Tcl error and
exit code 1, and ``check-targets`` counts a run without its closing summary line as failed.

Figures on the latest layouts
-----------------------------

``make check-targets`` took 223 s. The partitions were timed with their extracted parasitics and
the top with wires estimated from placement, since its tree stage writes none.

================ ======================== ======================== ===============================
check            rct_tile (``6_final``)   rct_timer (``6_final``)  rct_top (``3_place``, ``4_cts``)
================ ======================== ======================== ===============================
utilization      55.3% (FAIL)             47.3% (FAIL)             47.3% (pass)
slvt_share       8.7% (pass)              6.3% (pass)              5.9% (pass)
channels         \-                       \-                       at most 6.53 um (pass)
pin_sides        pass                     pass                     pass
pin_order        \-                       \-                       pass
port_skew        22.5 ps (pass)           26.8 ps (pass)           16.6 ps (pass)
insertion_delay  267.1 ps                 212.6 ps, 54.5 ps from   tiles -15.0 to -15.8 ps,
                                          the tile (FAIL)          timer -52.9 ps (FAIL)
================ ======================== ======================== ===============================

The partitions' starting utilization misses the specification's 62% because both outlines were
enlarged for hold repair and routing after the target was set. The timer's tree is about 55 ps
shorter than the tile's, and the top's tree, which balances the partitions' clock pins by their
views, leaves the timer's port registers 53 ps ahead of the top's own. The top's outline check
also failed in this run, because its setup had been widened to 520.56 um after its layout was
built.

Not seen
--------

The partition-level insertion delay check has not yet been seen to pass, since the timer's tree has
been 34 to 55 ps shorter than the tile's on every layout so far. Its pass path was seen only at the
top, where the four tiles came within 16 ps. The top's figures combine a tree built against earlier
views of the partitions with the partitions' current insertion delays.

Partition budgets
-----------------

``make check-budgets`` holds every placed partition instance to its budgets on the flat timing.
On a copy of the flat runs whose tile budget for ``from_top`` was cut from 420 to 250 ps, the three
instances whose wires needed more failed (``u_tile_a1`` -130.6 ps, ``u_tile_b0`` -4.3 ps,
``u_tile_b1`` -147.0 ps, sender side at SS), and on a copy without the timed figures of
``u_tile_a0``'s ``from_timer`` pins that group failed with no path. The run record *Flat timing of
the assembled block* gives the lines.

Hand-off abstract
-----------------

``make check-handoff`` holds the block's LEF abstract to the specification's pin table. On today's
abstract all 410 pins are in order. On a copy with the shapes of ``lkp_data[17]`` and
``lkp_data[18]`` swapped it failed::

    FAIL  group: insert and lookup bytes 0 to 11, alternating, 192 pins, ins_data[0] to lkp_data[95] at x 246.636 to 283.344 um on M5, M7 (table: 192 pins, 246.636 to 283.344, M5, M7)
    FAIL  pin_order: pin 176 from the west is lkp_data[18], lkp_data[17] expected
    check_handoff rct_top: 9 passed, 2 failed
