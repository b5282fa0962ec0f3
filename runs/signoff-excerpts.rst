Sign-off run excerpts
=====================

Verdict lines and failing or open items of the whole runs of the fifth pass (run record *Fifth
pass*), made in a clean checkout, as ``scripts/signoff_excerpts.sh`` cuts them from the runs' own
output (each line at 160 characters). The tile and the timer ran in ``make signoff`` at commit
0f21f82, and the top's first run there failed; the top was laid out again at commit aca0b07 in the
same checkout and run again. Both top runs' lines are below.

tile
----

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/clean6-build/signoff/rct_tile
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  bench        15 of 15 items passed, 21 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  macros       7 of 7 items passed, 29 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  crossings    2 of 2 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  lvs          7 of 7 items passed, 218 s
    PASS  electrical   13 of 13 items passed, 249 s
    PASS  parasitics   3 of 3 items passed, 253 s
    PASS  corners      11 of 11 items passed, 254 s
    PASS  slack        36 of 36 items passed, 255 s
    PASS  routing      6 of 6 items passed, 358 s
    PASS  rtl          7 of 7 items passed, 409 s
    PASS  gatesim      24 of 24 items passed, 477 s
    PASS  drc          3 of 3 items passed, 508 s
    PASS  mutants      2 of 2 items passed, 546 s
    PASS  power        3 of 3 items passed, 566 s
    PASS  ir           2 of 2 items passed, 598 s
    PASS  exceptions   3 of 3 items passed, 961 s
    PASS  clocks       10 of 10 items passed, 961 s
    PASS  constrained  19 of 19 items passed, 961 s
    PASS  sdc          20 of 20 items passed, 962 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

timer
-----

::

    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean6-build/signoff/rct_timer
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 13 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  bench        13 of 13 items passed, 24 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  macros       11 of 11 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  crossings    2 of 2 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 137 s
    PASS  electrical   13 of 13 items passed, 138 s
    PASS  corners      11 of 11 items passed, 139 s
    PASS  slack        36 of 36 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 179 s
    PASS  rtl          6 of 6 items passed, 248 s
    PASS  routing      6 of 6 items passed, 319 s
    PASS  power        3 of 3 items passed, 329 s
    PASS  ir           2 of 2 items passed, 380 s
    PASS  drc          3 of 3 items passed, 395 s
    PASS  gatesim      20 of 20 items passed, 411 s
    PASS  mutants      2 of 2 items passed, 419 s
    PASS  exceptions   3 of 3 items passed, 1265 s
    PASS  constrained  19 of 19 items passed, 1265 s
    OPEN  clocks       9 of 10 items passed, 1265 s
            fail port_skew/func/SS/clk: 0.058492 ns (at most 0.0476), g_arm[2].u_arm_queue.g_bank[0].u_queue.storage[162]$_DFFE_PP_/CLK at 0.3407, mean 0.2822; 8 of
    PASS  sdc          20 of 20 items passed, 1266 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rct_timer (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top, first run (commit 0f21f82)
-------------------------------

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean6-build/signoff/rct_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  bench        15 of 15 items passed, 53 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  crossings    2 of 2 items passed, 159 s
    PASS  macros       11 of 11 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  parasitics   3 of 3 items passed, 450 s
    FAIL  electrical   11 of 13 items passed, 451 s
            fail slew/func/SS: 2 pins over; worst rebuffer1536/A 0.323 ns (at most 0.32), input213/Y 0.32 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst rebuffer1536/A 0.323 ns (at most 0.32), input213/Y 0.32 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 464 s
            fail setup/func/SS: -0.02354 ns (at least 0), scan_in[13] to u_tile_b1/scan_in[1]; 6 of 35395 endpoints miss, by 0.06431 ns in all
    PASS  corners      11 of 11 items passed, 469 s
    PASS  lvs          7 of 7 items passed, 823 s
    PASS  rtl          7 of 7 items passed, 891 s
    PASS  power        3 of 3 items passed, 961 s
    PASS  gatesim      24 of 24 items passed, 1008 s
    PASS  routing      6 of 6 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1132 s
    PASS  drc          3 of 3 items passed, 1793 s
    PASS  mutants      2 of 2 items passed, 1852 s
    PASS  exceptions   3 of 3 items passed, 3114 s
    PASS  clocks       10 of 10 items passed, 3115 s
    PASS  constrained  19 of 19 items passed, 3115 s
    PASS  sdc          20 of 20 items passed, 3115 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail rct_timer: build/signoff/rct_timer/report.json says OPEN [open: the timer's whole run is SIGNOFF OPEN, not PASS (row rct_timer:clocks, port registe
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4195 (at least 0.5) [open: 0.4195 at seed 1, the seed of the sign-off's workload run, and 0.3980 and 0.3992 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rct_top (not signed off): 25 passed; failed: slack, electrical; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

top, second run (commit aca0b07)
--------------------------------

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean6-build/signoff/rct_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  bench        15 of 15 items passed, 55 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  crossings    2 of 2 items passed, 200 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  macros       11 of 11 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 611 s
    PASS  electrical   13 of 13 items passed, 611 s
    PASS  slack        36 of 36 items passed, 741 s
    PASS  corners      11 of 11 items passed, 745 s
    PASS  lvs          7 of 7 items passed, 1043 s
    PASS  rtl          7 of 7 items passed, 1300 s
    PASS  gatesim      24 of 24 items passed, 1368 s
    PASS  power        3 of 3 items passed, 1401 s
    PASS  routing      6 of 6 items passed, 1409 s
    PASS  ir           2 of 2 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 2106 s
    PASS  mutants      2 of 2 items passed, 2313 s
    PASS  exceptions   3 of 3 items passed, 3530 s
    PASS  constrained  19 of 19 items passed, 3531 s
    PASS  clocks       10 of 10 items passed, 3531 s
    PASS  sdc          20 of 20 items passed, 3531 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail rct_timer: build/signoff/rct_timer/report.json says OPEN [open: the timer's whole run is SIGNOFF OPEN, not PASS (row rct_timer:clocks, port registe
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4195 (at least 0.5) [open: 0.4195 at seed 1, the seed of the sign-off's workload run, and 0.3980 and 0.3992 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rct_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

tile, release run (commit aca0b07 checkout, after its recorded run)
-------------------------------------------------------------------

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/clean6-build/signoff/rct_tile
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  bench        15 of 15 items passed, 17 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  macros       7 of 7 items passed, 27 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 29 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  crossings    2 of 2 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  electrical   13 of 13 items passed, 138 s
    PASS  parasitics   3 of 3 items passed, 139 s
    PASS  corners      11 of 11 items passed, 141 s
    PASS  slack        36 of 36 items passed, 142 s
    PASS  lvs          7 of 7 items passed, 152 s
    PASS  routing      6 of 6 items passed, 188 s
    PASS  gatesim      24 of 24 items passed, 291 s
    PASS  rtl          7 of 7 items passed, 309 s
    PASS  drc          3 of 3 items passed, 336 s
    PASS  power        3 of 3 items passed, 349 s
    PASS  ir           2 of 2 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 385 s
    PASS  exceptions   3 of 3 items passed, 754 s
    PASS  constrained  19 of 19 items passed, 754 s
    PASS  clocks       10 of 10 items passed, 754 s
    PASS  sdc          20 of 20 items passed, 754 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rct_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

timer, release run (same checkout, after its recorded run)
----------------------------------------------------------

::

    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean6-build/signoff/rct_timer
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 13 s
    PASS  grid         7 of 7 items passed, 16 s
    PASS  bench        13 of 13 items passed, 24 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  macros       11 of 11 items passed, 27 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  crossings    2 of 2 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   13 of 13 items passed, 122 s
    PASS  corners      11 of 11 items passed, 123 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  lvs          7 of 7 items passed, 148 s
    PASS  routing      6 of 6 items passed, 152 s
    PASS  rtl          6 of 6 items passed, 218 s
    PASS  power        3 of 3 items passed, 302 s
    PASS  drc          3 of 3 items passed, 314 s
    PASS  mutants      2 of 2 items passed, 321 s
    PASS  ir           2 of 2 items passed, 328 s
    PASS  gatesim      20 of 20 items passed, 343 s
    PASS  exceptions   3 of 3 items passed, 1171 s
    PASS  constrained  19 of 19 items passed, 1171 s
    FAIL  clocks       9 of 10 items passed, 1171 s
            fail port_skew/func/SS/clk: 0.058492 ns (at most 0.0476), g_arm[2].u_arm_queue.g_bank[0].u_queue.storage[162]$_DFFE_PP_/CLK at 0.3407, mean 0.2822; 8 of
    PASS  sdc          20 of 20 items passed, 1172 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL rct_timer (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults
