# fieldwren-rct

fieldwren-rct is the RPC request-response correlation table of a 400G RPC-offload SmartNIC. The RPC
engine inserts an entry for every call it sends and looks it up when the response arrives; the
block returns exactly one completion for every entry, matched or timed out. It is a two-way cuckoo
hash of 8,192 slots over four bank tiles with a 12-entry displacement stash, a timeout wheel and a
completion merge, built in ASAP7 for 1.05 GHz (952 ps), with the bank tile (`rct_tile`, placed
four times) and the timer and completion partition (`rct_timer`) as hardened partitions under the
top level `rct_top`.

![routed top level](runs/rct_top-final.png)

**Status: both partitions are signed off (SIGNOFF PASS); the block is not.** The twelfth pass mends
one more place where an accepted insert waited in the shell with no due test: the insert skid
buffer took one packet behind an `ECC_INJECT` write that waited for the masked insert, and an insert
there timed out only after the write had gone. The insert port now closes while such a write is in
the shell, and a bench test shows the fault. The pass also mends the top's ECO trim of partition
inputs, which took too many delay cells off the timer's scan inputs. A clean checkout of commit
8846ab2 built every level (the tile and the timer byte for byte the earlier passes' layouts), and
the project's checks ran there. The whole sign-off runs followed one at a time in the same
checkout: the tile's from commit 8846ab2 (the checkout moved to ac6857e during it, whose commits
change only the top's bench), the timer's at ac6857e and the top's at e70e4e3, which adds the
integration notes and signoff/pending. Both partitions ended SIGNOFF PASS with
27 checks passed, and the top's whole run ended SIGNOFF OPEN with 28 passed, open only on its goals (insert rate and die area), which stay listed. The run record *Twelfth pass*
(runs/twelfth-pass.rst) has the runs of this pass, failed ones too, and what was not run;
runs/signoff-excerpts.rst has the verdict lines.

## Targets

Figures come from the whole sign-off runs (runs/signoff.csv; the top's figures are read from its
run's reports) and from make flat-timing, check-budgets, check-targets, scan-sim, reset-sim and
check-layout in the final clean checkout. Figures marked *bench* come from the bench's runs (`make
tb-run` at seeds 1 to 3) at commit ac6857e, whose RTL and bench are those of the final checkout.
The final clean checkout built every layout at commit 8846ab2; the sign-off runs' commits are given
above. runs/index.rst lists the runs.

| target | required | measured | run |
|---|---|---|---|
| clock, SS, 5% OCV, 30 ps | 952 ps | setup +5.9 ps tile, +6.0 ps timer, +9.7 ps top | whole sign-off runs |
| hold at SS and FF | met | +4.2 ps tile, +5.9 ps timer, +10.1 ps top | whole sign-off runs |
| flat timing of the assembly | all targets | SS func setup +10.7 ps, FF hold +5.2 ps; SS, TT and FF pass in both modes; shift setup +460.1 ps at SS with `scan_en` timed | make flat-timing |
| partition budgets in every placed instance | met | 74 of 74 instance groups | make check-budgets |
| lookup rate at 90% load | 1.0 a cycle | 1.0000 at seeds 1, 2 and 3 | bench |
| insert rate at 90% load | 0.5 a cycle | 0.3967 at seed 1, 0.3945 and 0.4055 at seeds 2 and 3 (open; three attempts recorded) | bench |
| lookup latency, uncontended | at most 14 cycles | 13 | bench latency |
| static IR drop | 1% a partition, 2% top | tile 0.57% / 0.95% (VDD / VSS), timer 0.66% / 0.65%, top 0.76% / 0.80% with the partitions' power (337.3 mW) | whole sign-off runs |
| SLVT share | at most 25% | 10.9% tile, 14.4% timer, 20.7% top | make check-targets |
| placed cells | about 290,000 | 317,753 (tile 45,030 four times, timer 40,498, top 97,135) | make check-targets |
| starting utilization | 62% in partitions | tile 62.0%, timer 63.1% | make check-targets |
| outline | about 3:2, long side south | 450.6 x 312.96 um, 1.44:1 | make check-targets |
| die area (goal) | at most 130,000 um2 | 141,020 um2 (open: the strip needs 79.1 um of rows to route) | make check-targets |
| channels between partitions | at most 12 um | 4.20 to 4.22 um | make check-targets |
| pin order, south edge | as specified | 410 pins in order | make check-targets, make check-handoff |
| DRC, LVS | clean | pass at every level | whole sign-off runs |
| equivalence, final netlist to RTL | proved | every level | whole sign-off runs |
| coverage, lines and branches | 90% | tile 100% / 100%, timer 100% / 100%, top 99.87% / 99.84% | whole sign-off runs |
| mutants caught | 26 of 30, 14 of 20 control | tile 26 and 18, timer 28 and 18, top 26 and 18 | whole sign-off runs |
| port register skew (sign-off) | 47.6 ps from the mean | tile 26.7 ps, timer 13.6 ps, top 16.9 ps (functional mode, SS) | whole sign-off runs |
| clock plan | 30 ps | port registers spread 22.7 ps (tile), 23.7 ps (timer) and 21.7 ps (top); partitions' port registers -16.7 to +14.2 ps from the top's mean; tile and timer insertion delays 16.1 ps apart | make check-targets |

The drop figures rest on the assumed SRAM power and on the NIC's bump array as the integration
notes state it; figures that touch the SRAMs and register files rest on their typical-only views
and are estimates.

## What is closed and open

Closed: the sign-off of both partitions (SIGNOFF PASS, in the final checkout); every check of the top's sign-off but its goals, in one whole run on the final layouts (SIGNOFF OPEN, 28 passed); the
fault of the top's RTL of this pass, the insert held in the shell behind a waiting `ECC_INJECT`
write, with a bench test that fails before the mend, and those of the eleventh and ninth passes;
the timer's scan-input budget split (`make check-budgets` meets all 74 instance groups); the lookup
rate of 1.0 at seeds 1 to 3; `scan_en` timed as data in shift mode at every level and held to the
partitions' shift budgets in the top's repairs; CI failing on a nonzero wiring fault count; the
clock plan's 30 ps at the port registers of every level, between the partitions' insertion delays
and between the partitions and the top; the SLVT share of every level; the design specification
with the 3:2 floorplan, power grid, clocking and partition budgets; the interface, the design review
table, the integration notes and the protocol models (`make model`, every run passing on commit
4c16ead); the top-level bench with twelve runs and the partition benches with reference models,
each over its mutant bar; scan shift and four-state reset simulations; flat timing at every corner
and mode; the hand-off views and their pin check.

Open, so the block is not signed off:
- in signoff/pending, the bench at two slots a bucket, which fails 3 of its 12 runs (`make tb-sim`
  at seed 1 on commit 4df346b; run record *Twelfth pass*);
- in signoff/pending with figure and cause, the top's goals: the insert rate (0.3967 against 0.5)
  after three different attempts, limited by the stash's wait for the old deadline from the timer
  (run record *Insert rate*), and the die area (141,020 against 130,000 um2).

Not run or not mended: the top's release run (`--release`), which cannot pass with its goals open. The partitions' release runs were made after their recorded runs in the final checkout: rct_tile SIGNOFF PASS (28 passed) and rct_timer SIGNOFF PASS (28 passed). Six mutants of the top's draw survive with no test, the same six as at the tenth and eleventh passes (run records *Tenth pass* and *Twelfth pass*). The message
model covers no repeated insert together with displacement, and its shell may still hold an insert
in front of a full list or behind an `ECC_INJECT` write, which the RTL no longer does; it was not
rerun. At two slots a bucket the reference model now expects the right ID register, but the whole
bench still fails there: `fatal_counts` assumes four slots, and the `workload` and `timeouts` runs
end with requests outstanding 20,000 cycles after the test stopped sending, which was not analysed.
The trim of partition inputs reads each chain's delays once, so a cell whose delay grows when its
neighbour comes out is not seen; its 8 ps margin covered that on this layout. The reworked
`lookup_behind_held_config` passes on the RTL before the eleventh pass's mend too. The other
weaknesses of the ninth pass's RTL listed in its run record stand. CI (`.ci/run` in a fresh clone with an empty HOME)
was rehearsed at commit 02d35f8, beside the top's sign-off run: 10 of 10 steps passed in 1,770 s.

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
