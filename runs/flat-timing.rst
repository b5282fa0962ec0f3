Flat timing of the assembled block
==================================

Sixth pass
----------

``make flat-timing`` and ``make check-budgets`` in the clean checkout of the sixth pass (run record
*Sixth pass*), on the partitions' layouts of commit bc3a450 and the top's of c822ae4. The scripts
now read each level's parasitics before the constraints, so that the reference register of the port
budgets is chosen on the wires, as in sign-off.

========== ============ ===========
run        setup (ps)   hold (ps)
========== ============ ===========
func SS    +6.6         +22.3
func TT    +118.3       +14.5
func FF    +172.6       +5.5
shift SS   +1874.8      +22.3
shift FF   +2110.7      +5.5
========== ============ ===========

``make check-budgets``: 69 of 69 instance groups pass. Worst path by group at func SS (setup,
figures in ps of slack; ``reference`` is the budgets' register with its late and early arrival),
as ``build/flat/func_SS/summary.txt`` gives them, each line cut at 156 characters::

    reference u_dispatch.tile[3].u_update.skid_data[152]$_DFFE_PP_/CLK late 536.0 early 464.0
    port in streams_in max 46.8 ins_valid u_ingress.insert_count[7]$_DFF_P_/D
    port in streams_in min 65.1 ins_data[72] u_ingress.u_insert_skid.out_data[72]$_DFFE_PP_/D
    port out ins_ready,lkp_ready max 202.7 u_ingress.u_lookup_skid.in_ready$_DFF_P_/QN lkp_ready
    port out ins_ready,lkp_ready min 117.9 u_ingress.u_insert_skid.in_ready$_DFF_P_/QN ins_ready
    port in cpl_ready max 44.5 cpl_ready u_output.u_skid.in_ready$_DFF_P_/D
    port in cpl_ready min 64.7 cpl_ready u_output.completion_unmatched$_SDFF_PP0_/D
    port out cpl_valid,cpl_data[*] max 178.7 u_output.u_skid.out_data[89]$_DFFE_PP_/QN cpl_data[89]
    port out cpl_valid,cpl_data[*] min 92.5 u_output.u_skid.out_data[19]$_DFFE_PP_/QN cpl_data[19]
    port in slow_in max 21.2 scan_in[19] u_timer/g_bank[2].u_bank.buffer_data[232]$_DFFE_PP_/SI
    port in slow_in min 74.3 tick u_config.tick_sample$_DFF_P_/D
    port out scan_out[*] max 18.5 u_tile_b0/g_bank[1].u_bank.u_schedule.u_probe_queue.data[2][76]$_DFFE_PP_/QN scan_out[8]
    port out scan_out[*] min 127.7 u_dispatch.u_stash.mark_tag[5][16]$_DFFE_PP_/QN scan_out[20]
    edge u_tile_a0 max 26.5 scan_in[1] u_tile_a0/g_bank[1].u_bank.write_bucket[2]$_DFFE_PP_/SI
    edge u_tile_a0 min 73.8 u_tile_a0/u_reply.out_data[49]$_DFF_P_/QN u_dispatch.reply_context_r[49]$_DFF_P_/D
    edge u_tile_a1 max 44.2 scan_in[4] u_tile_a1/g_bank[1].u_bank.u_schedule.u_probe_queue.data[2][77]$_DFFE_PP_/SI
    edge u_tile_a1 min 77.4 u_tile_a1/u_reply.out_data[29]$_DFF_P_/QN u_dispatch.reply_context_r[93]$_DFF_P_/D
    edge u_tile_b0 max 18.5 u_tile_b0/g_bank[1].u_bank.u_schedule.u_probe_queue.data[2][76]$_DFFE_PP_/QN scan_out[8]
    edge u_tile_b0 min 103.2 u_tile_b0/u_reply.out_data[58]$_DFF_P_/QN u_dispatch.reply_context_r[186]$_DFF_P_/D
    edge u_tile_b1 max 25.3 scan_in[14] u_tile_b1/u_reply.entries[1][127]$_DFFE_PP_/SI
    edge u_tile_b1 min 81.7 u_tile_b1/u_reply.out_data[2]$_DFF_P_/QN u_dispatch.reply_context_r[194]$_DFF_P_/D
    edge u_timer max 21.2 scan_in[19] u_timer/g_bank[2].u_bank.buffer_data[232]$_DFFE_PP_/SI
    edge u_timer min 93.3 u_timer/u_merge.u_output.main_data[76]$_DFFE_PP_/QN u_output.u_skid.out_data[76]$_DFFE_PP_/D
    within rct_tile max 6.6 u_tile_a0/g_bank[1].u_bank.write_view[38]$_DFFE_PP_/QN u_tile_a0/g_bank[1].u_bank.g_sram[0].u_slot.u_macro/wd_in[63]
    within rct_tile min 22.3 u_tile_a0/u_completion.out_data[23]$_DFFE_PP_/QN u_tile_a0/u_completion.out_data[33]$_DFFE_PP_/SI
    within rct_timer max 21.4 u_timer/u_scan.captured[2]$_DFFE_PP_/QN u_timer/g_bank[2].u_bank.u_expire_queue.storage[4]$_DFFE_PP_/D
    within rct_timer min 24.4 u_timer/g_arm[0].u_arm_queue.ready$_DFF_P_/QN u_timer/g_arm[1].u_arm_queue.g_bank[0].u_queue.storage[109]$_DFFE_PP_/SI
    within rct_top max 18.1 u_dispatch.u_stash.key[3][3]$_DFFE_PP_/QN u_dispatch.u_list.valid[10]$_DFFE_PP_/D
    within rct_top min 34.6 u_config.seed_a[46]$_DFFE_PP_/QN u_ingress.u_insert_skid.out_data[128]$_DFFE_PP_/SI

The same at func FF (hold)::

    reference u_dispatch.u_stash.u_find_pick_b.above[11]$_DFF_P_/CLK late 316.5 early 275.9
    port in streams_in max 282.7 ins_valid u_ingress.insert_count[7]$_DFF_P_/D
    port in streams_in min 31.8 ins_data[62] u_ingress.u_insert_skid.out_data[62]$_DFFE_PP_/D
    port out ins_ready,lkp_ready max 355.8 u_ingress.u_lookup_skid.in_ready$_DFF_P_/QN lkp_ready
    port out ins_ready,lkp_ready min 50.0 u_ingress.u_insert_skid.in_ready$_DFF_P_/QN ins_ready
    port in cpl_ready max 250.6 cpl_ready u_output.u_skid.in_ready$_DFF_P_/D
    port in cpl_ready min 27.6 cpl_ready u_output.completion_unmatched$_SDFF_PP0_/D
    port out cpl_valid,cpl_data[*] max 343.6 u_output.u_skid.out_data[89]$_DFFE_PP_/QN cpl_data[89]
    port out cpl_valid,cpl_data[*] min 37.3 u_output.u_skid.out_data[19]$_DFFE_PP_/QN cpl_data[19]
    port in slow_in max 172.6 scan_in[19] u_timer/g_bank[2].u_bank.buffer_data[232]$_DFFE_PP_/SI
    port in slow_in min 41.5 scan_in[22] u_dispatch.u_list.key[11][19]$_DFFE_PP_/SI
    port out scan_out[*] max 242.3 u_tile_a0/u_reply.entries[1][128]$_DFFE_PP_/QN scan_out[2]
    port out scan_out[*] min 54.7 u_dispatch.u_stash.mark_tag[5][16]$_DFFE_PP_/QN scan_out[20]
    edge u_tile_a0 max 205.0 scan_in[0] u_tile_a0/g_bank[1].u_bank.u_schedule.u_probe_queue.data[2][77]$_DFFE_PP_/SI
    edge u_tile_a0 min 48.2 u_tile_a0/u_reply.out_data[91]$_DFF_P_/QN u_dispatch.reply_key_r[25]$_DFF_P_/D
    edge u_tile_a1 max 207.8 scan_in[7] u_tile_a1/u_completion.out_data[11]$_DFFE_PP_/SI
    edge u_tile_a1 min 51.2 u_tile_a1/u_completion.out_data[62]$_DFFE_PP_/QN u_timer/u_merge.g_input[1].u_input.spare_data[62]$_DFFE_PP_/D
    edge u_tile_b0 max 208.2 scan_in[11] u_tile_b0/u_completion.out_data[11]$_DFFE_PP_/SI
    edge u_tile_b0 min 57.6 u_dispatch.tile[2].u_probe.main_data[52]$_DFFE_PP_/QN u_tile_b0/probe_in_key[43]$_DFFE_PP_/D
    edge u_tile_b1 max 206.8 scan_in[15] u_tile_b1/u_completion.out_data[11]$_DFFE_PP_/SI
    edge u_tile_b1 min 49.9 scan_in[12] u_tile_b1/g_bank[1].u_bank.u_schedule.u_probe_queue.data[2][77]$_DFFE_PP_/SI
    edge u_timer max 172.6 scan_in[19] u_timer/g_bank[2].u_bank.buffer_data[232]$_DFFE_PP_/SI
    edge u_timer min 46.6 scan_in[16] u_timer/u_merge.g_input[3].u_input.spare_data[59]$_DFFE_PP_/SI
    within rct_tile max 409.8 u_tile_a0/g_bank[1].u_bank.u_schedule.u_update_queue.valid_bits[3]$_DFF_P_/QN u_tile_a0/g_bank[1].u_bank.g_sram[1].u_slot.u_macro/
    within rct_tile min 8.0 u_tile_a0/g_bank[0].u_bank.write_count_removed[0]$_DFF_P_/QN u_tile_a0/g_bank[1].u_bank.u_schedule.u_update_queue.data[2][192]$_DFFE
    within rct_timer max 384.6 u_timer/g_arm[2].u_arm_queue.g_bank[1].u_queue.storage[2]$_DFFE_PP_/QN u_timer/g_bank[1].u_bank.buffer_data[242]$_DFFE_PP_/D
    within rct_timer min 5.5 u_timer/g_expire[2].u_expire.u_records.storage[130]$_DFFE_PP_/QN u_timer/g_expire[2].u_expire.u_records.storage[138]$_DFFE_PP_/SI
    within rct_top max 368.3 u_dispatch.u_list.refusing[0]$_DFFE_PP_/QN u_dispatch.u_completion.out_data[22]$_DFFE_PP_/D
    within rct_top min 10.5 u_dispatch.tile[3].u_probe.main_data[89]$_DFFE_PP_/QN u_dispatch.tile[3].u_probe.main_data[50]$_DFFE_PP_/SI

Earlier passes
--------------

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
