# fieldwren-rct

fieldwren-rct is the RPC request-response correlation table of a 400G RPC-offload SmartNIC. The RPC
engine inserts an entry for every call it sends and looks it up when the response arrives; the
block returns exactly one completion for every entry, matched or timed out. It is a two-way cuckoo
hash of 8,192 slots over four bank tiles with a 12-entry displacement stash, a timeout wheel and a
completion merge, built in ASAP7 for 1.05 GHz (952 ps), with the bank tile (`rct_tile`, placed
four times) and the timer and completion partition (`rct_timer`) as hardened partitions under the
top level `rct_top`.

![routed top level](runs/rct_top-final.png)

**Status: both partitions are signed off (SIGNOFF PASS); the block is not.** One `make signoff`
in a clean checkout of commit 0a48c6a laid every level out from scratch on the 3:2 floorplan
(partitions side by side along the north edge, the top's logic in a strip along the south edge),
ran each level's whole sign-off with `--record` and then the project's own checks: `rct_tile`
SIGNOFF PASS with 27 checks passed, `rct_timer` SIGNOFF PASS with 27 passed, and `rct_top`
SIGNOFF OPEN with 28 passed, open only on its two listed goals (insert rate and die area); its levels check passes. Every one of the project's own checks in that run passed (flat timing, check-budgets, check-targets with nothing listed, scan-sim, reset-sim). Since this pass the first ECO round brings each level's port registers into one clock
window on the extracted wires, so the clock plan's 30 ps now holds at every level (tile 22.2 ps,
timer 27.7 ps, top 21.2 ps). runs/eighth-pass.rst has the runs of this pass, failed ones too, and
the weaknesses found and not mended; runs/signoff-excerpts.rst has the verdict lines.

## Targets

Figures come from that clean checkout (eight threads for the layout): the whole sign-off runs
(runs/signoff.csv, recorded by those runs), and make flat-timing, check-budgets, check-targets,
check-floorplan, scan-sim and reset-sim on the same layouts. Figures marked *bench* come from the
bench's workload runs (`make tb-run` at seeds 1 to 3) at commit b90aae8, whose RTL is that of
0a48c6a. runs/index.rst lists the runs.

| target | required | measured | run |
|---|---|---|---|
| clock, SS, 5% OCV, 30 ps | 952 ps | setup +6.3 ps tile, +8.3 ps timer, +18.3 ps top | whole sign-off runs |
| hold at SS and FF | met | +4.1 ps tile, +3.9 ps timer, +9.9 ps top | whole sign-off runs |
| flat timing of the assembly | all targets | SS func setup +6.0 ps, FF hold +5.3 ps; SS, TT and FF pass in both modes | make flat-timing |
| partition budgets in every placed instance | met | 69 of 69 instance groups pass | make check-budgets |
| lookup rate at 90% load | 1.0 a cycle | 1.0000 at seeds 1 and 2; 0.9998 at seed 3 (open) | bench |
| insert rate at 90% load | 0.5 a cycle | 0.4195 at seed 1, 0.4025 and 0.4012 at seeds 2 and 3 (open; three attempts recorded) | bench |
| lookup latency, uncontended | at most 14 cycles | 13 | bench latency |
| static IR drop | 1% a partition, 2% top | tile 0.68% / 0.98% (VDD / VSS), timer 0.66% / 0.65%, top 0.78% / 0.82% with the partitions' power (335 mW) | whole sign-off runs |
| SLVT share | at most 25% | 10.3% tile, 14.6% timer, 15.3% top | make check-floorplan |
| placed cells | about 290,000 | 311,214 (tile 44,851 four times, timer 40,594, top 91,216, taps included) | make check-floorplan |
| starting utilization | 62% in partitions | tile 62.0%, timer 63.1% | make check-floorplan |
| outline | about 3:2, long side south | 450.6 x 312.96 um, 1.44:1 | make check-floorplan |
| die area (goal) | at most 130,000 um2 | 141,020 um2 (open: the strip needs 79.1 um of rows to route) | make check-floorplan |
| channels between partitions | at most 12 um | 4.20 to 4.22 um | make check-floorplan |
| pin order, south edge | as specified | 410 pins in order | make check-floorplan |
| DRC, LVS | clean | pass at every level | whole sign-off runs |
| equivalence, final netlist to RTL | proved | every level | whole sign-off runs |
| coverage, lines and branches | 90% | tile 100% / 100%, timer 100% / 100%, top 99.86% / 99.83% | whole sign-off runs |
| mutants caught | 26 of 30, 14 of 20 control | tile 26 and 18, timer 28 and 18, top 26 and 16 | whole sign-off runs |
| port register skew (sign-off) | 47.6 ps from the mean | tile 18.7 ps, timer 19.7 ps, top 13.3 ps | whole sign-off runs |
| clock plan | 30 ps | port registers spread 22.2 ps (tile), 27.7 ps (timer) and 21.2 ps (top); tile and timer insertion delays 26.2 ps apart; partitions' port registers +3.2 to +10.3 ps from the top's mean | make check-targets |

The drop figures rest on the assumed SRAM power and on the NIC's bump array as doc/integration.rst
states it; figures that touch the SRAMs and register files rest on their typical-only views and
are estimates.

## What is closed and open

Closed: the sign-off of both partitions (SIGNOFF PASS); the clock plan's 30 ps at the port
registers of every level, through the ECO round's port clock step (runs/eighth-pass.rst); lookups
that take an older insert of their key held in the shell, and puts that leave their channel in the
lookup's cycle no longer holding it, with the message model now carrying the update channel and
the holds of ordering rule 1; the top's ECO round taking hold cells off partition inputs where they
overshoot; the port budgets' reference register chosen on wires at every stage of the flow; the
partition budgets in every placed instance; the partitions' clock arrival against the top's
registers; the specification with the 3:2 floorplan, power grid, clocking and the partition budgets
(doc/specification.rst); the interface and review table; the protocol models (`make model`); the
integration notes and release page of release 1.0 (doc/integration.rst and doc/release-1.0.rst,
which describe the layouts of commit 23a6f8e, not this pass's); the top-level bench with twelve runs
and the partition benches with reference models, each over its mutant bar; scan shift and
four-state reset simulations; flat timing at every corner and mode; one `make signoff` from a clean
checkout of the final design.

Open, each in signoff/pending with its figure and cause, so the block is not signed off:
- the top's goals: the insert rate (0.4195 against 0.5) after three different attempts, limited
  by the stash's wait for the old deadline from the timer (run record *Insert rate*), and the die
  area (141,020 against 130,000 um2);
- the lookup rate at seed 3 (0.9998 against 1.0), one lookup held by a put of its key that its tile
  backpressures.

`make handoff` with `make check-handoff` ran in the same clean checkout after the recorded runs: 11
of 11 checks, 410 pins in order on the south edge. The partitions' release runs (`--release`) in the same checkout gave SIGNOFF PASS with 28 checks passed each. The top's release run was not made on these layouts; on those of commit 23a6f8e it gave SIGNOFF FAIL on its two goals only, which a release run cannot leave open.
CI (`.ci/run` in a fresh clone with an empty HOME) passed all 10 steps in 28.6 minutes (1,716 s)
at commit 0a48c6a, with the clean-checkout run beside it on the same machine, and in 17.6 minutes
(1,056 s) at commit d8c49c6 with the machine otherwise idle.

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
