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
in a clean checkout laid every level out from scratch on the 3:2 floorplan (partitions side by side
along the north edge, the top's logic in a strip along the south edge), ran each level's whole
sign-off with `--record` and then the project's own checks: `rct_tile` SIGNOFF PASS with 27 checks
passed, `rct_timer` SIGNOFF PASS with 27 passed, and `rct_top` SIGNOFF FAIL with 24 passed: its exceptions audit of shift mode had not finished
after 60 minutes, so the exceptions, constrained, clocks and sdc checks timed out, and its two goals
stay open (insert rate and die area). The top's configuration now allows twice the time (patience
6); those four checks were not run again. The checkout was at commit 6f52e4e for the
layouts and the partitions' sign-off runs, at commit 537adb7 when the top's sign-off run began, and
at commit 64316fd for the project's checks, which `make signoff` ran after the top's run; the commits between them change the top-level bench
(a test added after the mutant step of a CI rehearsal), signoff/pending, documents and records,
and no layout input. This pass repairs nine faults of the
top's RTL found at its ports (lookups meeting a displaced entry or a waiting hinted put, inserts
after the lookup that consumes their key, lookups behind a held insert, inserts waiting in the
in-flight list without a timeout, the tick at acceptance, the lookup rate with ticks, the ECC
injection mask, the ports in reset), each with its own bench test, times `scan_en` in shift mode at
every level, and makes CI fail on wiring faults. The run record *Ninth pass* (runs/ninth-pass.rst)
has the faults, tests, mends and runs of this pass, failed ones too, and the weaknesses found and
not mended; runs/signoff-excerpts.rst has the verdict lines.

## Targets

Figures come from that clean checkout (eight threads for the layout): the whole sign-off runs
(runs/signoff.csv, recorded by the partitions' runs; the top's figures are read from its run's
reports, and its 14 figures are recorded too), and make flat-timing, check-budgets, check-targets,
scan-sim, reset-sim and check-layout on the same layouts. Figures marked *bench* come from the
bench's workload runs (`make tb-run` at seeds 1 to 3) at commit 7e77ef3, whose RTL is that of the
clean checkout. runs/index.rst lists the runs.

| target | required | measured | run |
|---|---|---|---|
| clock, SS, 5% OCV, 30 ps | 952 ps | setup +5.9 ps tile, +13.7 ps timer, +13.7 ps top | whole sign-off runs |
| hold at SS and FF | met | +4.2 ps tile, +4.6 ps timer, +6.0 ps top | whole sign-off runs |
| flat timing of the assembly | all targets | SS func setup +10.7 ps, FF hold +5.2 ps; SS, TT and FF pass in both modes; shift setup +660.7 ps at SS with `scan_en` timed | make flat-timing |
| partition budgets in every placed instance | met | 68 of 74 instance groups pass; the six scan-input groups of `u_tile_a1`, `u_tile_b1` and `u_timer` miss their split (listed), while their whole paths meet setup and hold | make check-budgets |
| lookup rate at 90% load | 1.0 a cycle | 1.0000 at seeds 1, 2 and 3 | bench |
| insert rate at 90% load | 0.5 a cycle | 0.4042 at seed 1, 0.3975 and 0.3940 at seeds 2 and 3 (open; three attempts recorded) | bench |
| lookup latency, uncontended | at most 14 cycles | 13 | bench latency |
| static IR drop | 1% a partition, 2% top | tile 0.57% / 0.95% (VDD / VSS), timer 0.66% / 0.65%, top 0.80% / 0.92% with the partitions' power (337.8 mW) | whole sign-off runs |
| SLVT share | at most 25% | 10.9% tile, 12.8% timer, 24.0% top | make check-targets (final layouts) |
| placed cells | about 290,000 | 317,872 (tile 45,030 four times, timer 41,114, top 96,638) | make check-targets (final layouts) |
| starting utilization | 62% in partitions | tile 62.0%, timer 63.1% | make check-targets (final layouts) |
| outline | about 3:2, long side south | 450.6 x 312.96 um, 1.44:1 | make check-targets (final layouts) |
| die area (goal) | at most 130,000 um2 | 141,020 um2 (open: the strip needs 79.1 um of rows to route) | make check-targets (final layouts) |
| channels between partitions | at most 12 um | 4.20 to 4.22 um | make check-targets (final layouts) |
| pin order, south edge | as specified | 410 pins in order | make check-targets (final layouts) |
| DRC, LVS | clean | pass at every level | whole sign-off runs |
| equivalence, final netlist to RTL | proved | every level | whole sign-off runs |
| coverage, lines and branches | 90% | tile 100% / 100%, timer 100% / 100%, top 99.87% / 99.84% | whole sign-off runs |
| mutants caught | 26 of 30, 14 of 20 control | tile 26 and 18, timer 28 and 18, top 26 and 16 | whole sign-off runs |
| port register skew (sign-off) | 47.6 ps from the mean | tile 26.7 ps, timer 18.4 ps; top not run (its clocks check timed out) | whole sign-off runs |
| clock plan | 30 ps | port registers spread 22.7 ps (tile), 27.0 ps (timer) and 21.1 ps (top); partitions' port registers +6.3 to +21.5 ps from the top's mean; tile and timer insertion delays 45.9 ps apart (open, listed) | make check-targets |

The drop figures rest on the assumed SRAM power and on the NIC's bump array as the integration
notes state it; figures that touch the SRAMs and register files rest on their typical-only views
and are estimates.

## What is closed and open

Closed: the sign-off of both partitions (SIGNOFF PASS); the nine faults of the top's RTL found at
its ports, each mended at its cause with a bench test that fails on the RTL of commit 16dd6cf and
passes now (run record *Ninth pass*); the lookup rate of 1.0 at seeds 1 to 3; `scan_en` timed as
data in shift mode at every level, in the flow's repairs and in the partitions' views, with its
window at the block's pin in the integration notes; CI failing on a nonzero wiring fault count and
the final extraction refusing faults; the clock plan's 30 ps at the port registers of every level,
through the ECO round's port clock step (each level's own port registers); the partitions' clock
arrival against the top's registers; the design specification with the 3:2
floorplan, power grid, clocking and partition budgets; the interface, the design review table and
the protocol models (`make model`); the top-level bench with twelve runs and the partition benches
with reference models, each over its mutant bar; scan shift and four-state reset simulations; flat
timing at every corner and mode; one `make signoff` from a clean checkout of the final design.

Open, so the block is not signed off: the top's exceptions, constrained, clocks and sdc checks,
which timed out on these layouts (run record *Ninth pass*), and, each in signoff/pending with its
figure and cause:
- the top's goals: the insert rate (0.4042 against 0.5) after three different attempts, limited
  by the stash's wait for the old deadline from the timer (run record *Insert rate*), and the die
  area (141,020 against 130,000 um2);
- the clock plan's 30 ps between the partitions' insertion delays: the timer's port registers sit
  45.9 ps before the tile's, since the timer's port clock step runs one round in its full rows;
- the split of the scan-input budget at three partition instances (six groups of make
  check-budgets), where the whole paths meet setup and hold.

Not run on these layouts: the release runs (`--release`) of every level and `make handoff` with
`make check-handoff`. `make model` was not run this pass; the message model leaves out repeated
inserts together with displacement and two lookups of a key together with a mover's put, which are
two of the repaired faults. The integration notes take their port slacks and the `scan_en` window
from these layouts and their other figures from the layouts of commit 23a6f8e, which the release
notes of release 1.0 describe too. No ECO script or metal patch of an earlier layout is kept, since
`make signoff` rebuilds every layout. The weaknesses found and not mended are listed in the run
record *Ninth pass*; among them, an insert held in the shell behind a full in-flight list has its
timeout judged only once it enters the list.
CI (`.ci/run` in a fresh clone with an empty HOME) was rehearsed at commit 6f52e4e: the partitions'
function steps passed and the top's failed on its mutant step (25 of 30 caught), which the test of
commit 537adb7 mends (26 of 30 in the top's sign-off run). That rehearsal was stopped during its
flow step to free the cores for the sign-off runs, and no full rehearsal followed; `make
check-layout` passed 7 of 7 at every level on the clean checkout's layouts.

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
