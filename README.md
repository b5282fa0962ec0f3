# fieldwren-rct

fieldwren-rct is the RPC request-response correlation table of a 400G RPC-offload SmartNIC. The RPC
engine inserts an entry for every call it sends and looks it up when the response arrives; the
block returns exactly one completion for every entry, matched or timed out. It is a two-way cuckoo
hash of 8,192 slots over four bank tiles with a 12-entry displacement stash, a timeout wheel and a
completion merge, built in ASAP7 for 1.05 GHz (952 ps), with the bank tile (`rct_tile`, placed
four times) and the timer and completion partition (`rct_timer`) as hardened partitions under the
top level `rct_top`.

![placed top level](runs/rct_top-place.png)

**Status: not signed off.** The RTL, bench and flow are complete through placement at every level.
Clock trees at the top, routing, GDS and the whole sign-off runs are not done yet.

## Targets

Figures from commit 1481f7f (runs/index.rst has the runs that gave them).

| target | required | measured | run |
|---|---|---|---|
| clock | 952 ps at SS, 5% OCV, 30 ps | placed WNS 0 at every level (ideal clocks) | CI flow, runs/index.rst |
| lookup rate at 90% load | 1.0 a cycle | 0.9935 (open) | bench workload |
| insert rate at 90% load | 0.5 a cycle | 0.393 (open) | bench workload |
| lookup latency, uncontended | at most 14 cycles | 13 | bench latency |
| SLVT share | at most 25% | 6 to 9% at placement | CI flow |
| starting utilization | 62% in partitions | tile 63.5%, timer 63.3% | CI flow |
| channels between partitions | at most 12 um | 4.2 to 6.5 um | check_floorplan |
| pin order, south edge | as specified | passes | check_floorplan |
| static IR drop | 3% | not measured yet | - |
| flat timing of both levels | all targets | not run yet | - |

## What is closed and open

Closed: specification (doc/specification.rst, doc/interface.rst), review table
(doc/design_review.rst), protocol models (doc/model_findings.rst, `make model`), full RTL of every
unit, the bench with ten runs that all pass, constraints by mode, the flow through placement at every
level with scan, and the early sign-off checks.

Open: six counterexamples of the protocol models (doc/model_findings.rst, numbers 2 to 7) not yet checked against the RTL or turned into bench tests; the throughput goals above; clock tree of the top, routing, GDS, abstracts and whole sign-off
at every level (each listed in signoff/pending); flat timing; IR drop; coverage and mutants in CI
(mutants wait for a first landing with a clean bench); the die outline is not frozen (the measured
cell counts give 510 x 238 um, not 3:2).

## Use

    make ci          # what CI runs: lock, design and bench checks, flow through placement, early checks
    make model       # the protocol models (outside CI; needs the rumur package)
    make tb-run      # the bench alone

The project needs the installed `signoff` command (the sign-off of every level; only SIGNOFF PASS
is signed off), OpenROAD, Verilator and the ASAP7 platform of the flow scripts. The synthesis,
layout, simulation and equivalence tools and the steps each runs are in tools/README.rst.
