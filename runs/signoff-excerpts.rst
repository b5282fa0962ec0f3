Sign-off run excerpts
=====================

Verdict lines and failing or open items of the whole runs of the seventh pass (run record *Seventh
pass*), made in a clean checkout, as ``scripts/signoff_excerpts.sh`` cuts them from the runs' own
output (each line at 160 characters). The three recorded runs come from one ``make signoff`` at
commit 23a6f8e. The release runs follow: the top's on the same layouts, the top's on the sixth
pass's layouts, and the partitions' from the sixth pass's clean checkout (commit bc3a450), whose
partition layouts are the same files as this pass's.

tile
----

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/clean8-build/signoff/rct_tile
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  bench        15 of 15 items passed, 18 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  macros       7 of 7 items passed, 27 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  crossings    2 of 2 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 160 s
    PASS  electrical   13 of 13 items passed, 160 s
    PASS  corners      11 of 11 items passed, 161 s
    PASS  slack        36 of 36 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 166 s
    PASS  routing      6 of 6 items passed, 257 s
    PASS  gatesim      24 of 24 items passed, 342 s
    PASS  drc          3 of 3 items passed, 365 s
    PASS  rtl          7 of 7 items passed, 378 s
    PASS  mutants      2 of 2 items passed, 413 s
    PASS  power        3 of 3 items passed, 447 s
    PASS  ir           2 of 2 items passed, 479 s
    PASS  exceptions   3 of 3 items passed, 781 s
    PASS  clocks       10 of 10 items passed, 781 s
    PASS  constrained  19 of 19 items passed, 781 s
    PASS  sdc          20 of 20 items passed, 782 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

timer
-----

::

    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean8-build/signoff/rct_timer
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  bench        13 of 13 items passed, 29 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  macros       11 of 11 items passed, 32 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  crossings    2 of 2 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  electrical   13 of 13 items passed, 128 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  corners      11 of 11 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 164 s
    PASS  routing      6 of 6 items passed, 174 s
    PASS  rtl          6 of 6 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 310 s
    PASS  power        3 of 3 items passed, 335 s
    PASS  drc          3 of 3 items passed, 343 s
    PASS  ir           2 of 2 items passed, 360 s
    PASS  gatesim      20 of 20 items passed, 374 s
    PASS  exceptions   3 of 3 items passed, 1143 s
    PASS  clocks       10 of 10 items passed, 1144 s
    PASS  constrained  19 of 19 items passed, 1144 s
    PASS  sdc          20 of 20 items passed, 1144 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_timer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top
---

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean8-build/signoff/rct_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 45 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  bench        15 of 15 items passed, 56 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  crossings    2 of 2 items passed, 162 s
    PASS  macros       11 of 11 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  electrical   13 of 13 items passed, 464 s
    PASS  parasitics   3 of 3 items passed, 464 s
    PASS  slack        36 of 36 items passed, 473 s
    PASS  corners      11 of 11 items passed, 487 s
    PASS  lvs          7 of 7 items passed, 880 s
    PASS  rtl          7 of 7 items passed, 911 s
    PASS  gatesim      24 of 24 items passed, 949 s
    PASS  power        3 of 3 items passed, 1020 s
    PASS  ir           2 of 2 items passed, 1231 s
    PASS  routing      6 of 6 items passed, 1340 s
    PASS  mutants      2 of 2 items passed, 1742 s
    PASS  drc          3 of 3 items passed, 1820 s
    PASS  exceptions   3 of 3 items passed, 3453 s
    PASS  constrained  19 of 19 items passed, 3453 s
    PASS  clocks       10 of 10 items passed, 3454 s
    PASS  sdc          20 of 20 items passed, 3454 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4195 (at least 0.5) [open: 0.4195 at seed 1, the seed of the sign-off's workload run, and 0.4025 and 0.4012 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rct_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

top, release run (commit 23a6f8e)
---------------------------------

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean8-build/signoff/rct_top_release
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  bench        15 of 15 items passed, 54 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  crossings    2 of 2 items passed, 158 s
    PASS  macros       11 of 11 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 452 s
    PASS  electrical   13 of 13 items passed, 452 s
    PASS  slack        36 of 36 items passed, 457 s
    PASS  corners      11 of 11 items passed, 464 s
    PASS  lvs          7 of 7 items passed, 804 s
    PASS  power        3 of 3 items passed, 1001 s
    PASS  gatesim      24 of 24 items passed, 1036 s
    PASS  rtl          7 of 7 items passed, 1086 s
    PASS  routing      6 of 6 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1242 s
    PASS  mutants      2 of 2 items passed, 1746 s
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  exceptions   3 of 3 items passed, 3361 s
    PASS  clocks       10 of 10 items passed, 3362 s
    PASS  constrained  19 of 19 items passed, 3362 s
    PASS  sdc          20 of 20 items passed, 3363 s
    PASS  levels       2 of 2 items passed, 0 s
    FAIL  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4195 (at least 0.5) [open: 0.4195 at seed 1, the seed of the sign-off's workload run, and 0.4025 and 0.4012 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL rct_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

top, release run on the sixth pass's layouts (commit c822ae4)
-------------------------------------------------------------

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean7-build/signoff/rct_top_release
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  bench        15 of 15 items passed, 43 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  crossings    2 of 2 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 211 s
    PASS  macros       11 of 11 items passed, 366 s
    PASS  electrical   13 of 13 items passed, 522 s
    PASS  parasitics   3 of 3 items passed, 524 s
    PASS  slack        36 of 36 items passed, 527 s
    PASS  corners      11 of 11 items passed, 528 s
    PASS  lvs          7 of 7 items passed, 740 s
    PASS  rtl          7 of 7 items passed, 811 s
    PASS  power        3 of 3 items passed, 1233 s
    PASS  gatesim      24 of 24 items passed, 1306 s
    PASS  routing      6 of 6 items passed, 1478 s
    PASS  ir           2 of 2 items passed, 1790 s
    PASS  drc          3 of 3 items passed, 2806 s
    PASS  mutants      2 of 2 items passed, 3052 s
    PASS  exceptions   3 of 3 items passed, 4356 s
    PASS  clocks       10 of 10 items passed, 4356 s
    PASS  constrained  19 of 19 items passed, 4356 s
    PASS  sdc          20 of 20 items passed, 4356 s
    PASS  levels       2 of 2 items passed, 0 s
    FAIL  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4195 (at least 0.5) [open: 0.4195 at seed 1, the seed of the sign-off's workload run, and 0.3980 and 0.3992 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL rct_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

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
