Sign-off run excerpts
=====================

Verdict and failing items of the whole runs on the layouts of commit 22c72f5. The
top's run had not finished when these lines were taken; its lines are those printed by then.

tile
----

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 34 s
    FAIL  structure    6 of 7 items passed, 37 s
    PASS  macros       7 of 7 items passed, 74 s
    FAIL  crossings    2 of 3 items passed, 94 s
    FAIL  lvs          7 of 8 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  electrical   13 of 13 items passed, 189 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  corners      11 of 11 items passed, 190 s
    OPEN  bench        14 of 15 items passed, 194 s
            fail run/test=timeouts: BENCH FAIL cycle 39291: late timeout of context 0x127fdc14033111aa (key conn 0xed418 call 0x73952a15): deadline tick 1754 reached in cycle 37165, completion in cycle 39
    ERROR mutants      0 of 1 items passed, 265 s
    FAIL  equiv        6 of 7 items passed, 278 s
    ERROR coverage     1 of 2 items passed, 404 s
    FAIL  rtl          7 of 8 items passed, 596 s
    PASS  routing      6 of 6 items passed, 750 s
    FAIL  power        3 of 4 items passed, 814 s
    FAIL  ir           2 of 3 items passed, 931 s
    PASS  exceptions   3 of 3 items passed, 1005 s
    PASS  clocks       10 of 10 items passed, 1006 s
    PASS  constrained  19 of 19 items passed, 1007 s
    PASS  sdc          20 of 20 items passed, 1008 s
    FAIL  drc          3 of 4 items passed, 1018 s
    OPEN  gatesim      22 of 24 items passed, 1075 s
            fail synth/test=timeouts: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 39291: late timeout of context 0x127fdc14033111aa (key conn 0xed418 call 0x73952a15): deadline tick 1754 reache
            fail final/test=timeouts: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 39291: late timeout of context 0x127fdc14033111aa (key conn 0xed418 call 0x73952a15): deadline tick 1754 reache
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    figures: bench_lookups_per_cycle=0.9978 bench_inserts_per_cycle=0.416 bench_moves_per_insert=1.363 bench_bank_occupancy=0.8596 bench_idle_lookup_latency_cycles=13 synth_cells=34213 die_area_um2=22339 
    SIGNOFF FAIL rct_tile (not signed off): 15 passed; failed: coverage, mutants, equiv, rtl, structure, crossings, power, ir, drc, lvs, record; open: bench, gatesim; not applicable: frozen, antenna, rebu

timer
-----

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    FAIL  structure    6 of 7 items passed, 38 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  grid         7 of 7 items passed, 84 s
    OPEN  bench        14 of 15 items passed, 88 s
            fail run/test=timeouts: BENCH FAIL cycle 39291: late timeout of context 0x127fdc14033111aa (key conn 0xed418 call 0x73952a15): deadline tick 1754 reached in cycle 37165, completion in cycle 39
    ERROR coverage     1 of 2 items passed, 88 s
    FAIL  equiv        6 of 7 items passed, 94 s
    ERROR mutants      0 of 1 items passed, 96 s
    FAIL  crossings    2 of 3 items passed, 105 s
    PASS  macros       11 of 11 items passed, 181 s
    FAIL  lvs          7 of 8 items passed, 196 s
    FAIL  rtl          6 of 7 items passed, 214 s
    PASS  electrical   13 of 13 items passed, 218 s
    PASS  parasitics   3 of 3 items passed, 222 s
    PASS  corners      11 of 11 items passed, 223 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  routing      6 of 6 items passed, 604 s
    FAIL  power        3 of 4 items passed, 754 s
    OPEN  ir           0 of 2 items passed, 859 s
            fail drop/VDD: 2.6456 % (at most 1), 18.5 mV at u_merge.g_half[1].u_regfile.u_macro (29.82, 19.344) [open: no whole run on the routed layouts yet]
            fail drop/VSS: 2.2694 % (at most 1), 15.9 mV at u_merge.g_half[1].u_regfile.u_macro (29.82, 19.344) [open: no whole run on the routed layouts yet]
    FAIL  drc          3 of 4 items passed, 1052 s
    OPEN  gatesim      22 of 24 items passed, 1084 s
            fail synth/test=timeouts: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 39291: late timeout of context 0x127fdc14033111aa (key conn 0xed418 call 0x73952a15): deadline tick 1754 reache
            fail final/test=timeouts: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 39291: late timeout of context 0x127fdc14033111aa (key conn 0xed418 call 0x73952a15): deadline tick 1754 reache
    PASS  exceptions   3 of 3 items passed, 1495 s
    PASS  constrained  19 of 19 items passed, 1496 s
    PASS  clocks       10 of 10 items passed, 1496 s
    PASS  sdc          20 of 20 items passed, 1497 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    figures: bench_lookups_per_cycle=0.9978 bench_inserts_per_cycle=0.416 bench_moves_per_insert=1.363 bench_bank_occupancy=0.8596 bench_idle_lookup_latency_cycles=13 synth_cells=32216 die_area_um2=16796 
    SIGNOFF FAIL rct_timer (not signed off): 15 passed; failed: coverage, mutants, equiv, rtl, structure, crossings, power, drc, lvs, record; open: bench, gatesim, ir; not applicable: frozen, antenna, reb

top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 37 s
    OPEN  structure    5 of 6 items passed, 41 s
            fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": ins_data[122], ins_data[123], ins_data[124], ins_data[125], ins_data[126] and 15 more [open: no whole run 
    FAIL  antenna      0 of 1 items passed, 48 s
    OPEN  bench        14 of 15 items passed, 51 s
            fail run/test=timeouts: BENCH FAIL cycle 39291: late timeout of context 0x127fdc14033111aa (key conn 0xed418 call 0x73952a15): deadline tick 1754 reached in cycle 37165, completion in cycle 39
    OPEN  coverage     1 of 2 items passed, 55 s
    FAIL  placement    4 of 5 items passed, 71 s
    FAIL  grid         7 of 8 items passed, 109 s
    FAIL  crossings    2 of 3 items passed, 168 s
    OPEN  mutants      0 of 1 items passed, 206 s
    FAIL  macros       11 of 12 items passed, 435 s
    FAIL  equiv        6 of 7 items passed, 439 s
    FAIL  parasitics   3 of 4 items passed, 453 s
    FAIL  electrical   13 of 14 items passed, 454 s
    FAIL  slack        36 of 37 items passed, 466 s
    FAIL  corners      11 of 12 items passed, 471 s
    FAIL  lvs          7 of 8 items passed, 831 s
    FAIL  rtl          7 of 8 items passed, 899 s
    FAIL  power        3 of 4 items passed, 1017 s
    OPEN  ir           0 of 2 items passed, 1176 s
            fail drop/VDD: 13.746 % (at most 2), 96.2 mV at u_tile_b1 (427.488, 194.388) [open: no whole run on the routed layouts yet]
            fail drop/VSS: 13.159 % (at most 2), 92.1 mV at u_tile_b0 (427.488, 59.892) [open: no whole run on the routed layouts yet]
    FAIL  routing      6 of 7 items passed, 1321 s
    OPEN  gatesim      22 of 24 items passed, 1375 s
            fail synth/test=timeouts: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 39291: late timeout of context 0x127fdc14033111aa (key conn 0xed418 call 0x73952a15): deadline tick 1754 reache
            fail final/test=timeouts: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 39291: late timeout of context 0x127fdc14033111aa (key conn 0xed418 call 0x73952a15): deadline tick 1754 reache
    OPEN  drc          3 of 4 items passed, 3277 s

