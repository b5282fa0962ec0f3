# fieldwren-rct

fieldwren-rct is the RPC request-response correlation table of a 400G RPC-offload SmartNIC. The RPC
engine inserts an entry for every call it sends and looks it up when the response arrives; the
block returns exactly one completion for every entry, matched or timed out. It is a two-way cuckoo
hash of 8,192 slots over four bank tiles with a 12-entry displacement stash, a timeout wheel and a
completion merge, built in ASAP7 for 1.05 GHz (952 ps), with the bank tile (`rct_tile`, placed
four times) and the timer and completion partition (`rct_timer`) as hardened partitions under the
top level `rct_top`.

![routed top level](runs/rct_top-final.png)

**Status: not signed off.** Every level is routed to GDS with no router violation and met setup and
hold, and every level has had a whole sign-off run. The open items are listed in signoff/pending
with their figures. The RTL is not frozen yet.

## Targets

Layout figures come from the CI flow (`make flow-ci layout`) and the whole sign-off runs on the
layouts of commit 22c72f5; bench figures from the same commit. runs/index.rst lists the runs.

| target | required | measured | run |
|---|---|---|---|
| clock, SS, 5% OCV, 30 ps | 952 ps | sign-off setup +19.4 ps tile, +1.1 ps timer; flow +40.4 ps top | whole runs, runs/first-routing.rst |
| hold at FF | met | +6.8 ps tile, +7.7 ps timer; flow +10.1 ps top | whole runs |
| flat timing of the assembly | all targets | setup +29.6 ps (SS), hold +7.3 ps (FF), both modes pass | make flat-timing |
| lookup rate at 90% load | 1.0 a cycle | 0.9978 (open) | bench workload |
| insert rate at 90% load | 0.5 a cycle | 0.416 (open) | bench workload |
| lookup latency, uncontended | at most 14 cycles | 13 | bench latency |
| static IR drop | 1% a partition, 2% top | tile 0.92%, timer 2.65% (open), top 13.7% (open) | whole runs |
| SLVT share | at most 25% | 5.8% tile, 8.2% timer, 6.2% top | make check-targets |
| starting utilization | 62% in partitions | tile 55.3%, timer 47.3% (open) | make check-targets |
| channels between partitions | at most 12 um | 4.20 to 11.90 um | make check-targets |
| pin order, south edge | as specified | 410 pins in order | make check-targets |
| router violations | none | 0 at every level | check-layout |
| equivalence, final netlist to RTL | proved | every level | make equiv |

## What is closed and open

Closed: specification, interface and review table (doc/), protocol models with every
counterexample checked against the RTL (doc/model_findings.rst), the full RTL, the bench with twelve
runs and directed tests for every counterexample, scan shift and four-state reset simulations
(`make scan-sim reset-sim`), the flow through routing, fill, GDS and partition views at every
level, flat timing, and the first whole sign-off run of every level.

Open, each in signoff/pending: the timeouts run of the bench (timeouts up to 3,058 cycles late
under load), which also stops the coverage and mutant checks; the throughput goals; static drop in
the timer and at the top; the starting utilization of both partitions (outlines enlarged for
routing); three clock-plan figures of the project's own checks; reserved input bits not yet allowed
at the top; and the checks of the top's whole run that had not finished. The RTL freeze is not
declared. Known weaknesses: the `random` run fails at some other seeds (a lookup held back by
completion backpressure while its entry times out, and the bench's own window for repeated
inserts), and the stale-expiry test does not reach the race of its counterexample.

## Use

    make ci          # what CI runs: lock, design and bench checks, flow through routing, early checks, equivalence
    make signoff     # every level to GDS and its whole sign-off run, then the project's checks
    make model       # the protocol models (outside CI; needs the rumur package)
    make tb-run      # the bench alone

The project needs the installed `signoff` command (the sign-off of every level; only SIGNOFF PASS
is signed off), OpenROAD, Verilator and the ASAP7 platform of the flow scripts. The synthesis,
layout, simulation and equivalence tools and the steps each runs are in tools/README.rst.
