Flat timing of the assembled block
==================================

``make flat-timing`` and ``make check-budgets`` were run with the scripts and constraints of commit
19535f6 (the six runs gave the same summaries at commit b924552), on today's final layouts of all three levels (``build/LEVEL/6_final.v`` and ``6_final.spef``,
built at commit d6a3422 and identical to those of the CI flow at c72cdbc). Each run is one session
of the flat netlist at one corner and mode, with every partition instance annotated by its own
level's extraction and the top's constraints of that mode (952 ps or 4.0 ns, 30 ps setup and 8 ps
hold uncertainty, 5% on cells and nets, 10% on the SRAMs and register files, the port budgets of
the interface). Each session took 13 s and 1.7 GB with 4 threads.

========== ============ ===========
run        setup (ps)   hold (ps)
========== ============ ===========
func SS    +30.4        +22.7
func TT    +168.3       +13.9
func FF    +227.2       +7.5
shift SS   +1,905.5     +22.7
shift TT   +2,049.8     +13.9
shift FF   +2,124.1     +7.5
========== ============ ===========

The block's port budgets count from the top's own registers, as in the block's sign-off, where the
partitions are macros. The reference register is ``u_ingress.lookup_stamp[1]`` at SS (430.7 ps
late, 369.5 ps early). Counted over every register of the flat netlist, the mean would have moved
the reference to a register in ``u_tile_a0`` at 436.1 ps.

Block ports
-----------

Worst path of each port group of the top's functional constraints, setup at SS and hold at FF.

====================== ========= ================================================ ==========
group                  check     path                                             slack (ps)
====================== ========= ================================================ ==========
``streams_in``         setup SS  ``ins_valid`` to ``u_ingress.insert_count[7]``   +77.5
``streams_in``         hold FF   ``lkp_data[1]`` to ``u_ingress.u_lookup_skid``   +15.1
``cpl_ready``          setup SS  to ``u_output.u_skid.in_ready``                  +39.2
``cpl_ready``          hold FF   to ``u_output.completion_timed_out``             +23.2
``slow_in``            setup SS  ``scan_in[16]`` to a flop in ``u_timer``         +64.8
``slow_in``            hold FF   ``scan_in[8]`` to a flop in ``u_tile_b0``        +22.0
``ins_ready``,         setup SS  from ``u_ingress.u_lookup_skid.in_ready``        +258.7
``lkp_ready``          hold FF                                                    +55.2
``cpl_valid``,         setup SS  from ``u_output.u_skid.out_data[97]``            +255.5
``cpl_data``           hold FF   from ``u_output.u_skid.out_data[103]``           +41.3
``scan_out``           setup SS  ``u_tile_a0`` to ``scan_out[3]``                 +69.9
``scan_out``           hold FF   ``u_reset_config.stage`` to ``scan_out[20]``     +42.3
====================== ========= ================================================ ==========

In shift mode every input and output has 1,600 ps. The worst input path meets setup at SS with
+1,905.5 ps and hold at FF with +15.1 ps, and the worst output path +1,947.9 and +41.3 ps.

Partition edges
---------------

Worst path through each instance's pins in functional mode. Most of the worst setup paths are scan
inputs from the block's pins to the first flop of a chain, which functional mode still times.

============= =========== ============ ======================================================
instance      setup SS    hold FF      worst hold path
              (ps)        (ps)
============= =========== ============ ======================================================
``u_tile_a0`` +69.9       +42.9        ``u_tile_a0/u_reply.out_data[41]`` to the dispatcher
``u_tile_a1`` +68.8       +46.4        ``u_tile_a1/u_result.out_data[4]`` to the join table
``u_tile_b0`` +112.0      +22.0        ``scan_in[8]`` to ``u_tile_b0/u_completion``
``u_tile_b1`` +88.7       +27.0        ``scan_in[13]`` to ``u_tile_b1/u_reply``
``u_timer``   +64.8       +48.2        ``u_timer/u_merge.u_output.main_data[31]`` to the output
                                       stage
============= =========== ============ ======================================================

Inside each level
-----------------

Worst path launched and captured by one level's own registers, over all of its instances.

=========== ========== ======================================================== ===========
level       check      path                                                     slack (ps)
=========== ========== ======================================================== ===========
rct_tile    setup SS   ``g_bank[0].u_bank.write_view[38]`` to an SRAM data pin  +54.8
rct_tile    hold FF    ``u_reply.out_data[73]`` to ``g_bank[1].u_bank``          +8.7
rct_timer   setup SS   ``g_bank[0].u_bank.buffer_arriving[1]`` to               +30.4
                       ``stage_previous[3]``
rct_timer   hold FF    ``u_old_deadline.old_deadline[0]`` to ``[13]`` (scan)     +7.5
rct_top     setup SS   ``u_ingress.u_insert_skid.out_data[116]`` to             +36.3
                       ``insert_deadline[13]``
rct_top     hold FF    ``u_ingress.u_lookup_skid.out_data[6]`` to the list       +9.0
=========== ========== ======================================================== ===========

The block's worst setup path (+30.4 ps) lies inside the timer, and so does its worst hold path
(+7.5 ps), on a scan step.

Budgets
-------

``make check-budgets`` judged 49 instance groups, each in both modes, with setup at SS and hold
at FF. 45 pass and four fail, all listed in signoff/pending::

    FAIL  u_tile_a1.static.func: rct_tile, MX at 2.1, 129.4 um, inputs, 64 pins: setup sender -65.7 ps (ecc_flip_mask[6]), receiver +52.2 ps (ecc_flip_mask[30]), path +89.6 ps (ecc_flip_mask[14]); ...
    FAIL  u_timer.from_top.func: rct_timer, R0 at 195.5, 123.1 um, inputs, 145 pins: setup sender -75.7 ps (top_completion_data[123]), receiver +49.6 ps (top_completion_valid), path +131.1 ps (top_completion_data[123]); ...
    FAIL  u_tile_b0.scan_in[*].func: rct_tile, MY at 336.8, 2.1 um, inputs, 4 pins: ... hold sender -2.0 ps (scan_in[3]), receiver +21.7 ps (scan_in[0]), path +20.4 ps (scan_in[0])
    FAIL  u_tile_b0.scan_in[*].shift: (the same hold figures)

The first two are the top's wires, which its timing repair built of INVx1 cells because the top is
timed against the partitions' views and not against the budgets. The flat path for
``ecc_flip_mask[6]`` runs from the register's pin at 533.9 ps through five inverters and a BUFx2
and reaches the tile's pin at 1,021.8 ps, about 1.6 ps/um across the column against the 1.008 ps/um
of the derivation. The third is a scan input 2.0 ps earlier
than the tile's 40 ps minimum. Every whole path passes.

Before the partitions' shift budgets were changed (commit fb10a90), the scan inputs of every
instance missed their shift budget by up to 161.2 ps (``u_tile_a0``), because the block's pins and
the partitions both took 1,600 ps and left nothing for the top's wire.

The check was seen to fail on a budget that is too tight. In a copy of the runs the tile's
``from_top`` budget was set to 250 ps instead of 420::

    FAIL  u_tile_a1.from_top.func: rct_tile, MX at 2.1, 129.4 um, inputs, 307 pins: setup sender -130.6 ps (update_context[2]), ...
    FAIL  u_tile_b0.from_top.func: rct_tile, MY at 336.8, 2.1 um, inputs, 307 pins: setup sender -4.3 ps (update_key[47]), ...
    FAIL  u_tile_b1.from_top.func: rct_tile, R180 at 336.8, 129.4 um, inputs, 307 pins: setup sender -147.0 ps (update_key[40]), ...
    check-budgets FAIL: 3 not listed

With the timed figures of ``u_tile_a0``'s ``from_timer`` pins removed from a copy, the group failed
with ``setup: no path; hold: no path`` in both modes.

Not checked
-----------

The receiving side of each budget is shown by the check but not judged, since it carries the
receiver's whole clock spread. It is held by the partitions' own sign-off. Their timing checks were
run again on the shift budgets of commit fb10a90 (``signoff run signoff/LEVEL.toml --only timing``,
PARTIAL, all 8 checks pass in each): the tile meets setup with +15.8 ps and hold with +8.4 ps, and
+1,883 ps of setup in shift mode at SS, and the timer +10.1 and +7.0 ps. Their whole runs were not
repeated. The flat runs use the SRAM and register file views, which are typical only, so every path
that touches them is an estimate.
