Sign-off run excerpts
=====================

Verdict lines and failing or open items of the whole runs of the ninth pass (run record *Ninth
pass*), made in a clean checkout, as ``scripts/signoff_excerpts.sh`` cuts them from the runs' own
output (each line at 160 characters). The three recorded runs come from one ``make signoff``: the
partitions' at commit 6f52e4e and the top's at commit 537adb7. The CI rehearsal's failing step at
commit 6f52e4e follows.

tile
----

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

timer
-----

::

    signoff 1.6d: rct_timer (block, asap7); logs in /var/cache/fieldwren-rct/clean11-build/signoff/rct_timer
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  bench        13 of 13 items passed, 44 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  macros       11 of 11 items passed, 52 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  crossings    4 of 4 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  electrical   13 of 13 items passed, 230 s
    PASS  parasitics   3 of 3 items passed, 239 s
    PASS  slack        36 of 36 items passed, 242 s
    PASS  corners      11 of 11 items passed, 244 s
    PASS  rtl          6 of 6 items passed, 289 s
    PASS  lvs          7 of 7 items passed, 297 s
    PASS  routing      6 of 6 items passed, 570 s
    PASS  gatesim      20 of 20 items passed, 578 s
    PASS  mutants      2 of 2 items passed, 581 s
    PASS  power        3 of 3 items passed, 640 s
    PASS  drc          3 of 3 items passed, 642 s
    PASS  ir           2 of 2 items passed, 684 s
    PASS  exceptions   3 of 3 items passed, 2577 s
    PASS  constrained  19 of 19 items passed, 2578 s
    PASS  clocks       10 of 10 items passed, 2578 s
    PASS  sdc          20 of 20 items passed, 2579 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_timer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top
---

::

    signoff 1.6d: rct_top (block, asap7); logs in /var/cache/fieldwren-rct/clean11-build/signoff/rct_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 92 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  bench        15 of 15 items passed, 107 s
    PASS  grid         7 of 7 items passed, 217 s
    PASS  macros       11 of 11 items passed, 353 s
    PASS  coverage     3 of 3 items passed, 395 s
    PASS  crossings    4 of 4 items passed, 406 s
    PASS  equiv        6 of 6 items passed, 410 s
    PASS  parasitics   3 of 3 items passed, 903 s
    PASS  electrical   13 of 13 items passed, 904 s
    PASS  slack        36 of 36 items passed, 918 s
    PASS  corners      11 of 11 items passed, 927 s
    PASS  gatesim      24 of 24 items passed, 1463 s
    PASS  lvs          7 of 7 items passed, 1727 s
    PASS  power        3 of 3 items passed, 1732 s
    PASS  rtl          7 of 7 items passed, 1736 s
    PASS  mutants      2 of 2 items passed, 1899 s
    PASS  ir           2 of 2 items passed, 2003 s
    PASS  routing      6 of 6 items passed, 2078 s
    PASS  drc          3 of 3 items passed, 3029 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4042 (at least 0.5) [open: 0.4042 at seed 1, the seed of the sign-off's workload run, and 0.3975 and 0.3940 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rct_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: goals; not applicable: frozen, antenna, rebuilt, faults, r

CI rehearsal at commit 6f52e4e, the top's function step
-------------------------------------------------------

::

    FAIL  function-rct_top  (last lines of build/ci/function-rct_top.log below)
    PASS  coverage     3 of 3 items passed, 159 s
            note: 12 points in constant functions, or in code that constants switch off, are not counted
    FAIL  mutants      1 of 2 items passed, 1489 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/fieldwren-rct/ci11-build/ci/signoff/rct_top/mutants/mutan
    SIGNOFF FAIL rct_top (not signed off): 4 passed; failed: mutants; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, rou
