Sign-off run excerpts
=====================

Verdict lines and failing or open items of the whole runs of the eighth pass (run record *Eighth
pass*), made in a clean checkout, as ``scripts/signoff_excerpts.sh`` cuts them from the runs' own
output (each line at 160 characters). The three recorded runs come from one ``make signoff`` at
commit 0a48c6a. The partial runs (``--only``) on the main build's layouts follow.

tile
----

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/clean10-build/signoff/rct_tile
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 23 s
    PASS  placement    4 of 4 items passed, 24 s
    PASS  grid         7 of 7 items passed, 27 s
    PASS  macros       7 of 7 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  crossings    2 of 2 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  lvs          7 of 7 items passed, 215 s
    PASS  electrical   13 of 13 items passed, 225 s
    PASS  parasitics   3 of 3 items passed, 227 s
    PASS  corners      11 of 11 items passed, 228 s
    PASS  slack        36 of 36 items passed, 229 s
    PASS  routing      6 of 6 items passed, 487 s
    PASS  rtl          7 of 7 items passed, 515 s
    PASS  gatesim      24 of 24 items passed, 523 s
    PASS  drc          3 of 3 items passed, 551 s
    PASS  power        3 of 3 items passed, 616 s
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  ir           2 of 2 items passed, 656 s
    PASS  exceptions   3 of 3 items passed, 1138 s
    PASS  constrained  19 of 19 items passed, 1138 s
    PASS  clocks       10 of 10 items passed, 1138 s
    PASS  sdc          20 of 20 items passed, 1139 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

timer
-----

::

    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean10-build/signoff/rct_timer
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  bench        13 of 13 items passed, 33 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  macros       11 of 11 items passed, 38 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  crossings    2 of 2 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  parasitics   3 of 3 items passed, 158 s
    PASS  electrical   13 of 13 items passed, 158 s
    PASS  corners      11 of 11 items passed, 160 s
    PASS  slack        36 of 36 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 211 s
    PASS  routing      6 of 6 items passed, 288 s
    PASS  rtl          6 of 6 items passed, 290 s
    PASS  mutants      2 of 2 items passed, 328 s
    PASS  drc          3 of 3 items passed, 415 s
    PASS  power        3 of 3 items passed, 438 s
    PASS  gatesim      20 of 20 items passed, 451 s
    PASS  ir           2 of 2 items passed, 468 s
    PASS  exceptions   3 of 3 items passed, 1238 s
    PASS  constrained  19 of 19 items passed, 1238 s
    PASS  clocks       10 of 10 items passed, 1239 s
    PASS  sdc          20 of 20 items passed, 1239 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_timer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top
---

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean10-build/signoff/rct_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  bench        15 of 15 items passed, 62 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  crossings    2 of 2 items passed, 159 s
    PASS  macros       11 of 11 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  parasitics   3 of 3 items passed, 498 s
    PASS  electrical   13 of 13 items passed, 498 s
    PASS  slack        36 of 36 items passed, 506 s
    PASS  corners      11 of 11 items passed, 515 s
    PASS  lvs          7 of 7 items passed, 967 s
    PASS  power        3 of 3 items passed, 1177 s
    PASS  rtl          7 of 7 items passed, 1188 s
    PASS  gatesim      24 of 24 items passed, 1206 s
    PASS  routing      6 of 6 items passed, 1253 s
    PASS  ir           2 of 2 items passed, 1436 s
    PASS  mutants      2 of 2 items passed, 1931 s
    PASS  drc          3 of 3 items passed, 1990 s
    PASS  exceptions   3 of 3 items passed, 3040 s
    PASS  constrained  19 of 19 items passed, 3041 s
    PASS  clocks       10 of 10 items passed, 3041 s
    PASS  sdc          20 of 20 items passed, 3041 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4195 (at least 0.5) [open: 0.4195 at seed 1, the seed of the sign-off's workload run, and 0.4025 and 0.4012 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rct_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Partial runs
------------

The tile's drop and power on the main build's first layout with the weakest cells, while the step
still ran ahead of the round's repair and the ECO kept the shared 2 ps of hold:

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/s9/so_tile_ir
    PASS  power        3 of 3 items passed, 252 s
    PASS  ir           2 of 2 items passed, 302 s
    SIGNOFF PARTIAL rct_tile (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, p

The partitions' slack, limits, power and drop, and the top's slack and limits, on the main build's
layouts of commit 0a48c6a, which the clean checkout rebuilt file for file:

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/s9/so_tile_4
    PASS  electrical   13 of 13 items passed, 160 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  power        3 of 3 items passed, 258 s
    PASS  ir           2 of 2 items passed, 308 s
    SIGNOFF PARTIAL rct_tile (not signed off): 4 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, p
    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/s9/so_timer_4
    PASS  electrical   13 of 13 items passed, 124 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  power        3 of 3 items passed, 190 s
    PASS  ir           2 of 2 items passed, 229 s
    SIGNOFF PARTIAL rct_timer (not signed off): 4 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, 
    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/s9/so_top_4
    PASS  electrical   13 of 13 items passed, 443 s
    PASS  slack        36 of 36 items passed, 445 s
    SIGNOFF PARTIAL rct_top (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, pl

Release runs
------------

The partitions' release runs (``--release``) in the same clean checkout of commit 0a48c6a, after the recorded runs:

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/clean10-build/signoff/rct_tile_release
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  bench        15 of 15 items passed, 20 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  macros       7 of 7 items passed, 28 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  crossings    2 of 2 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 153 s
    PASS  corners      11 of 11 items passed, 155 s
    PASS  slack        36 of 36 items passed, 156 s
    PASS  lvs          7 of 7 items passed, 168 s
    PASS  routing      6 of 6 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 333 s
    PASS  drc          3 of 3 items passed, 357 s
    PASS  rtl          7 of 7 items passed, 385 s
    PASS  mutants      2 of 2 items passed, 404 s
    PASS  power        3 of 3 items passed, 432 s
    PASS  ir           2 of 2 items passed, 463 s
    PASS  exceptions   3 of 3 items passed, 726 s
    PASS  clocks       10 of 10 items passed, 727 s
    PASS  constrained  19 of 19 items passed, 727 s
    PASS  sdc          20 of 20 items passed, 727 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rct_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean10-build/signoff/rct_timer_release
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  bench        13 of 13 items passed, 31 s
    PASS  macros       11 of 11 items passed, 36 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  crossings    2 of 2 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 154 s
    PASS  slack        36 of 36 items passed, 158 s
    PASS  corners      11 of 11 items passed, 160 s
    PASS  lvs          7 of 7 items passed, 193 s
    PASS  routing      6 of 6 items passed, 199 s
    PASS  rtl          6 of 6 items passed, 311 s
    PASS  mutants      2 of 2 items passed, 348 s
    PASS  drc          3 of 3 items passed, 369 s
    PASS  power        3 of 3 items passed, 378 s
    PASS  ir           2 of 2 items passed, 402 s
    PASS  gatesim      20 of 20 items passed, 403 s
    PASS  exceptions   3 of 3 items passed, 1119 s
    PASS  constrained  19 of 19 items passed, 1120 s
    PASS  clocks       10 of 10 items passed, 1120 s
    PASS  sdc          20 of 20 items passed, 1120 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rct_timer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
