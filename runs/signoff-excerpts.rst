Sign-off run excerpts
=====================

Verdict lines and failing or open items of the whole sign-off runs behind the figures of the tenth
pass (run record *Tenth pass*), as ``scripts/signoff_excerpts.sh`` cuts them from the runs' own
output (each line at 160 characters). Every run was made in a clean checkout with ``--record``.

tile
----

The ninth pass's run (commit 6f52e4e), on the layout that the tenth pass rebuilt byte for byte.

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/clean11-build/signoff/rct_tile
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  bench        15 of 15 items passed, 38 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  macros       7 of 7 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  crossings    4 of 4 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 372 s
    PASS  electrical   13 of 13 items passed, 457 s
    PASS  parasitics   3 of 3 items passed, 459 s
    PASS  corners      11 of 11 items passed, 461 s
    PASS  slack        36 of 36 items passed, 463 s
    PASS  routing      6 of 6 items passed, 700 s
    PASS  rtl          7 of 7 items passed, 955 s
    PASS  gatesim      24 of 24 items passed, 1008 s
    PASS  drc          3 of 3 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1181 s
    PASS  power        3 of 3 items passed, 1206 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  exceptions   3 of 3 items passed, 2034 s
    PASS  constrained  19 of 19 items passed, 2035 s
    PASS  clocks       10 of 10 items passed, 2036 s
    PASS  sdc          20 of 20 items passed, 2037 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The final checkout (commit 6c780c0), after the top's run there.

::

    signoff 1.6d: rct_tile (block, asap7); logs in /var/cache/fieldwren-rct/clean13-build/signoff/rct_tile
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 58 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  macros       7 of 7 items passed, 81 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  structure    6 of 6 items passed, 99 s
    PASS  crossings    4 of 4 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 341 s
    PASS  lvs          7 of 7 items passed, 514 s
    PASS  electrical   13 of 13 items passed, 660 s
    PASS  parasitics   3 of 3 items passed, 666 s
    PASS  corners      11 of 11 items passed, 668 s
    PASS  slack        36 of 36 items passed, 669 s
    PASS  routing      6 of 6 items passed, 862 s
    PASS  rtl          7 of 7 items passed, 908 s
    PASS  gatesim      24 of 24 items passed, 1139 s
    PASS  drc          3 of 3 items passed, 1203 s
    PASS  mutants      2 of 2 items passed, 1230 s
    PASS  power        3 of 3 items passed, 1274 s
    PASS  ir           2 of 2 items passed, 1325 s
    PASS  exceptions   3 of 3 items passed, 2121 s
    PASS  clocks       10 of 10 items passed, 2121 s
    PASS  constrained  19 of 19 items passed, 2122 s
    PASS  sdc          20 of 20 items passed, 2122 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

timer
-----

The run in the first checkout of the tenth pass (commit 1c8a441), on the layout that the final
checkout rebuilt byte for byte.

::

    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean12-build/signoff/rct_timer
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  bench        13 of 13 items passed, 48 s
    PASS  macros       11 of 11 items passed, 56 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    6 of 6 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  crossings    4 of 4 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  electrical   13 of 13 items passed, 368 s
    PASS  parasitics   3 of 3 items passed, 371 s
    PASS  corners      11 of 11 items passed, 374 s
    PASS  slack        36 of 36 items passed, 375 s
    PASS  lvs          7 of 7 items passed, 411 s
    PASS  routing      6 of 6 items passed, 622 s
    PASS  rtl          6 of 6 items passed, 642 s
    PASS  gatesim      20 of 20 items passed, 975 s
    PASS  drc          3 of 3 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1101 s
    PASS  power        3 of 3 items passed, 1103 s
    PASS  ir           2 of 2 items passed, 1154 s
    PASS  exceptions   3 of 3 items passed, 3608 s
    PASS  constrained  19 of 19 items passed, 3609 s
    PASS  clocks       10 of 10 items passed, 3609 s
    PASS  sdc          20 of 20 items passed, 3611 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_timer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The final checkout (commit 6c780c0), after the top's run there.

::

    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean13-build/signoff/rct_timer
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  macros       11 of 11 items passed, 78 s
    PASS  bench        13 of 13 items passed, 81 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  structure    6 of 6 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  crossings    4 of 4 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  lvs          7 of 7 items passed, 487 s
    PASS  electrical   13 of 13 items passed, 541 s
    PASS  parasitics   3 of 3 items passed, 544 s
    PASS  corners      11 of 11 items passed, 547 s
    PASS  slack        36 of 36 items passed, 548 s
    PASS  rtl          6 of 6 items passed, 673 s
    PASS  routing      6 of 6 items passed, 988 s
    PASS  gatesim      20 of 20 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  mutants      2 of 2 items passed, 1142 s
    PASS  power        3 of 3 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1206 s
    PASS  exceptions   3 of 3 items passed, 3316 s
    PASS  constrained  19 of 19 items passed, 3316 s
    PASS  clocks       10 of 10 items passed, 3316 s
    PASS  sdc          20 of 20 items passed, 3317 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_timer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top
---

The final checkout (commit 6c780c0), before the partitions' own runs had been made there.

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean13-build/signoff/rct_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 125 s
    PASS  size         2 of 2 items passed, 125 s
    PASS  bench        15 of 15 items passed, 131 s
    PASS  structure    7 of 7 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  grid         7 of 7 items passed, 371 s
    PASS  macros       11 of 11 items passed, 489 s
    PASS  crossings    4 of 4 items passed, 618 s
    PASS  equiv        6 of 6 items passed, 684 s
    PASS  parasitics   3 of 3 items passed, 1765 s
    PASS  electrical   13 of 13 items passed, 1768 s
    PASS  slack        36 of 36 items passed, 1779 s
    PASS  corners      11 of 11 items passed, 1781 s
    PASS  lvs          7 of 7 items passed, 2467 s
    PASS  gatesim      24 of 24 items passed, 2668 s
    PASS  rtl          7 of 7 items passed, 2739 s
    PASS  power        3 of 3 items passed, 2761 s
    PASS  ir           2 of 2 items passed, 3362 s
    PASS  routing      6 of 6 items passed, 3362 s
    PASS  mutants      2 of 2 items passed, 4237 s
    PASS  drc          3 of 3 items passed, 5076 s
    PASS  exceptions   3 of 3 items passed, 5894 s
    PASS  constrained  19 of 19 items passed, 5895 s
    PASS  clocks       10 of 10 items passed, 5895 s
    PASS  sdc          20 of 20 items passed, 5896 s
    FAIL  levels       0 of 2 items passed, 0 s
            fail rct_tile: no run of its own has judged this GDS; see 'signoff help levels'
            fail rct_timer: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4042 (at least 0.5) [open: 0.4042 at seed 1, the seed of the sign-off's workload run, and 0.3975 and 0.3940 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rct_top (not signed off): 27 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The same checkout after the partitions' runs, the checks that needed them (``--only
levels,power,ir``).

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/s11/top13-only2
    PASS  power        3 of 3 items passed, 910 s
    PASS  ir           2 of 2 items passed, 1307 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PARTIAL rct_top (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, pl

The ninth pass's layouts (commit 7d2f777, layouts of commit 6f52e4e) with ``patience = 6``, where
the shift-mode exceptions audit had timed out at the ninth pass.

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean11-build/signoff/rct_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 86 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  bench        15 of 15 items passed, 106 s
    PASS  grid         7 of 7 items passed, 203 s
    PASS  macros       11 of 11 items passed, 310 s
    PASS  crossings    4 of 4 items passed, 350 s
    PASS  coverage     3 of 3 items passed, 351 s
    PASS  equiv        6 of 6 items passed, 391 s
    PASS  parasitics   3 of 3 items passed, 863 s
    PASS  electrical   13 of 13 items passed, 863 s
    PASS  slack        36 of 36 items passed, 874 s
    PASS  corners      11 of 11 items passed, 883 s
    PASS  gatesim      24 of 24 items passed, 1495 s
    PASS  power        3 of 3 items passed, 1643 s
    PASS  lvs          7 of 7 items passed, 1685 s
    PASS  rtl          7 of 7 items passed, 1929 s
    PASS  ir           2 of 2 items passed, 2044 s
    PASS  routing      6 of 6 items passed, 2056 s
    PASS  mutants      2 of 2 items passed, 2336 s
    PASS  drc          3 of 3 items passed, 3332 s
    PASS  exceptions   3 of 3 items passed, 5064 s
    PASS  constrained  19 of 19 items passed, 5066 s
    PASS  clocks       10 of 10 items passed, 5066 s
    PASS  sdc          20 of 20 items passed, 5067 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4042 (at least 0.5) [open: 0.4042 at seed 1, the seed of the sign-off's workload run, and 0.3975 and 0.3940 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rct_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
