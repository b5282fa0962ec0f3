# fieldwren-rct

fieldwren-rct is the RPC request-response correlation table of a 400G RPC-offload SmartNIC. The RPC
engine inserts an entry for every call it sends and looks it up when the response arrives; the
block returns exactly one completion for every entry, matched or timed out. It is a two-way cuckoo
hash of 8,192 slots over four bank tiles with a 12-entry displacement stash, a timeout wheel and a
completion merge, built in ASAP7 for 1.05 GHz (952 ps), with the bank tile (`rct_tile`, placed
four times) and the timer and completion partition (`rct_timer`) as hardened partitions under the
top level `rct_top`.

![routed top level](runs/rct_top-final.png)

**Status: both partitions are signed off (SIGNOFF PASS); the block is not.** `make signoff` in a
clean checkout of commit bc3a450 laid every level out from scratch on the 3:2 floorplan
(partitions side by side along the north edge, the top's logic in a strip along the south edge) and
ran each level's whole sign-off with `--record`: `rct_tile` SIGNOFF PASS with 27 checks passed and
`rct_timer` SIGNOFF PASS with 27 passed. The top's run there passed its levels check but failed
setup on one scan input into the timer by 0.24 ps; the top was laid out again at commit c822ae4 in
the same checkout, with the partitions as they were (that commit changes nothing that they use), and
its run repeated: `rct_top` SIGNOFF OPEN with 28 passed, open only on the two listed goals
(insert rate and die area); its levels check passes. runs/sixth-pass.rst has the runs of this pass,
the misses of the fifth pass by class with their causes and fixes, and the weaknesses found and not
mended; runs/signoff-excerpts.rst has the verdict lines.

## Targets

Figures come from that clean checkout (eight threads for the layout): the whole sign-off runs
(runs/signoff.csv, recorded by those runs) and the project's own checks on the same layouts. The
tile's and the timer's sign-off figures come from their runs at commit bc3a450; the top's sign-off
figures, and every figure of make flat-timing, check-budgets, check-floorplan, check-targets and
check-handoff, come from the runs after the top's second layout at commit c822ae4. Figures marked
*bench* come from the bench's workload at commit 6b534c3 (the RTL and bench since unchanged; run
again at bc3a450 with the same figures). runs/index.rst lists the runs.

| target | required | measured | run |
|---|---|---|---|
| clock, SS, 5% OCV, 30 ps | 952 ps | setup +13.2 ps tile, +9.2 ps timer, +15.6 ps top | whole sign-off runs |
| hold at SS and FF | met | +7.3 ps tile, +5.2 ps timer, +10.1 ps top | whole sign-off runs |
| flat timing of the assembly | all targets | SS func setup +6.6 ps, FF hold +5.5 ps; SS, TT and FF pass in both modes | make flat-timing |
| partition budgets in every placed instance | met | 69 of 69 instance groups pass | make check-budgets |
| hand-off abstract against the pin table | as specified | 11 of 11 checks, 410 pins in order, south edge, M5 and M7 (`make handoff` in the same checkout, on the top of c822ae4) | make check-handoff |
| lookup rate at 90% load | 1.0 a cycle | 1.0000 at seed 1 (sign-off's run); 0.9998 and 0.9992 at seeds 2 and 3 (open) | bench |
| insert rate at 90% load | 0.5 a cycle | 0.4195 at seed 1, 0.3980 and 0.3992 at seeds 2 and 3 (open; three attempts recorded) | bench |
| lookup latency, uncontended | at most 14 cycles | 13 | bench latency |
| static IR drop | 1% a partition, 2% top | tile 0.68% / 0.98% (VDD / VSS), timer 0.66% / 0.65%, top 0.87% / 0.95% with the partitions' power (333 mW) | whole sign-off runs |
| SLVT share | at most 25% | 10.3% tile, 14.6% timer, 14.6% top | make check-floorplan |
| placed cells | about 290,000 | 315,023 (tile 44,762 four times, timer 40,502, top 95,473, taps included) | make check-floorplan |
| starting utilization | 62% in partitions | tile 62.0%, timer 63.1% | make check-floorplan |
| outline | about 3:2, long side south | 450.6 x 312.96 um, 1.44:1 | make check-floorplan |
| die area (goal) | at most 130,000 um2 | 141,020 um2 (open: the strip needs 79.1 um of rows to route) | make check-floorplan |
| channels between partitions | at most 12 um | 4.20 to 4.22 um | make check-floorplan |
| pin order, south edge | as specified | 410 pins in order | make check-floorplan |
| DRC, LVS | clean | pass at every level | whole sign-off runs |
| equivalence, final netlist to RTL | proved | every level | whole sign-off runs |
| coverage, lines and branches | 90% | tile 100% / 100%, timer 100% / 100%, top 99.86% / 99.83% | whole sign-off runs |
| mutants caught | 26 of 30, 14 of 20 control | tile 26 and 18, timer 28 and 18, top 26 and 15 | whole sign-off runs |
| port register skew (sign-off) | 47.6 ps from the mean | tile 37.4 ps, timer 21.7 ps, top 14.7 ps | whole sign-off runs |
| clock plan | 30 ps | port registers spread 58.9 ps (tile) and 41.6 ps (timer) (open), 25.3 ps (top); partitions' port registers +1.5 to +15.1 ps from the top's mean | make check-targets |

The drop figures rest on the assumed SRAM power and on the NIC's bump array as doc/integration.rst
states it; figures that touch the SRAMs and register files rest on their typical-only views and
are estimates.

## What is closed and open

Closed: the sign-off of both partitions (SIGNOFF PASS), with the timer's port register skew (a
fifth approach: clock gates that the repairs leave far from their branch take a stronger cell) and
the top's levels check; the port budgets' reference register chosen on wires at every stage of the
flow, as sign-off chooses it; the partition budgets in every placed instance; the partitions' clock
arrival against the top's registers and the top's own port register spread; the specification with
the 3:2 floorplan, power grid, clocking and the partition budgets (doc/specification.rst); the
interface and review table; the protocol models (`make model`); the integration notes and release
page (doc/integration.rst, doc/release-1.0.rst); the top-level bench with twelve runs and the
partition benches with reference models, each over its mutant bar; scan shift and four-state reset
simulations; flat timing at every corner and mode; `make signoff` from a clean checkout (this pass
in two steps: the top was laid out and signed off again at c822ae4 in the same checkout, the
partitions marked up to date rather than rebuilt; one run of the final commit is still to do).

Open, each in signoff/pending with its figure and cause, so the block is not signed off:
- the top's goals: the insert rate (0.4195 against 0.5) after three different attempts, limited
  by the stash's wait for the old deadline from the timer (run record *Insert rate*), and the die
  area (141,020 against 130,000 um2);
- the lookup rate at seeds 2 and 3 (0.9998 and 0.9992 against 1.0);
- the clock plan's 30 ps at the partitions' port registers (tile 58.9 ps, timer 41.6 ps), where
  sign-off's own bound of 47.6 ps from the mean holds.

The partitions' release runs (`signoff run signoff/NAME.toml --release` in the same checkout,
after their recorded runs) gave SIGNOFF PASS with 28 checks passed each, their record checks
among them. The top had no release run on these layouts: a release run admits no open item, so it
cannot pass while the two goals are open, and there was no time left for its run of about an hour;
its release run on the fifth pass's layouts gave SIGNOFF FAIL with 28 passed, failing levels (the
timer was then OPEN) and goals. CI (`.ci/run` in a fresh clone with an empty HOME) passed all 10
steps in 21.3 minutes (1,279 s) at commit c822ae4 and in 21.1 minutes (1,268 s) at bc3a450, each
time with whole sign-off runs beside it on the same machine.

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
