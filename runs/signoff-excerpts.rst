Sign-off run excerpts
=====================

Verdict lines and failing or open items of the whole runs of the sixth pass (run record *Sixth
pass*), made in a clean checkout, as ``scripts/signoff_excerpts.sh`` cuts them from the runs' own
output (each line at 160 characters). The tile and the timer ran in ``make signoff`` at commit
bc3a450, where the top's first run failed by 0.24 ps on one scan input; the top was laid out again
at commit c822ae4 in the same checkout and run again. Both top runs' lines are below, then the
partitions' release runs.

tile
----

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/clean7-build/signoff/rct_tile
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  bench        15 of 15 items passed, 23 s
    PASS  macros       7 of 7 items passed, 27 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  crossings    2 of 2 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 216 s
    PASS  electrical   13 of 13 items passed, 276 s
    PASS  parasitics   3 of 3 items passed, 278 s
    PASS  corners      11 of 11 items passed, 279 s
    PASS  slack        36 of 36 items passed, 280 s
    PASS  rtl          7 of 7 items passed, 445 s
    PASS  routing      6 of 6 items passed, 464 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  drc          3 of 3 items passed, 519 s
    PASS  mutants      2 of 2 items passed, 566 s
    PASS  power        3 of 3 items passed, 610 s
    PASS  ir           2 of 2 items passed, 643 s
    PASS  exceptions   3 of 3 items passed, 948 s
    PASS  constrained  19 of 19 items passed, 948 s
    PASS  clocks       10 of 10 items passed, 948 s
    PASS  sdc          20 of 20 items passed, 949 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

timer
-----

::

    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean7-build/signoff/rct_timer
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  bench        13 of 13 items passed, 30 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  macros       11 of 11 items passed, 34 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  crossings    2 of 2 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 137 s
    PASS  electrical   13 of 13 items passed, 137 s
    PASS  corners      11 of 11 items passed, 139 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 173 s
    PASS  routing      6 of 6 items passed, 194 s
    PASS  rtl          6 of 6 items passed, 303 s
    PASS  mutants      2 of 2 items passed, 319 s
    PASS  drc          3 of 3 items passed, 341 s
    PASS  gatesim      20 of 20 items passed, 377 s
    PASS  power        3 of 3 items passed, 398 s
    PASS  ir           2 of 2 items passed, 422 s
    PASS  constrained  19 of 19 items passed, 1122 s
    PASS  exceptions   3 of 3 items passed, 1122 s
    PASS  clocks       10 of 10 items passed, 1122 s
    PASS  sdc          20 of 20 items passed, 1122 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_timer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top, first run (commit bc3a450)
-------------------------------

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean7-build/signoff/rct_top
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  bench        15 of 15 items passed, 48 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  crossings    2 of 2 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  macros       11 of 11 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  parasitics   3 of 3 items passed, 521 s
    PASS  electrical   13 of 13 items passed, 527 s
    FAIL  slack        35 of 36 items passed, 532 s
            fail setup/func/SS: -0.000242 ns (at least 0), scan_in[19] to u_timer/scan_in[3]; 1 of 35395 endpoints miss, by 0.000242 ns in all
    PASS  corners      11 of 11 items passed, 535 s
    PASS  lvs          7 of 7 items passed, 800 s
    PASS  rtl          7 of 7 items passed, 960 s
    PASS  power        3 of 3 items passed, 967 s
    PASS  routing      6 of 6 items passed, 1003 s
    PASS  gatesim      24 of 24 items passed, 1123 s
    PASS  ir           2 of 2 items passed, 1192 s
    PASS  drc          3 of 3 items passed, 1775 s
    PASS  mutants      2 of 2 items passed, 1810 s
    PASS  exceptions   3 of 3 items passed, 3926 s
    PASS  constrained  19 of 19 items passed, 3927 s
    PASS  clocks       10 of 10 items passed, 3927 s
    PASS  sdc          20 of 20 items passed, 3927 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4195 (at least 0.5) [open: 0.4195 at seed 1, the seed of the sign-off's workload run, and 0.3980 and 0.3992 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rct_top (not signed off): 27 passed; failed: slack; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

top, second run (commit c822ae4)
--------------------------------

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean7-build/signoff/rct_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 46 s
    PASS  bench        15 of 15 items passed, 57 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  crossings    2 of 2 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  macros       11 of 11 items passed, 269 s
    PASS  parasitics   3 of 3 items passed, 627 s
    PASS  electrical   13 of 13 items passed, 628 s
    PASS  slack        36 of 36 items passed, 634 s
    PASS  corners      11 of 11 items passed, 635 s
    PASS  lvs          7 of 7 items passed, 902 s
    PASS  rtl          7 of 7 items passed, 1072 s
    PASS  gatesim      24 of 24 items passed, 1105 s
    PASS  power        3 of 3 items passed, 1112 s
    PASS  routing      6 of 6 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 1355 s
    PASS  mutants      2 of 2 items passed, 1729 s
    PASS  drc          3 of 3 items passed, 1820 s
    PASS  exceptions   3 of 3 items passed, 3860 s
    PASS  constrained  19 of 19 items passed, 3861 s
    PASS  clocks       10 of 10 items passed, 3861 s
    PASS  sdc          20 of 20 items passed, 3861 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4195 (at least 0.5) [open: 0.4195 at seed 1, the seed of the sign-off's workload run, and 0.3980 and 0.3992 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rct_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

tile, release run (commit bc3a450)
----------------------------------

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/clean7-build/signoff/rct_tile
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  bench        15 of 15 items passed, 20 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  macros       7 of 7 items passed, 30 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  crossings    2 of 2 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 151 s
    PASS  electrical   13 of 13 items passed, 152 s
    PASS  corners      11 of 11 items passed, 153 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  lvs          7 of 7 items passed, 168 s
    PASS  routing      6 of 6 items passed, 284 s
    PASS  rtl          7 of 7 items passed, 350 s
    PASS  gatesim      24 of 24 items passed, 351 s
    PASS  drc          3 of 3 items passed, 377 s
    PASS  mutants      2 of 2 items passed, 424 s
    PASS  power        3 of 3 items passed, 449 s
    PASS  ir           2 of 2 items passed, 482 s
    PASS  exceptions   3 of 3 items passed, 752 s
    PASS  constrained  19 of 19 items passed, 752 s
    PASS  clocks       10 of 10 items passed, 752 s
    PASS  sdc          20 of 20 items passed, 752 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rct_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

timer, release run (commit bc3a450)
-----------------------------------

::

    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean7-build/signoff/rct_timer
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  macros       11 of 11 items passed, 29 s
    PASS  bench        13 of 13 items passed, 31 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  crossings    2 of 2 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  electrical   13 of 13 items passed, 184 s
    PASS  rtl          6 of 6 items passed, 186 s
    PASS  slack        36 of 36 items passed, 188 s
    PASS  corners      11 of 11 items passed, 189 s
    PASS  lvs          7 of 7 items passed, 205 s
    PASS  routing      6 of 6 items passed, 386 s
    PASS  drc          3 of 3 items passed, 474 s
    PASS  mutants      2 of 2 items passed, 515 s
    PASS  power        3 of 3 items passed, 538 s
    PASS  gatesim      20 of 20 items passed, 548 s
    PASS  ir           2 of 2 items passed, 564 s
    PASS  exceptions   3 of 3 items passed, 1337 s
    PASS  constrained  19 of 19 items passed, 1338 s
    PASS  clocks       10 of 10 items passed, 1338 s
    PASS  sdc          20 of 20 items passed, 1338 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rct_timer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
