Sign-off run excerpts
=====================

Verdict lines and failing or open items of the whole sign-off runs behind the figures of the
eleventh pass (run record *Eleventh pass*), as ``scripts/signoff_excerpts.sh`` cuts them from the
runs' own output (each line at 160 characters). Every run was made in one clean checkout with
``--record``, one at a time.

tile
----

The run from commit 3b2d4c5, on the layout that this pass rebuilt byte for byte.

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/clean14-build/signoff/rct_tile
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 27 s
    PASS  size         2 of 2 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 46 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  macros       7 of 7 items passed, 94 s
    PASS  crossings    4 of 4 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 322 s
    PASS  parasitics   3 of 3 items passed, 356 s
    PASS  electrical   13 of 13 items passed, 356 s
    PASS  corners      11 of 11 items passed, 360 s
    PASS  slack        36 of 36 items passed, 360 s
    PASS  rtl          7 of 7 items passed, 651 s
    PASS  routing      6 of 6 items passed, 775 s
    PASS  power        3 of 3 items passed, 787 s
    PASS  ir           2 of 2 items passed, 984 s
    PASS  gatesim      24 of 24 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 1255 s
    PASS  mutants      2 of 2 items passed, 1410 s
    PASS  exceptions   3 of 3 items passed, 2036 s
    PASS  clocks       10 of 10 items passed, 2038 s
    PASS  constrained  19 of 19 items passed, 2038 s
    PASS  sdc          20 of 20 items passed, 2039 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

timer
-----

The run at commit 68f7a51, on the layout that this pass rebuilt byte for byte.

::

    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean14-build/signoff/rct_timer
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 34 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 46 s
    PASS  bench        13 of 13 items passed, 62 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  crossings    4 of 4 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 237 s
    PASS  rtl          6 of 6 items passed, 252 s
    PASS  parasitics   3 of 3 items passed, 254 s
    PASS  electrical   13 of 13 items passed, 254 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  corners      11 of 11 items passed, 256 s
    PASS  macros       11 of 11 items passed, 363 s
    PASS  routing      6 of 6 items passed, 608 s
    PASS  power        3 of 3 items passed, 749 s
    PASS  drc          3 of 3 items passed, 771 s
    PASS  ir           2 of 2 items passed, 790 s
    PASS  gatesim      20 of 20 items passed, 911 s
    PASS  mutants      2 of 2 items passed, 994 s
    PASS  exceptions   3 of 3 items passed, 2555 s
    PASS  constrained  19 of 19 items passed, 2556 s
    PASS  clocks       10 of 10 items passed, 2556 s
    PASS  sdc          20 of 20 items passed, 2557 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_timer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top
---

The run at commit 9dc736f, after the partitions' runs in the same checkout. Its timing-constraint
audits took about 2 h 35 min of its 2 h 55 min (10,474 s).

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean14-build/signoff/rct_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 89 s
    PASS  size         2 of 2 items passed, 107 s
    PASS  bench        15 of 15 items passed, 112 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  macros       11 of 11 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  crossings    4 of 4 items passed, 379 s
    PASS  parasitics   3 of 3 items passed, 1225 s
    PASS  electrical   13 of 13 items passed, 1225 s
    PASS  slack        36 of 36 items passed, 1240 s
    PASS  corners      11 of 11 items passed, 1249 s
    PASS  lvs          7 of 7 items passed, 1579 s
    PASS  power        3 of 3 items passed, 1828 s
    PASS  rtl          7 of 7 items passed, 1898 s
    PASS  gatesim      24 of 24 items passed, 1974 s
    PASS  ir           2 of 2 items passed, 2142 s
    PASS  routing      6 of 6 items passed, 2290 s
    PASS  mutants      2 of 2 items passed, 2513 s
    PASS  drc          3 of 3 items passed, 3388 s
    PASS  exceptions   3 of 3 items passed, 10472 s
    PASS  constrained  19 of 19 items passed, 10474 s
    PASS  clocks       10 of 10 items passed, 10474 s
    PASS  sdc          20 of 20 items passed, 10474 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.3967 (at least 0.5) [open: 0.3967 at seed 1, the seed of the sign-off's workload run, and 0.3945 and 0.4055 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rct_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
