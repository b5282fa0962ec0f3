# fieldwren-rct

fieldwren-rct is the RPC request-response correlation table of a 400G RPC-offload SmartNIC. The RPC
engine inserts an entry for every call it sends and looks it up when the response arrives; the
block returns exactly one completion for every entry, matched or timed out. It is a two-way cuckoo
hash of 8,192 slots over four bank tiles with a 12-entry displacement stash, a timeout wheel and a
completion merge, built in ASAP7 for 1.05 GHz (952 ps), with the bank tile (`rct_tile`, placed
four times) and the timer and completion partition (`rct_timer`) as hardened partitions under the
top level `rct_top`.

![routed top level](runs/rct_top-final.png)

**Status: not signed off.** Every level is routed to GDS with no router violation, meets setup and
hold at sign-off, and has had a whole sign-off run on its final layout. The partitions' runs end
with the mutant check below its bar (and the tile's with one stale pending row, since removed), and
the top's run had passed every check but DRC and mutants, still running, when this was written
(runs/second-pass.rst). The RTL is frozen at commit 8961ac9.

## Targets

Figures come from the layouts built from the files of commit c72cdbc (the CI flow, `make layout`),
from the whole sign-off runs on them (runs/second-pass.rst, runs/signoff.csv) and from the
project's own scripts on the same layouts. runs/index.rst lists the runs.

| target | required | measured | run |
|---|---|---|---|
| clock, SS, 5% OCV, 30 ps | 952 ps | setup +15.8 ps tile, +10.1 ps timer, +39.5 ps top | whole sign-off runs |
| hold at FF | met | +8.4 ps tile, +7.0 ps timer, +8.2 ps top | whole sign-off runs |
| flat timing of the assembly | all targets | setup +30.4 ps (SS), hold +7.5 ps (FF), SS, TT and FF pass in both modes | make flat-timing |
| partition budgets in every placed instance | met | 45 of 49 instance groups; the top's wires into u_tile_a1 and u_timer -65.7 and -75.7 ps, u_tile_b0 scan hold -2.0 ps (open) | make check-budgets |
| hand-off abstract against the pin table | as specified | 410 pins in order, south edge, M5 and M7 | make check-handoff |
| lookup rate at 90% load | 1.0 a cycle | 0.9978 (open) | bench workload |
| insert rate at 90% load | 0.5 a cycle | 0.416 (open) | bench workload |
| lookup latency, uncontended | at most 14 cycles | 13 | bench latency |
| static IR drop, VDD / VSS | 1% a partition, 2% top | tile 0.87 / 0.93%, timer 0.69 / 0.78%, top 1.06 / 1.05% | whole sign-off runs |
| SLVT share | at most 25% | 9.1% tile, 9.1% timer, 7.0% top | make check-targets |
| starting utilization | 62% in partitions | tile 55.3%, timer 47.3% (open) | make check-targets |
| outline | about 3:2, long side south | 520.56 x 254.88 um, 2.04:1 (open) | make check-targets |
| channels between partitions | at most 12 um | 4.20 to 11.90 um | make check-targets |
| pin order, south edge | as specified | 410 pins in order | make check-targets |
| router violations, DRC | none | 0 at every level; sign-off DRC 0 in the partitions, top not finished (open) | check-layout, whole runs |
| equivalence, final netlist to RTL | proved | every level | make equiv |
| coverage, lines and branches | 90% | 99.8% or more at every level | whole runs |
| mutants caught | 26 of 30, 14 of 20 control | tile 23 and 16, timer 24 and 17, top 24 and 15 (open) | whole runs |

The drop figures rest on the assumed SRAM power and on the NIC's bump array as doc/integration.rst
states it; figures that touch the SRAMs and register files rest on their typical-only views and
are estimates.

## What is closed and open

Closed: specification with floorplan, power grid, clocking, partition budgets and the outline at
62% (doc/specification.rst), interface and review table, integration notes, protocol models, the
full RTL (frozen), the bench with twelve runs passing at every seed tried, coverage and equivalence
at every level, scan shift and four-state reset simulations (`make scan-sim reset-sim`), the flow
through routing, fill, GDS and views at every level, the hand-off views (`make handoff`), static
drop at every level, flat timing at every corner, and whole sign-off runs of every level.
doc/integration.rst is written for the NIC's integrators, and doc/release-1.0.rst gives the state
of the release.

Open, each in signoff/pending with its figure and cause: the top's wires into two partitions and
one scan input, which miss their budgets while the whole paths pass (runs/flat-timing.rst); the
mutant checks (below 26 of 30 at every level); one directed test that the RTL fails (`insert_behind_lookup`, run by `make tb-open`:
an insert can pass an older lookup of its key that waits in front of the dispatcher, review finding
B4); the throughput goals; the starting utilization of both partitions (outlines enlarged for
routing); the die's aspect; two clock-plan figures of the project's own checks; and the top's
levels check, which needs both partitions at PASS.

## Use

    make ci          # what CI runs: lock, design, bench, coverage and mutant checks, flow through routing, early checks, equivalence
    make signoff     # every level to GDS and its whole sign-off run, then the project's checks
    make handoff     # the block's GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff, and their pin check
    make flat-timing # the assembled block timed flat; make check-budgets holds the partitions to their budgets on it
    make model       # the protocol models (outside CI; needs the rumur package)
    make tb-run      # the bench alone; make tb-open runs the directed test that the RTL fails

The project needs the installed `signoff` command (the sign-off of every level; only SIGNOFF PASS
is signed off), OpenROAD, Verilator and the ASAP7 platform of the flow scripts. The synthesis,
layout, simulation and equivalence tools and the steps each runs are in tools/README.rst.
