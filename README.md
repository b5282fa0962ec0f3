# fieldwren-rct

fieldwren-rct is the RPC request-response correlation table of a 400G RPC-offload SmartNIC. The RPC
engine inserts an entry for every call it sends and looks it up when the response arrives; the
block returns exactly one completion for every entry, matched or timed out. It is a two-way cuckoo
hash of 8,192 slots over four bank tiles with a 12-entry displacement stash, a timeout wheel and a
completion merge, built in ASAP7 for 1.05 GHz (952 ps), with the bank tile (`rct_tile`, placed
four times) and the timer and completion partition (`rct_timer`) as hardened partitions under the
top level `rct_top`.

![routed top level](runs/rct_top-final.png)

**Status: both partitions are signed off (SIGNOFF PASS); the block is not.** The tenth pass laid
every level out again in a clean checkout of commit 31b035e (eight threads), and the project's
checks and the top's whole sign-off ran there at commit 6c780c0 (the commits between change only
signoff/pending). The top's run ended SIGNOFF FAIL with 27 checks passed: its `levels` check found
no run of the partitions' own in that checkout, since those followed the top's run, and without
them its power and drop counted the partitions at 0 mW. Its goals (insert rate and die area) stay
open and listed. The partitions' whole runs then followed in the same checkout, both SIGNOFF PASS
with 27 passed and the same figures as their earlier runs on the same layouts, and a run of the
top's `levels`, `power` and `ir` checks alone (`--only`, SIGNOFF PARTIAL) passed all three with the
partitions' power. So every check of the top has passed on the final layouts, but in two runs, not
in one whole run. The same top configuration on the ninth pass's layouts,
with the partitions' runs beside it, ended SIGNOFF OPEN with 28 passed (open only on its goals), so
the shift-mode exceptions audit now finishes within its time. This pass delays the timer's clock
root so that the partitions' insertion delays agree to 16.1 ps, reads a partition input inside the
partition in the flat budget check, holds each partition's `scan_en` to its shift budget in the
top's repairs, moves super-low cells back to the low threshold where setup allows, brings the
message model and the integration notes up to date, and adds three bench tests for surviving
mutants. The run record *Tenth pass* (runs/tenth-pass.rst) has the runs of this pass, failed ones
too, and what was not run; runs/signoff-excerpts.rst has the verdict lines.

## Targets

Figures come from the whole sign-off runs (runs/signoff.csv; the top's figures are read from its
run's reports) and from make flat-timing, check-budgets, check-targets, scan-sim, reset-sim and
check-layout in the final clean checkout. Figures marked *bench* come from the bench's workload runs
(`make tb-run` at seeds 1 to 3) at commit 7e77ef3, whose RTL is that of the final checkout.
runs/index.rst lists the runs.

| target | required | measured | run |
|---|---|---|---|
| clock, SS, 5% OCV, 30 ps | 952 ps | setup +5.9 ps tile, +6.0 ps timer, +18.2 ps top | whole sign-off runs |
| hold at SS and FF | met | +4.2 ps tile, +5.9 ps timer, +7.0 ps top | whole sign-off runs |
| flat timing of the assembly | all targets | SS func setup +12.3 ps, FF hold +5.2 ps; SS, TT and FF pass in both modes; shift setup +634.1 ps at SS with `scan_en` timed | make flat-timing |
| partition budgets in every placed instance | met | 74 of 74 instance groups, scan inputs and `scan_en` included | make check-budgets |
| lookup rate at 90% load | 1.0 a cycle | 1.0000 at seeds 1, 2 and 3 | bench |
| insert rate at 90% load | 0.5 a cycle | 0.4042 at seed 1, 0.3975 and 0.3940 at seeds 2 and 3 (open; three attempts recorded) | bench |
| lookup latency, uncontended | at most 14 cycles | 13 | bench latency |
| static IR drop | 1% a partition, 2% top | tile 0.57% / 0.95% (VDD / VSS), timer 0.66% / 0.65%, top 0.81% / 0.86% with the partitions' power (336.98 mW; the `--only` run) | whole sign-off runs |
| SLVT share | at most 25% | 10.9% tile, 14.4% timer, 21.0% top | make check-targets |
| placed cells | about 290,000 | 320,432 (tile 45,030 four times, timer 40,498, top 99,814) | make check-targets |
| starting utilization | 62% in partitions | tile 62.0%, timer 63.1% | make check-targets |
| outline | about 3:2, long side south | 450.6 x 312.96 um, 1.44:1 | make check-targets |
| die area (goal) | at most 130,000 um2 | 141,020 um2 (open: the strip needs 79.1 um of rows to route) | make check-targets |
| channels between partitions | at most 12 um | 4.20 to 4.22 um | make check-targets |
| pin order, south edge | as specified | 410 pins in order | make check-targets, make check-handoff |
| DRC, LVS | clean | pass at every level | whole sign-off runs |
| equivalence, final netlist to RTL | proved | every level | whole sign-off runs |
| coverage, lines and branches | 90% | tile 100% / 100%, timer 100% / 100%, top 99.87% / 99.84% | whole sign-off runs |
| mutants caught | 26 of 30, 14 of 20 control | tile 26 and 18, timer 28 and 18, top 26 and 18 | whole sign-off runs |
| port register skew (sign-off) | 47.6 ps from the mean | tile 26.7 ps, timer 13.6 ps, top 11.7 ps (functional mode, SS) | whole sign-off runs |
| clock plan | 30 ps | port registers spread 22.7 ps (tile), 23.7 ps (timer) and 16.9 ps (top); partitions' port registers -14.6 to +22.6 ps from the top's mean; tile and timer insertion delays 16.1 ps apart | make check-targets |

The drop figures rest on the assumed SRAM power and on the NIC's bump array as the integration
notes state it; figures that touch the SRAMs and register files rest on their typical-only views
and are estimates.

## What is closed and open

Closed: the sign-off of both partitions (SIGNOFF PASS, in the final checkout); every check of the
top's sign-off but its goals, in the two runs above; the nine faults of the top's RTL found at its ports at the ninth pass,
each with a bench test (run record *Ninth pass*); the lookup rate of 1.0 at seeds 1 to 3; `scan_en`
timed as data in shift mode at every level and held to the partitions' shift budgets in the top's
repairs; CI failing on a nonzero wiring fault count; the clock plan's 30 ps at the port registers
of every level, between the partitions' insertion delays and between the partitions and the top;
every partition budget split in the flat timing; the SLVT share of every level; the design
specification with the 3:2 floorplan, power grid, clocking and partition budgets; the interface,
the design review table, the integration notes (figures of these layouts) and the protocol models
(`make model`, every run passing on commit 4c16ead); the top-level bench with twelve runs and the
partition benches with reference models, each over its mutant bar; scan shift and four-state reset
simulations; flat timing at every corner and mode; the hand-off views and their pin check.

Open, so the block is not signed off:
- one whole run of the top that ends OPEN on the final layouts: its whole run failed `levels`, and
  `levels`, `power` and `ir` passed in a run of their own after the partitions' runs;
- in signoff/pending with figure and cause, the top's goals: the insert rate (0.4042 against 0.5)
  after three different attempts, limited by the stash's wait for the old deadline from the timer
  (run record *Insert rate*), and the die area (141,020 against 130,000 um2).

Not run or not mended: the release runs (`--release`) of every level. Six mutants of the top's
draw survive with no test. Three change nothing that the documents fix at the ports;
two (the tile's victim counter held at its reset value, and a tile's order of expiry and probe)
break the specification inside a tile without a sign at the ports; and the table B lock compare of
the in-flight list's next find, which the `stash` run caught by chance at the ninth pass, survives
since that run's stimulus changed (run record *Tenth pass*). The message model covers no repeated
insert together with displacement. The weaknesses of the ninth pass's RTL listed in its run record
stand; among them, an insert held in the shell behind a full in-flight list has its timeout judged
only once it enters the list. CI (`.ci/run` in a fresh clone with an empty HOME) passed at commit
284a2af, 10 steps in 4,101 s beside the sign-off runs; the later commits change the message model,
documents and records.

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
