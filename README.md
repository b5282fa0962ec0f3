# fieldwren-rct

fieldwren-rct is the RPC request-response correlation table of a 400G RPC-offload SmartNIC. The RPC
engine inserts an entry for every call it sends and looks it up when the response arrives; the
block returns exactly one completion for every entry, matched or timed out. It is a two-way cuckoo
hash of 8,192 slots over four bank tiles with a 12-entry displacement stash, a timeout wheel and a
completion merge, built in ASAP7 for 1.05 GHz (952 ps), with the bank tile (`rct_tile`, placed
four times) and the timer and completion partition (`rct_timer`) as hardened partitions under the
top level `rct_top`.

![routed top level](runs/rct_top-final.png)

**Status: not signed off.** Every level is laid out on the 3:2 floorplan (partitions side by side
along the north edge, the top's logic in a strip along the south edge), routed to GDS with no
router violation, and has had a whole sign-off run on it in this pass. No level reaches SIGNOFF
PASS: the tile fails hold by 5.1 ps on one scan input and is open on mutants, the timer fails its
VSS drop by 0.02 points and its port register skew, and the top passes every check but the listed ones (mutants, the levels check, which needs both partitions at PASS, and the insert-rate and die-area goals), SIGNOFF OPEN. runs/third-pass.rst
has the runs and every violation by class. The RTL changed after the freeze of commit 8961ac9,
each time with a failing test or review finding as its reason (same record, section RTL changes).

## Targets

Figures come from the layouts of `make layout` at commit 184dc07 (eight threads), from the whole
sign-off runs on them (runs/third-pass.rst, runs/signoff.csv) and from the project's own scripts on
the same layouts. runs/index.rst lists the runs.

| target | required | measured | run |
|---|---|---|---|
| clock, SS, 5% OCV, 30 ps | 952 ps | setup +24.9 ps tile, +12.7 ps timer, +17.9 ps top | whole sign-off runs |
| hold at SS and FF | met | tile -5.1 ps at SS on scan_in[2] (open), timer +5.9 ps, +9.5 ps top | whole sign-off runs |
| flat timing of the assembly | all targets | SS func setup +0.7 ps, FF hold +6.9 ps; SS, TT and FF pass in both modes | make flat-timing |
| partition budgets in every placed instance | met | 34 of 34 instance groups pass, least margin +1.6 ps; budgets derived for the 3:2 layouts, with the timer 4.2 ps short alone on its arm inputs (open) | make derive-budgets, make check-budgets |
| hand-off abstract against the pin table | as specified | 410 pins in order, south edge, M5 and M7 | make check-handoff |
| lookup rate at 90% load | 1.0 a cycle | 1.0000 at seed 1 (sign-off's run); 0.9998 and 0.9992 at seeds 2 and 3 (open) | bench workload |
| insert rate at 90% load | 0.5 a cycle | 0.4195 (open; two attempts recorded) | bench workload |
| lookup latency, uncontended | at most 14 cycles | 13 | bench latency |
| static IR drop, VDD / VSS | 1% a partition, 2% top | tile passes, timer VDD passes and VSS 1.02% (open), top 0.79% / 0.88% with the partitions' power (286 mW) | whole sign-off runs |
| SLVT share | at most 25% | 6.4% tile, 9.4% timer, 16.0% top | make check-floorplan |
| placed cells | about 290,000 | 286,539 (tile 38,917 four times, timer 36,957, top 93,914, taps included) | make check-floorplan |
| starting utilization | 62% in partitions | tile 61.6%, timer 63.2% | make check-floorplan |
| outline | about 3:2, long side south | 450.6 x 312.96 um, 1.44:1 | make check-floorplan |
| die area (goal) | at most 130,000 um2 | 141,020 um2 (open: the strip needs 79.1 um of rows to route) | make check-floorplan |
| channels between partitions | at most 12 um | 4.20 to 4.22 um | make check-floorplan |
| pin order, south edge | as specified | 410 pins in order | make check-floorplan |
| router violations, DRC | none | 0 at every level; sign-off DRC passes at every level (sampled windows) | check-layout, whole runs |
| equivalence, final netlist to RTL | proved | every level (EQUIVALENT, exit 0) | make equiv |
| coverage, lines and branches | 90% | tile 100% / 100%, timer 100% / 100%, top 99.86% / 99.83% | whole runs |
| mutants caught | 26 of 30, 14 of 20 control | tile 25 and 18 (open), timer 28 and 18, top 24 and 15 (open) | whole runs |
| clock plan | 30 ps | top port registers 24.3 ps; tile 30.5 ps, timer 71.8 ps, partitions 17.0 to 74.2 ps before the top's mean (open) | make check-targets |

The drop figures rest on the assumed SRAM power and on the NIC's bump array as doc/integration.rst
states it; figures that touch the SRAMs and register files rest on their typical-only views and
are estimates.

## What is closed and open

Closed: specification with the 3:2 floorplan, power grid, clocking and partition budgets
(doc/specification.rst), interface and review table (findings C1 to C5 of the changed insert path
among them), protocol models of the paired insert path and the shell's order (`make model`),
integration notes and a release page (doc/integration.rst, doc/release-1.0.rst), the top-level
bench with twelve runs and partition benches with reference models for the tile and the timer, the
lookup goal at the sign-off's seed, every level at the 62% starting utilization and the die at
1.44:1, scan shift and four-state reset simulations (`make scan-sim reset-sim`), the flow through
routing, an ECO round that mends output ports short of setup, GDS and views at every level, the
hand-off views (`make handoff`), flat timing at every corner, and whole sign-off runs of every
level on the final layouts.

Open, each in signoff/pending with its figure and cause: the tile's hold on one scan input and the
timer's VSS drop and port skew (whole runs); mutants of the tile and the top; the insert rate
(run records *Insert rate* and *Third pass*) and the lookup rate at seeds 2 and 3; the die area;
the timer's arm inputs against their new budget and the tile's arm outputs into the timer, which
cannot both be met (specification, Derivation on the 3:2 layouts); three clock-plan figures; and the top's levels check,
which needs both partitions at PASS. No release run (`--release`) and no `make signoff` from a
clean checkout were made in this pass. CI was last timed at 42.8 minutes before the function checks
were run beside the flow; the new arrangement was not timed.

## Use

    make ci          # what CI runs: lock, design, bench, coverage and mutant checks, flow through routing, early checks, equivalence
    make signoff     # every level to GDS and its whole sign-off run, then the project's checks
    make handoff     # the block's GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff, and their pin check
    make flat-timing # the assembled block timed flat; make check-budgets holds the partitions to their budgets on it
    make derive-budgets  # the partition budgets taken again from the latest layouts, after make flat-timing
    make model       # the protocol models (outside CI; needs the rumur package)
    make tb-run      # the top-level bench alone; make tile-tb-run and make tb-timer run the partitions' benches

The project needs the installed `signoff` command (the sign-off of every level; only SIGNOFF PASS
is signed off), OpenROAD, Verilator and the ASAP7 platform of the flow scripts. The synthesis,
layout, simulation and equivalence tools and the steps each runs are in tools/README.rst.
