Sign-off run excerpts
=====================

Verdict lines and failing or open items of the whole sign-off runs behind the figures of the
twelfth pass (run record *Twelfth pass*), as ``scripts/signoff_excerpts.sh`` cuts them from the
runs' own output (each line at 160 characters). Every run was made in one clean checkout with
``--record``, one at a time.

tile
----

The run from commit 8846ab2, on the layout that this pass rebuilt byte for byte (1,815 s).

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/clean15-build/signoff/rct_tile
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 40 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  macros       7 of 7 items passed, 52 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    6 of 6 items passed, 94 s
    PASS  crossings    4 of 4 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  parasitics   3 of 3 items passed, 446 s
    PASS  electrical   13 of 13 items passed, 447 s
    PASS  corners      11 of 11 items passed, 452 s
    PASS  slack        36 of 36 items passed, 452 s
    PASS  lvs          7 of 7 items passed, 464 s
    PASS  rtl          7 of 7 items passed, 668 s
    PASS  routing      6 of 6 items passed, 705 s
    PASS  gatesim      24 of 24 items passed, 839 s
    PASS  drc          3 of 3 items passed, 906 s
    PASS  mutants      2 of 2 items passed, 922 s
    PASS  power        3 of 3 items passed, 957 s
    PASS  ir           2 of 2 items passed, 1008 s
    PASS  exceptions   3 of 3 items passed, 1804 s
    PASS  clocks       10 of 10 items passed, 1805 s
    PASS  constrained  19 of 19 items passed, 1805 s
    PASS  sdc          20 of 20 items passed, 1806 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

timer
-----

The run at commit ac6857e, on the layout that this pass rebuilt byte for byte (2,820 s).

::

    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean15-build/signoff/rct_timer
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 41 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  bench        13 of 13 items passed, 51 s
    PASS  macros       11 of 11 items passed, 52 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  crossings    4 of 4 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  mutants      2 of 2 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 345 s
    PASS  electrical   13 of 13 items passed, 345 s
    PASS  slack        36 of 36 items passed, 354 s
    PASS  corners      11 of 11 items passed, 355 s
    PASS  lvs          7 of 7 items passed, 465 s
    PASS  routing      6 of 6 items passed, 672 s
    PASS  rtl          6 of 6 items passed, 702 s
    PASS  gatesim      20 of 20 items passed, 709 s
    PASS  drc          3 of 3 items passed, 772 s
    PASS  power        3 of 3 items passed, 849 s
    PASS  ir           2 of 2 items passed, 895 s
    PASS  exceptions   3 of 3 items passed, 2805 s
    PASS  constrained  19 of 19 items passed, 2806 s
    PASS  clocks       10 of 10 items passed, 2806 s
    PASS  sdc          20 of 20 items passed, 2807 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_timer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top
---

The run at commit e70e4e3, after the partitions' runs in the same checkout (6,506 s). Its two
timing-constraint audits took about 90 minutes each, from 10 minutes into the run.

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean15-build/signoff/rct_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 122 s
    PASS  size         2 of 2 items passed, 132 s
    PASS  bench        15 of 15 items passed, 150 s
    PASS  structure    7 of 7 items passed, 166 s
    PASS  grid         7 of 7 items passed, 251 s
    PASS  macros       11 of 11 items passed, 391 s
    PASS  coverage     3 of 3 items passed, 436 s
    PASS  crossings    4 of 4 items passed, 450 s
    PASS  equiv        6 of 6 items passed, 473 s
    PASS  parasitics   3 of 3 items passed, 928 s
    PASS  electrical   13 of 13 items passed, 928 s
    PASS  slack        36 of 36 items passed, 938 s
    PASS  corners      11 of 11 items passed, 947 s
    PASS  gatesim      24 of 24 items passed, 1552 s
    PASS  lvs          7 of 7 items passed, 1662 s
    PASS  rtl          7 of 7 items passed, 1670 s
    PASS  power        3 of 3 items passed, 1729 s
    PASS  routing      6 of 6 items passed, 1791 s
    PASS  ir           2 of 2 items passed, 2082 s
    PASS  mutants      2 of 2 items passed, 2180 s
    PASS  drc          3 of 3 items passed, 3010 s
    PASS  exceptions   3 of 3 items passed, 6491 s
    PASS  constrained  19 of 19 items passed, 6492 s
    PASS  clocks       10 of 10 items passed, 6492 s
    PASS  sdc          20 of 20 items passed, 6493 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.3967 (at least 0.5) [open: 0.3967 at seed 1, the seed of the sign-off's workload run, and 0.3945 and 0.4055 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rct_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

release runs
------------

The partitions' release runs (``--release``) at commit d2c6709, after their recorded runs in the same
checkout (tile 1,896 s, timer 2,384 s).

::

    SIGNOFF PASS rct_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rct_timer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
