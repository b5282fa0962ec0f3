Sign-off run excerpts
=====================

Verdict lines and failing or open items of the whole runs of the fourth pass (run record *Fourth
pass*), made in a clean checkout and taken from the runs' own output, cut at 160 characters. The
tile and the timer ran in ``make signoff`` at commit 97a2aa3. The top's first run there failed one
slew, and the top was laid out again at commit f642ec1 and run again; both runs are below.

tile
----

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  bench        15 of 15 items passed, 19 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  macros       7 of 7 items passed, 32 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  crossings    2 of 2 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  parasitics   3 of 3 items passed, 205 s
    PASS  electrical   13 of 13 items passed, 207 s
    PASS  slack        36 of 36 items passed, 212 s
    PASS  corners      11 of 11 items passed, 213 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  routing      6 of 6 items passed, 264 s
    PASS  rtl          7 of 7 items passed, 393 s
    PASS  gatesim      24 of 24 items passed, 434 s
    PASS  drc          3 of 3 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 498 s
    PASS  power        3 of 3 items passed, 566 s
    PASS  ir           2 of 2 items passed, 604 s
    PASS  exceptions   3 of 3 items passed, 931 s
    PASS  constrained  19 of 19 items passed, 932 s
    PASS  clocks       10 of 10 items passed, 932 s
    PASS  sdc          20 of 20 items passed, 933 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rct_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

timer
-----

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  bench        13 of 13 items passed, 35 s
    PASS  macros       11 of 11 items passed, 36 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  crossings    2 of 2 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  electrical   13 of 13 items passed, 190 s
    PASS  slack        36 of 36 items passed, 197 s
    PASS  corners      11 of 11 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 241 s
    PASS  routing      6 of 6 items passed, 312 s
    PASS  rtl          6 of 6 items passed, 391 s
    PASS  gatesim      20 of 20 items passed, 407 s
    PASS  mutants      2 of 2 items passed, 418 s
    PASS  drc          3 of 3 items passed, 419 s
    PASS  power        3 of 3 items passed, 473 s
    PASS  ir           2 of 2 items passed, 504 s
    PASS  exceptions   3 of 3 items passed, 1378 s
    PASS  constrained  19 of 19 items passed, 1378 s
    OPEN  clocks       9 of 10 items passed, 1379 s
            fail port_skew/func/SS/clk: 0.058492 ns (at most 0.0476), g_arm[2].u_arm_queue.g_bank[0].u_queue.storage[162]$_DFFE_PP_/CLK at 0.3407, mean 0.2822; 8 of
    PASS  sdc          20 of 20 items passed, 1380 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rct_timer (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top, first run (commit 97a2aa3)
-------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  bench        15 of 15 items passed, 54 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  crossings    2 of 2 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 229 s
    PASS  macros       11 of 11 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 520 s
    FAIL  electrical   11 of 13 items passed, 523 s
            fail slew/func/SS: 1 pins over; worst hold41116/Y 0.3253 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold41116/Y 0.3253 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 531 s
    PASS  corners      11 of 11 items passed, 543 s
    PASS  lvs          7 of 7 items passed, 1025 s
    PASS  power        3 of 3 items passed, 1205 s
    PASS  rtl          7 of 7 items passed, 1213 s
    PASS  gatesim      24 of 24 items passed, 1324 s
    PASS  routing      6 of 6 items passed, 1361 s
    PASS  ir           2 of 2 items passed, 1604 s
    PASS  mutants      2 of 2 items passed, 2053 s
    PASS  drc          3 of 3 items passed, 2111 s
    PASS  exceptions   3 of 3 items passed, 2737 s
    PASS  constrained  19 of 19 items passed, 2738 s
    PASS  clocks       10 of 10 items passed, 2738 s
    PASS  sdc          20 of 20 items passed, 2739 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail rct_timer: build/signoff/rct_timer/report.json says OPEN [open: the timer's whole run is not PASS: its port registers spread 58.5 ps from the mean 
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4195 (at least 0.5) [open: 0.4195 in the sign-off's workload run (seed 1), and 0.396 and 0.394 at seeds 2 and 3 on the R
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rct_top (not signed off): 26 passed; failed: electrical; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

top, run on the layout of commit f642ec1
----------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 54 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  bench        15 of 15 items passed, 63 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  crossings    2 of 2 items passed, 175 s
    PASS  macros       11 of 11 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  electrical   13 of 13 items passed, 542 s
    PASS  parasitics   3 of 3 items passed, 544 s
    PASS  slack        36 of 36 items passed, 555 s
    PASS  corners      11 of 11 items passed, 577 s
    PASS  lvs          7 of 7 items passed, 1031 s
    PASS  power        3 of 3 items passed, 1061 s
    PASS  rtl          7 of 7 items passed, 1194 s
    PASS  gatesim      24 of 24 items passed, 1291 s
    PASS  ir           2 of 2 items passed, 1400 s
    PASS  routing      6 of 6 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 2097 s
    PASS  mutants      2 of 2 items passed, 2097 s
    PASS  exceptions   3 of 3 items passed, 2938 s
    PASS  constrained  19 of 19 items passed, 2938 s
    PASS  clocks       10 of 10 items passed, 2939 s
    PASS  sdc          20 of 20 items passed, 2939 s
    OPEN  levels       0 of 2 items passed, 0 s
            fail rct_tile: no run of its own has judged this GDS; see 'signoff help levels' [open: the timer's whole run is not PASS: its port registers spread 58.5
            fail rct_timer: no run of its own has judged this GDS; see 'signoff help levels' [open: the timer's whole run is not PASS: its port registers spread 58.
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_inserts_per_cycle: 0.4195 (at least 0.5) [open: 0.4195 at seed 1, the seed of the sign-off's workload run, and 0.3980 and 0.3992 at seeds 2 a
            fail die_area_um2: 1.4102e+05 (at most 1.3e+05) [open: 141,020 um2 (450.6 x 312.96 um, 1.44:1) against 130,000: the strip below the partitions was made 
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rct_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

tile, release run
-----------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  bench        15 of 15 items passed, 24 s
    PASS  macros       7 of 7 items passed, 32 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  crossings    2 of 2 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 174 s
    PASS  electrical   13 of 13 items passed, 174 s
    PASS  corners      11 of 11 items passed, 175 s
    PASS  slack        36 of 36 items passed, 176 s
    PASS  lvs          7 of 7 items passed, 190 s
    PASS  routing      6 of 6 items passed, 229 s
    PASS  rtl          7 of 7 items passed, 327 s
    PASS  gatesim      24 of 24 items passed, 387 s
    PASS  drc          3 of 3 items passed, 418 s
    PASS  mutants      2 of 2 items passed, 468 s
    PASS  power        3 of 3 items passed, 494 s
    PASS  ir           2 of 2 items passed, 532 s
    PASS  exceptions   3 of 3 items passed, 876 s
    PASS  constrained  19 of 19 items passed, 876 s
    PASS  clocks       10 of 10 items passed, 876 s
    PASS  sdc          20 of 20 items passed, 877 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rct_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
