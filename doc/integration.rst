fieldwren-rct integration notes
===============================

fieldwren-rct (``rct_top``) is a hard block for the NIC's top level, one instance for each port.
It abuts the RPC engine along its south edge, where all of its signal pins lie, and takes one
clock, one synchronous reset and the scan controls. Nothing in the block depends on where it is
placed on the chip. This page lists what integration receives and what the block needs from the
chip around it. The layout figures were read from the final layout of the top level
(``build/rct_top/6_final.def`` and its reports) in the build of commit 22c72f5. The design
specification, sections Floorplan, Power grid, Clocking and Outline at RTL freeze, gives the
derivations behind them.

Hand-off views
--------------

``make handoff`` builds the top level to GDS with its abstract and timing views and collects the
views below in ``build/handoff/``, which is not part of the repository.

============== =============================== =====================================================
view           file in ``build/handoff/``      made by
============== =============================== =====================================================
GDS            ``rct_top.gds``                 the top's routed layout with the partitions' own GDS
                                               merged in (``rct_top-gds``)
LEF abstract   ``rct_top.lef``                 ``rct_top-abstract``, with the south-edge pins and
                                               the M9 supply pins
Liberty        ``rct_top_ss.lib``,             ``rct_top-abstract``, one session a corner, written
               ``rct_top_tt.lib``,             without port drivers
               ``rct_top_ff.lib``
netlist        ``rct_top.v``                   the top's final netlist, with the partitions as
                                               instances of ``rct_tile`` and ``rct_timer``
SPEF           ``rct_top.spef``                the top's extraction; the partitions' own are in
                                               ``build/PARTITION/6_final.spef``
SDC            ``rct_top.func.sdc``,           the block's constraints by mode, copied from
               ``rct_top.shift.sdc``,          ``constraints/``
               ``ocv.sdc``
============== =============================== =====================================================

The SRAMs and register files are the platform's abstract macros (``fakeram_256x128``,
``fakeregfile_64x64``), which have no layout, so the GDS holds them as empty cells and every figure
that rests on their views is an estimate. The netlists leave out fill, decap and tap cells.

The SDC files source the clock-arrival procedures of the sign-off environment
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which places every port delay relative to the
mean clock arrival at the block's own registers. A flow without that environment must replace the
reference by the clock itself and account for the latency given under Clock.

Outline and pins
----------------

The block is 520.56 x 254.88 um (132,680 um2) today, with its long side south. Its outline is not
frozen. The outline that the specification's 62% starting utilization gives is 520.56 x 241.92 um,
with the same width and the same pin positions, and the design specification explains under
Outline at RTL freeze why that outline has not been adopted.

All 410 signal pins lie on the south edge between x = 220.908 and 299.472 um, in the order that the
design specification's pin table (section Floorplan) gives: the completion stream, the insert and
lookup buses interleaved byte by byte, then tick, clock, reset and scan. They alternate between M5
(0.024 x 0.084 um) and M7 (0.032 x 0.070 um) at the die edge, at an average step of 0.192 um. The
floorplan check (``make check-floorplan``) confirms the order on every placed top.

Timing at the ports
-------------------

The block is timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% on-chip
variation on cells and nets and 10% on the typical-only SRAM views. The clock has 30 ps of setup
and 8 ps of hold uncertainty. Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L`` and every
output to see 5 fF. The delays below are counted from the mean clock arrival at the block's
registers, from ``constraints/rct_top.func.sdc``.

============================================================== ========= ============ ============
ports                                                          direction max (ps)     min (ps)
============================================================== ========= ============ ============
``ins_valid``, ``ins_data``, ``lkp_valid``, ``lkp_data``       in        380          0
``cpl_ready``                                                  in        475          0
``tick``, ``rst_n``, ``scan_en``, ``scan_in``                  in        520          0
``ins_ready``, ``lkp_ready``                                   out       430          0
``cpl_valid``, ``cpl_data``                                    out       430          0
``scan_out``                                                   out       430          0
============================================================== ========= ============ ============

In shift mode every input and output has 40% of the 4.0 ns period (1,600 ps) as its maximum delay
and 0 as its minimum. ``scan_en`` is held constant by case analysis in each mode (0 in functional,
1 in shift), so its own transitions are timed in neither mode, and the chip's scan controller must
allow for them. The flat timing of the assembled block meets these constraints with +29.6 ps of
setup slack at SS and +7.3 ps of hold slack at FF in functional mode (the run record *First routing
of every level*, section Flat timing).

Clock
-----

``clk`` is the one clock: 952 ps (1.05 GHz) in functional mode and 4.0 ns (250 MHz) in shift mode,
with no generated clock inside. The block has its own tree, so the port budgets above hold against
the block's registers, not against its clock pin. The top's registers see the clock this long after
it reaches ``clk``, read from ``build/rct_top/reports/6_final_CORNER/clock.txt`` (late arrival with
extracted parasitics):

====== ============================== ============================== =====================
corner top's port registers, mean     all of the top's registers     port registers' spread
====== ============================== ============================== =====================
SS     488.7 ps                       491.4 ps (470.8 to 503.2)      19.2 ps
TT     357.3 ps                       359.2 ps (344.2 to 368.2)      14.0 ps
FF     283.0 ps                       284.3 ps (272.0 to 292.7)      11.8 ps
====== ============================== ============================== =====================

This is the latency that the block's timing views would carry as the clock-tree path of ``clk``,
and the NIC's tree should drive the block's clock pin that much ahead of the RPC engine's
registers, as the block's own tree does for its partitions. The partitions' views carry their own
latencies, from 250.1 to 312.0 ps for the tile and from 193.5 to 262.8 ps for the timer at SS and a
20 ps clock edge (``build/PARTITION/abstract/PARTITION_ss.lib``). The clock pin drives one cell, the
tree's root buffer (``BUFx16f_ASAP7_75t_L``), which stands about 93 um in from the pin at x 256.6 um
and y 59.7 um.

Reset
-----

``rst_n`` is synchronous and active low. It must be held low for at least 16 consecutive cycles
(the interface specification, section Reset), and it is registered at the block's boundary like
any other input, with the 520 ps input delay above. ``ins_ready`` and ``lkp_ready`` rise at most 600
cycles after ``rst_n`` rises (interface specification, section Reset), and 265 cycles in this design
(design specification, section Reset), once the memories have been cleared.

Scan
----

The block has 24 scan chains of muxed scan flops. ``scan_en`` high shifts every chain from its
``scan_in`` bit to its ``scan_out`` bit and opens every clock gate, and ``scan_en`` must be low in
functional operation. The chains were stitched by location after placement, and their lengths were
counted on the placed layouts (``build/LEVEL/logs/check_floorplan.log``).

=============== ================= ===================================
bits            chains run        length (flops)
                through
=============== ================= ===================================
``[3:0]``       ``u_tile_a0``     2,610, 2,611, 2,611, 2,611
``[7:4]``       ``u_tile_a1``     2,610, 2,611, 2,611, 2,611
``[11:8]``      ``u_tile_b0``     2,610, 2,611, 2,611, 2,611
``[15:12]``     ``u_tile_b1``     2,610, 2,611, 2,611, 2,611
``[19:16]``     ``u_timer``       2,044 each
``[23:20]``     the top's own     3,883, 3,883, 3,883, 3,884
                registers
=============== ================= ===================================

Each chain runs from a ``scan_in`` bit to the ``scan_out`` bit of the same index. The scan flop has
only an inverted output, so each flop inverts the shifted data, and a pattern leaves a chain of odd
length inverted. The longest chain has 3,884 flops, which takes 15.5 us to load at 250 MHz.

Routing layers
--------------

The block routes signals on M2 to M7, with M7 also crossing the partitions, which use M1 to M6 for
their own signals and grids. M8 and M9 carry nothing but the block's supply straps: horizontal on
M8 and vertical on M9, each 1.8 um wide, a VDD strap and a VSS strap 5.4 um apart in every 10.8 um,
so the straps cover a third of each layer (``flow/rct_top/pdn.tcl``). The block draws nothing above
M9, and its abstract marks M1 to M9 as occupied over the whole outline, so the NIC does not route
over it.

Supply feed
-----------

The block's supply pins are its M9 straps: 48 for each rail, running the height of the block. The
NIC feeds them from its bumps, which we take to sit on a 43.2 um lattice for each rail, with the VSS
lattice shifted by half a pitch in both directions (VDD bumps at x, y = 21.6 + 43.2 i, 21.6 + 43.2 j
um from the block's south-west corner, VSS bumps at 43.2 + 43.2 i, 43.2 + 43.2 j um), each on a 16
um square pad. Each pad must reach every M9 strap of its rail beneath it through vias along the
strap. That gives 72 VDD and 60 VSS bumps over the block. A sparser bump array or smaller pads add
drop that the block's figures leave out.

The static drop analysis of the top level feeds each rail at points 2.4 um apart on the straps under
each pad (``signoff/rct_top.feed.toml``, written by ``scripts/feed_points.py`` from the top's DEF)
and takes the partitions' power at their M6 supply pins. Each partition's abstract lists its M6
straps in pieces between its own M5 straps, because the analysis draws a block's current at the
middle of every pin shape. The partitions' own drop is analysed in their own runs, fed over their M6
pins, and the two add. The specification gives the top 2% of the 3% on each rail and each partition
1%.
