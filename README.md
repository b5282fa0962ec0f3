# fieldwren-rct

fieldwren-rct is the RPC request-response correlation table of a 400G RPC-offload SmartNIC. The RPC
engine inserts an entry for every call it sends and looks it up when the response arrives; the
block returns exactly one completion for every entry, matched or timed out. It is a two-way cuckoo
hash of 8,192 slots over four bank tiles with a 12-entry displacement stash, a timeout wheel and a
completion merge, built in ASAP7 for 1.05 GHz (952 ps), with the bank tile (`rct_tile`, placed
four times) and the timer and completion partition (`rct_timer`) as hardened partitions under the
top level `rct_top`.

![routed top level](runs/rct_top-final.png)

**Status: the bank tile is signed off (SIGNOFF PASS, also at the release bars); the block is not.** `make signoff` in a
clean checkout laid every level out from scratch on the 3:2 floorplan (partitions side by side
along the north edge, the top's logic in a strip along the south edge) and ran each level's whole
sign-off with `--record`: `rct_tile` SIGNOFF PASS with 27 checks passed, and `rct_timer` SIGNOFF
OPEN with 26 passed and only its listed port register skew open. The top's first run there failed
one slew at a delay-cell-driven output; the top was laid out again at commit f642ec1 and its run
repeated: `rct_top` SIGNOFF OPEN with 27 passed, open only on the listed levels check and the
insert-rate and die-area goals. runs/fourth-pass.rst has the runs and every violation of the third
pass by class with its cause and fix; runs/signoff-excerpts.rst has the verdict lines.

## Targets

Figures come from `make signoff` in a clean checkout (eight threads for the layout): the whole
sign-off runs (runs/signoff.csv, recorded by those runs) and the project's own checks on the same
layouts. The checkout laid the levels out at commit 52e92e6 and ran the partitions at 97a2aa3 (the
commits between changed only the pending list and one make dependency); its top was laid out
again and run at f642ec1, with the partitions rebuilt byte-identical in their views, and the flat
timing, budget, target and hand-off checks were run again on that top. Figures marked *bench* come from the bench's
workload at commit 6b534c3. runs/index.rst lists the runs.

| target | required | measured | run |
|---|---|---|---|
| clock, SS, 5% OCV, 30 ps | 952 ps | setup +18.0 ps tile, +7.2 ps timer, +2.8 ps top | whole sign-off runs |
| hold at SS and FF | met | +1.8 ps tile, +2.3 ps timer, +8.1 ps top | whole sign-off runs |
| flat timing of the assembly | all targets | SS func setup +1.4 ps, FF hold +2.1 ps; SS, TT and FF pass in both modes | make flat-timing |
| partition budgets in every placed instance | met | 66 of 69 instance groups pass; three top-side groups miss (by 13.3, 17.0 and 132.4 ps) while their whole paths pass by +64.3 ps or more (open) | make check-budgets |
| hand-off abstract against the pin table | as specified | 410 pins in order, south edge, M5 and M7 (`make handoff` in the same checkout, on the top of f642ec1) | make check-handoff |
| lookup rate at 90% load | 1.0 a cycle | 1.0000 at seed 1 (sign-off's run); 0.9998 and 0.9992 at seeds 2 and 3 (open) | bench |
| insert rate at 90% load | 0.5 a cycle | 0.4195 at seed 1, 0.3980 and 0.3992 at seeds 2 and 3 (open; three attempts recorded) | bench |
| lookup latency, uncontended | at most 14 cycles | 13 | bench latency |
| static IR drop | 1% a partition, 2% top | tile 0.54% / 0.87% (VDD / VSS), timer 0.66% / 0.65%, top 0.84% / 0.94% | whole sign-off runs |
| SLVT share | at most 25% | 11.6% tile, 14.9% timer, 14.0% top | make check-floorplan |
| placed cells | about 290,000 | 316,702 (tile 45,147 four times, timer 41,182, top 94,932, taps included) | make check-floorplan |
| starting utilization | 62% in partitions | tile 62.0%, timer 63.1% | make check-floorplan |
| outline | about 3:2, long side south | 450.6 x 312.96 um, 1.44:1 | make check-floorplan |
| die area (goal) | at most 130,000 um2 | 141,020 um2 (open: the strip needs 79.1 um of rows to route) | make check-floorplan |
| channels between partitions | at most 12 um | 4.20 to 4.22 um | make check-floorplan |
| pin order, south edge | as specified | 410 pins in order | make check-floorplan |
| DRC, LVS | clean | pass at every level | whole sign-off runs |
| equivalence, final netlist to RTL | proved | every level | whole sign-off runs |
| coverage, lines and branches | 90% | tile 100% / 100%, timer 100% / 100%, top 99.86% / 99.83% | whole sign-off runs |
| mutants caught | 26 of 30, 14 of 20 control | tile 26 and 18, timer 28 and 18, top 26 and 15 | whole sign-off runs |
| port register skew (sign-off) | 47.6 ps from the mean | tile 47.5 ps, timer 58.5 ps (open) | whole sign-off runs |
| clock plan | 30 ps | tile 69.4 ps and timer 78.0 ps spread at the port registers, partitions 70.5 to 84.3 ps before the top's mean (open) | make check-targets |

The drop figures rest on the assumed SRAM power and on the NIC's bump array as doc/integration.rst
states it; figures that touch the SRAMs and register files rest on their typical-only views and
are estimates.

## What is closed and open

Closed: the bank tile's sign-off (SIGNOFF PASS); the specification with the 3:2 floorplan, power
grid, clocking and the partition budgets derived on the 3:2 layouts (doc/specification.rst); the
interface and review table; the protocol models (`make model`); the integration notes and release
page (doc/integration.rst, doc/release-1.0.rst); the top-level bench with twelve runs and the
partition benches with reference models, each over its mutant bar; scan shift and four-state reset
simulations; flat timing at every corner and mode; `make signoff` from a clean checkout.

Open, each in signoff/pending with its figure and cause:
- the timer's port register skew against sign-off's 47.6 ps (58.5 ps in the last check), after
  three approaches (run record *Fourth pass*), and with it the top's levels check;
- the insert rate (0.4195 against 0.5) after three different attempts, limited by the stash's
  wait for the old deadline from the timer (run record *Insert rate*), and the lookup rate at
  seeds 2 and 3;
- the die area goal (141,020 against 130,000 um2);
- three top-side budget groups that the top's flow does not hold to their budgets;
- the clock plan's 30 ps at the partitions' port registers and between the levels.

The tile's release run (`signoff run signoff/rct_tile.toml --release` in the same checkout, after the recorded run) gave SIGNOFF PASS with 28 checks passed, its record check among them. The timer and the top had no release run: they have open items, which a release run fails, and sign-off refuses `--record --release` in one run. CI passed in 1,259 s (21 minutes) on the landing of commit 1c38a99, with the function
checks run beside the flow; it was not timed again after the ECO round gained its last pass.

## Use

    make ci          # what CI runs: lock, design, bench, coverage and mutant checks, flow through routing, early checks, equivalence
    make signoff     # every level to GDS and its whole sign-off run (--record), then the project's checks
    make signoff SIGNOFF_FLAGS=--release   # the release bars, after a recorded run
    make handoff     # the block's GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff, and their pin check
    make flat-timing # the assembled block timed flat; make check-budgets holds the partitions to their budgets on it
    make derive-budgets  # the partition budgets taken again from the latest layouts, after make flat-timing
    make model       # the protocol models (outside CI; needs the rumur package)
    make tb-run      # the top-level bench alone; make tile-tb-run and make tb-timer run the partitions' benches

The project needs the installed `signoff` command (the sign-off of every level; only SIGNOFF PASS
is signed off), OpenROAD, Verilator and the ASAP7 platform of the flow scripts. The synthesis,
layout, simulation and equivalence tools and the steps each runs are in tools/README.rst.
