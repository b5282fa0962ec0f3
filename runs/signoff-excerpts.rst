Sign-off run excerpts
=====================

Verdict lines and failing items of the whole runs of the third pass (run record *Third pass*),
taken from the runs' own output and cut at 160 characters. The tile ran on the layout of commit
6228507, the timer on the same, and the top on that of commit 184dc07.

tile
----

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 19 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 28 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  crossings    2 of 2 items passed, 67 s
    PASS  lvs          7 of 7 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  macros       7 of 7 items passed, 315 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  parasitics   3 of 3 items passed, 431 s
    PASS  corners      11 of 11 items passed, 432 s
    FAIL  slack        34 of 36 items passed, 432 s
            fail hold/func/SS: -0.00506 ns (at least 0), scan_in[2] to g_bank[0].u_bank.modify_context[107]$_DFFE_PP_/SI; 2 of 23090 endpoints miss, by 0.006921 ns 
            fail hold/shift/SS: -0.00506 ns (at least 0), scan_in[2] to g_bank[0].u_bank.modify_context[107]$_DFFE_PP_/SI; 2 of 23090 endpoints miss, by 0.006921 ns
    PASS  routing      6 of 6 items passed, 478 s
    PASS  rtl          7 of 7 items passed, 487 s
    PASS  power        3 of 3 items passed, 567 s
    PASS  ir           2 of 2 items passed, 704 s
    PASS  gatesim      24 of 24 items passed, 732 s
    PASS  drc          3 of 3 items passed, 739 s
    OPEN  mutants      1 of 2 items passed, 937 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/fieldwren-rct/build/signoff/rct_tile/mutants/mutants.csv 
    PASS  exceptions   3 of 3 items passed, 1010 s
    PASS  clocks       10 of 10 items passed, 1010 s
    PASS  constrained  19 of 19 items passed, 1011 s
    PASS  sdc          20 of 20 items passed, 1011 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rct_tile (not signed off): 25 passed; failed: slack; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

timer
-----

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  crossings    2 of 2 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  bench        13 of 13 items passed, 177 s
    PASS  macros       11 of 11 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  electrical   13 of 13 items passed, 340 s
    PASS  slack        36 of 36 items passed, 341 s
    PASS  corners      11 of 11 items passed, 341 s
    PASS  power        3 of 3 items passed, 416 s
    PASS  rtl          6 of 6 items passed, 420 s
    PASS  routing      6 of 6 items passed, 471 s
    FAIL  ir           1 of 2 items passed, 668 s
            fail drop/VSS: 1.0209 % (at most 1), 7.15 mV at _52797_ (51.57, 30.24)
    PASS  drc          3 of 3 items passed, 692 s
    PASS  gatesim      20 of 20 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 832 s
    PASS  exceptions   3 of 3 items passed, 1454 s
    PASS  constrained  19 of 19 items passed, 1455 s
    FAIL  clocks       9 of 10 items passed, 1455 s
            fail port_skew/func/SS/clk: 0.055073 ns (at most 0.0476), g_arm[3].u_arm_queue.g_bank[2].u_queue.storage[33]$_DFFE_PP_/CLK at 0.3384, mean 0.2833; 21 of
    PASS  sdc          20 of 20 items passed, 1455 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rct_timer (not signed off): 25 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 58 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  crossings    2 of 2 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  macros       11 of 11 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  parasitics   3 of 3 items passed, 412 s
    PASS  electrical   13 of 13 items passed, 412 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  corners      11 of 11 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 741 s
    PASS  rtl          7 of 7 items passed, 763 s
    PASS  gatesim      24 of 24 items passed, 1263 s
    PASS  power        3 of 3 items passed, 1352 s
    PASS  routing      6 of 6 items passed, 1382 s
    PASS  ir           2 of 2 items passed, 1619 s
    PASS  exceptions   3 of 3 items passed, 2365 s
    PASS  constrained  19 of 19 items passed, 2366 s
    PASS  clocks       10 of 10 items passed, 2366 s
    PASS  sdc          20 of 20 items passed, 2366 s
    PASS  drc          3 of 3 items passed, 2715 s
    OPEN  mutants      1 of 2 items passed, 2791 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see /var/cache/fieldwren-rct/build/signoff/rct_top/mutants/mutants.csv [open
    OPEN  levels       0 of 2 items passed, 0 s
            fail rct_tile: build/signoff/rct_tile/report.json says FAIL [open: the partitions' whole runs on the layouts of this pass are not PASS: the tile fails h
            fail rct_timer: no run of its own has judged this GDS; see 'signoff help levels' [open: the partitions' whole runs on the layouts of this pass are not P
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4195 (at least 0.5) [open: 0.4195 in the sign-off's workload run (seed 1), and 0.396 and 0.394 at seeds 2 and 3 on the R
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rct_top (not signed off): 26 passed; open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
