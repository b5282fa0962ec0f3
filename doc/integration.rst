fieldwren-rct integration notes
===============================

fieldwren-rct (``rct_top``) is a hard block for the NIC's top level, placed once for each of the
NIC's two ports. It abuts the RPC engine of its port along its south edge, where all of its signal
pins lie, and takes one clock, one synchronous reset and the scan controls. Inside, four bank tiles
(``rct_tile``, placed as ``u_tile_a0``, ``u_tile_a1``, ``u_tile_b0`` and ``u_tile_b1``) and the
timer and completion partition (``rct_timer``, ``u_timer``) are hardened partitions under the top
level. Nothing in the block depends on where it is placed on the chip.

This page is what the NIC's integrators need from the block: the views they receive, the pins, the
timing the RPC engine must meet, clock, reset and scan, and the supply. The figures are those of
the twelfth pass's layouts, built in a clean checkout of commit 8846ab2 (run record *Twelfth pass*),
with their flat timing, hand-off views and the project's own checks. The supply figures and the
insert rates under Open items come partly from other runs, as those sections state. The design
specification gives the derivations behind the figures.

Hand-off views
--------------

``make handoff`` builds the block from a clean checkout and collects the views below in
``build/handoff/``, which is not part of the repository. It ends with ``make check-handoff``, which
holds the abstract's pins to the pin table below.

=================== ====================================== ===============================================
view                file                                   how it is made
=================== ====================================== ===============================================
GDS                 ``rct_top.gds``                        the top's routed layout streamed with the cell
                                                           layouts, and the partitions' own GDS merged in
                                                           for every instance
LEF abstract        ``rct_top.lef``                        written from the top's final layout, with the
                                                           410 signal pins, the M9 supply pins, and M1 to
                                                           M9 marked as occupied over the whole outline
Liberty             ``rct_top_ss.lib``,                    timing models of the final layout and its
                    ``rct_top_tt.lib``,                    parasitics, one session a corner with only that
                    ``rct_top_ff.lib``                     corner's libraries and partition views loaded,
                                                           from the functional constraints without any
                                                           driving cell
netlist             ``rct_top.v``, ``rct_tile.v``,         the final netlist of each level, without fill,
                    ``rct_timer.v``                        decap and tap cells; the top names the
                                                           partitions as instances
SPEF                ``rct_top.spef``, ``rct_tile.spef``,   the extraction of each level; a partition's
                    ``rct_timer.spef``                     file annotates every one of its instances
SDC                 ``rct_top.func.sdc``,                  the block's constraints by mode, with the
                    ``rct_top.shift.sdc``                  variation derates written in
=================== ====================================== ===============================================

The partitions' own views were made the same way, one session a corner, and the top was built and
timed against them. The platform has one extraction rule set, so each SPEF holds for every corner.
The SRAMs and register files are the platform's abstract macros (``fakeram_256x128``,
``fakeregfile_64x64``), which have no layout, so the GDS holds them as empty cells (see Estimates).

The SDC files source the sign-off environment's clock-arrival procedures (``sdc.tcl``) for
``at_mean_arrival``, which places every port delay relative to the mean clock arrival at the
block's own registers. A flow without that environment must replace the reference by the clock
itself and add the latency given under Clock.

Outline and pins
----------------

The block is 450.6 x 312.96 um (141,020 um2), with its long side south. The partitions stand side
by side along the north edge and the top's logic fills a strip along the south edge.

The 410 signal pins lie on the south edge between x = 185.964 and 264.464 um from the block's
south-west corner. They alternate between M5 (0.024 x 0.084 um) and M7 (0.032 x 0.070 um), so each
layer has a pin every 0.384 um. Within a bus the bits run from bit 0 upwards. The lookup bus has
12 bytes and the insert bus 16, so the last four insert bytes follow the interleaved part.

========================================================== ===== ===================== =======
group, west to east                                        pins  x (um)                layers
========================================================== ===== ===================== =======
``cpl_data[0]`` to ``cpl_data[127]``                       128   185.964 to 210.320    M5, M7
``cpl_valid``, ``cpl_ready``                               2     210.540, 210.704      M5, M7
``ins_valid``, ``ins_ready``, ``lkp_valid``, ``lkp_ready`` 4     210.924 to 211.472    M5, M7
insert and lookup bytes 0 to 11, alternating               192   211.692 to 248.336    M5, M7
insert bytes 12 to 15                                      32    248.556 to 254.480    M5, M7
``tick``, ``clk``, ``rst_n``, ``scan_en``                  4     254.700 to 255.248    M5, M7
``scan_in[0]`` to ``scan_in[23]``                          24    255.468 to 259.856    M5, M7
``scan_out[0]`` to ``scan_out[23]``                        24    260.076 to 264.464    M5, M7
========================================================== ===== ===================== =======

The first pin of every group is on M5. ``make check-handoff`` found all 410 pins of today's
abstract in this order, on the south edge and on alternating layers.

The block routes its signals on M2 to M7 and uses M8 and M9 for its supply alone. It draws
nothing above M9, and its abstract blocks M1 to M9 over the whole outline, so the NIC routes
nothing over the block.

Timing at the ports
-------------------

The block is timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% on-chip
variation on cells and nets and 10% on the typical-only SRAM and register file views. The clock
has 30 ps of setup and 8 ps of hold uncertainty. Every input is assumed to be driven by
``BUFx4_ASAP7_75t_L`` and every output to see 5 fF. The delays are counted from the mean clock
arrival at the block's own registers, which the NIC's tree must line up with the RPC engine's
registers (see Clock).

The RPC engine must meet the middle columns. An input delay is the time after the clock by which
the engine's data must be at the block's pin, and an output delay is what the engine may use from
the block's pin to its register, its setup time included, so the block's outputs are at its pins
no later than 952 - 30 - 430 = 492 ps after the clock. The last columns give the block's own margin on each
group in the flat timing (func SS for setup, func FF for hold).

======================================= ===== =========== =========== ============ ===========
ports                                   dir   max (ps)    min (ps)    setup SS     hold FF
                                                                      (ps)         (ps)
======================================= ===== =========== =========== ============ ===========
``ins_valid``, ``ins_data``,            in    380         0           +19.5        +27.5
``lkp_valid``, ``lkp_data``
``cpl_ready``                           in    475         0           +22.3        +61.1
``tick``, ``rst_n``, ``scan_in``        in    520         0           +10.7        +29.2
``ins_ready``, ``lkp_ready``            out   430         0           +144.0       +49.0
``cpl_valid``, ``cpl_data``             out   430         0           +142.4       +38.1
``scan_out``                            out   430         0           +65.1        +45.0
======================================= ===== =========== =========== ============ ===========

In shift mode every input and output has 40% of the 4.0 ns period (1,600 ps) as its maximum delay
and 0 as its minimum. The flat shift runs met setup by at least +460.1 ps at SS (the ``scan_en``
path below) and hold by +5.2 ps at FF (worst path of the whole block).

``scan_en`` is held low by case analysis in functional mode and has no port delay there. In shift
mode it is timed as data, from its pin to the enable of every scan flop and the test pin of every
clock gate, so the chip's scan controller must change it within the window below. The slack is that
of the twelfth pass's layouts, timed flat in shift mode (``scripts/flat_timing.tcl`` as ``make
flat-timing`` runs it). The setup path runs through the top's ``scan_en`` tree and on to the test pin
of a clock gate inside ``u_tile_a0`` (``u_tile_a0/clockgate$_119``), and the hold path ends at the
scan enable of a flop of the configuration block's read reply (``u_config.reply_address[0]``).

======================= ======================= ============ ============
``scan_en`` at the pin  after the clock (ps)    setup SS     hold FF
                                                (ps)         (ps)
======================= ======================= ============ ============
latest arrival          1,600                   +460.1
earliest arrival        0                                    +45.4
======================= ======================= ============ ============

Clock
-----

``clk`` is the one clock: 952 ps (1.05 GHz) in functional mode and 4.0 ns (250 MHz) in shift mode,
with no generated clock inside. The pin drives one cell, the tree's root buffer
(``BUFx16f_ASAP7_75t_L``). The block has its own tree, which balances the partitions' registers
against the top's own: the builder balances the partitions' clock pins by their views, and the
tree stage then buffers each partition's clock pin until its registers come level with the top's
(design specification, section Clocking). Its registers see the clock well after the pin.

=========== ===================== ======================================================
corner      view's clock-tree     the port budgets' reference register in the flat
            path, min to max (ps) timing, late and early arrival (ps)
=========== ===================== ======================================================
SS          381.6 to 501.7        529.9, 460.8
TT          295.1 to 385.1        394.0, 344.2
FF          245.9 to 323.1        316.5, 277.3
=========== ===================== ======================================================

The view's figures are the rising clock-tree paths of ``rct_top_CORNER.lib`` at a 20 ps edge on the
pin. The reference register is the one that the constraints choose, nearest the mean arrival of the
top's own registers, with the clock driven through ``BUFx4_ASAP7_75t_L`` as the constraints assume;
every port budget above counts from it. The NIC's tree must therefore reach the block's ``clk`` pin
about 495 ps (SS), 369 ps (TT) and 297 ps (FF) before it reaches the RPC engine's port registers
(midway between early and late), so that both sides' registers see the same edge within the 30 ps
of setup uncertainty that the budgets leave for the clock between them. The NIC's tree builder
reads the block's latency from the views' clock-tree paths. Inside, the partitions' port registers
see the clock -16.7 ps (``u_timer``) to +14.2 ps (``u_tile_a1``) from the mean of the top's own port
registers (501.0 ps) at SS (``make check-targets``), and the top's own port registers lie within
21.7 ps of each other. The clock plan's 30 ps holds at every level. The tile's port registers lie
within 22.7 ps and the timer's within 23.7 ps, and the two insertion delays (326.5 ps in the tile,
310.4 ps in the timer) are 16.1 ps apart.

Reset
-----

``rst_n`` is synchronous and active low. It must be held low for at least 16 consecutive cycles
(interface specification, section Reset), and it is registered at the block's boundary like any
other input, with the 520 ps input delay above. Inside, a pipelined tree of at most three stages at
the top and three in each partition spreads it, so every register sees reset within six cycles.
The pin also reaches the nine valid and ready registers of the skid buffers at the block's pins
through one gate, which clears them at the first edge that samples ``rst_n`` low.
``ins_ready`` and ``lkp_ready`` rise 265 cycles after ``rst_n`` rises (design specification,
section Reset), against the interface's limit of 600, once the memories have been cleared.

Scan
----

The block has 24 scan chains of muxed scan flops. ``scan_en`` high shifts every chain from its
``scan_in`` bit to the ``scan_out`` bit of the same index and opens every clock gate, and
``scan_en`` must be low in functional operation. Shift runs at 250 MHz. The chains were stitched by
location after placement, and ``make check-targets`` counted them on today's final layouts.

=============== ================= ============================== ===========================
bits            chains run        length (flops)                 shift in at 250 MHz
                through
=============== ================= ============================== ===========================
``[3:0]``       ``u_tile_a0``     2,600, 2,600, 2,600, 2,601     10.4 us
``[7:4]``       ``u_tile_a1``     2,600, 2,600, 2,600, 2,601     10.4 us
``[11:8]``      ``u_tile_b0``     2,600, 2,600, 2,600, 2,601     10.4 us
``[15:12]``     ``u_tile_b1``     2,600, 2,600, 2,600, 2,601     10.4 us
``[19:16]``     ``u_timer``       2,054, 2,054, 2,055, 2,055     8.2 us
``[23:20]``     the top's own     3,917, 3,918, 3,918, 3,918     15.7 us
                registers
=============== ================= ============================== ===========================

The scan flop has only an inverted output, so each flop inverts the shifted data, and a pattern
leaves a chain of odd length inverted. The longest chain has 3,918 flops, so a full load of all 24
chains in parallel takes 15.7 us. Flat, shift mode meets hold with +5.2 ps at FF.

Power grid
----------

The block's supply pins are its M9 straps, 41 for VDD and 42 for VSS, running the height of the
block. Over the whole die the top builds this grid.

====== ============ =========== =========== ============ ==========================================
layer  direction    width (um)  pitch (um)  offset (um)  use
====== ============ =========== =========== ============ ==========================================
M7     vertical     0.544       10.8        2.7          VSS 5.4 um after VDD, down to the partitions'
                                                         M6 pins and the top's own grid
M8     horizontal   1.8         10.8        2.7          VSS 5.4 um after VDD
M9     vertical     1.8         10.8        2.7          VSS 5.4 um after VDD, the block's supply pins
====== ============ =========== =========== ============ ==========================================

The straps of M8 and M9 cover a third of each layer and carry nothing but the supply.

Supply feed
-----------

The NIC feeds the M9 straps from its bumps. We take each rail's bumps to sit on a 43.2 um lattice,
with the VSS lattice shifted by half a pitch in both directions: VDD bumps at x, y = 21.6 + 43.2 i,
21.6 + 43.2 j um from the block's south-west corner, VSS bumps at 43.2 + 43.2 i, 43.2 + 43.2 j um,
each on a 16 um square pad. Each pad must reach every M9 strap of its rail beneath it through vias
along the strap. That gives 70 VDD and 70 VSS bumps over the block. A sparser bump array or smaller
pads add drop that the block's figures leave out.

The static drop analysis of the top feeds each rail at points 2.4 um apart on the straps under
each pad, 490 points for VDD and 980 for VSS (``signoff/rct_top.feed.toml``, written by
``scripts/feed_points.py`` from the top's layout), and takes the partitions' power at their M6
supply pins. The power is that of the workload run at TT (0.70 V), with 1.5 mW for every 256x128
SRAM and 0.6 mW for every register file. Every row comes from the whole sign-off runs of the final
checkout of the twelfth pass, the top's made after the partitions' own runs, whose power it
counts.

=========== ============= ============ ============ ============ =====================================
level       power (mW)    drop limit   VDD          VSS          worst point
=========== ============= ============ ============ ============ =====================================
rct_tile    66.07 each    1%           0.57%        0.95%        a logic cell (VDD) and a clock buffer
                                                                 (VSS) of the tile
rct_timer   45.51         1%           0.66%        0.65%        a register file's supply pins
rct_top     337.3 in all  2%           0.76%        0.80%        clock buffers at the south edge
=========== ============= ============ ============ ============ =====================================

Of the 3% static drop on each rail, the specification gives the top 2% and each partition 1%, and
the two add up at any cell inside a partition. The partitions' drop is analysed in their own runs,
fed over their M6 pins.

Two instances in the NIC
------------------------

The NIC places one block for each port, each with its own RPC engine. The two share nothing inside
the block.

=============================== =====================================================================
item                            shared or own
=============================== =====================================================================
signal pins                     own: each instance abuts its own RPC engine, and no signal runs
                                between the two instances
clock                           the NIC's one clock, with its own branch to each instance, balanced to
                                that port's RPC engine as under Clock
reset                           one ``rst_n`` each; they may share a source if both meet the 16 cycles
scan                            24 chains each, 48 in all on the NIC's scan controller, or the
                                controller chains the two; ``scan_en`` may be shared
``tick``                        the NIC's time base; both instances can take the same tick
supply                          the same VDD and VSS bump array, with the feed of Supply feed under
                                each instance, and 337 mW each at the workload
configuration                   own: each instance keeps its own seeds, classes and counters
=============================== =====================================================================

Estimates
---------

The SRAMs and register files exist only as the platform's abstract views, with typical timing,
no layout and no power model. These figures rest on them and are estimates:

* every timing path that starts or ends at an SRAM or register file, which takes 10% of variation
  where cells take 5%, at every corner;
* the drop and power figures, which take 1.5 mW for each of the 36 SRAMs and 0.6 mW for each of the
  two register files;
* the GDS, which holds the macros as empty cells, so the layout checks see nothing inside them;
* the partitions' clock latencies, in so far as their trees load the macros' clock pins with the
  capacitance of the views.

Open items
----------

The block is not signed off. These items are open, each with its figure from the pending list.

========================================== =================================================================
item                                       figure today
========================================== =================================================================
the top's goals                            insert rate 0.3967 a cycle against 0.5 at 90% load (seed 1, with
                                           0.3945 and 0.4055 at seeds 2 and 3), after three different
                                           attempts; die area 141,020 um2 against 130,000
========================================== =================================================================

The insert rates are those of the workload runs that the pending list names. The flat timing of
the assembled block (``make flat-timing``) meets every target in both modes at every corner, and
``make check-targets`` lists nothing open in the same clean checkout. ``make check-budgets`` finds
all 74 budget groups of the placed partitions met, the timer's scan inputs among them with +16.7 ps
of hold on the top's side at FF.
