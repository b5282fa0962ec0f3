Twelfth pass: the insert port closes behind an ECC_INJECT write, and the trim of partition inputs counts its removals
=====================================================================================================================

One more place was found where an accepted insert could wait in the shell with no due test. A write
to ``ECC_INJECT`` waits at the head of the insert stream while the insert that carries the previous
mask is owed, and the insert skid buffer's ready is registered, so the buffer took one more packet
behind such a write before ``ins_ready`` fell. An insert there was judged only once it entered the
in-flight list, after the write had gone, and with a full bucket pair and a parked stash the masked
insert can be owed until its own deadline. This pass closes the insert port behind such a write,
adds a bench test, mends the top's ECO trim of partition inputs that the previous pass listed, lays
every level out again in a clean checkout and runs every level's whole sign-off.

The insert behind a waiting ECC_INJECT write
--------------------------------------------

With ``CLASS 0`` at 1,500 ticks and ``CLASS 1`` at 2, a tick every 16 cycles, 2 x SLOTS_PER_BUCKET +
12 keys of one bucket pair fill the pair and park twelve chains in the stash. Then ``ECC_INJECT``,
one more key of the pair (k1, which carries the mask and waits in the list for a stash entry), a
second ``ECC_INJECT`` write and a class 1 insert k2 into other buckets were offered back to back.
The second write waited at the head of the stream, as the interface says, but k2 had already been
taken into the spare register behind it. On the eleventh pass's RTL k2 timed out only once the
parked entries had timed out, k1 had been placed and the write had gone, thousands of cycles after
its deadline tick (the bench test below).

The port hold of the eleventh pass counts the list's free entries and does not see this wait. We
considered a due test for the held insert, but a held insert has sent no finds and cannot tell a
repeat of a live key (the eleventh pass's first attempt failed on exactly that), and the interface
already lets the write hold every packet behind it. So the ingress now closes the port while a write
to ``ECC_INJECT`` is taken or held in the skid buffer (commit ff06808). The address is decoded at the
pins for the cycle of acceptance, since the ready is registered, and from the skid entries after
that. ``ins_ready`` falls at the edge that accepts the write and rises at the edge after the one
at which the write leaves the shell, so a write that does not wait costs the stream two cycles (a
scratch simulation of the ingress alone showed the write accepted at one edge, taken by the
configuration unit at the next, and the next insert accepted two edges after that). The workload sends no
``ECC_INJECT`` write, and its figures are unchanged at every seed (below).

We read the ingress for other packets that an insert can wait behind in the shell. A ``STATUS`` or
other register read waits for its reply to leave on the completion port, a configuration packet
waits for the insert in the hash register to enter the list, which the port hold gives room for, and
an insert waits behind an older held lookup of its key, which waits for the dispatcher and the
completion port. Each of these ends within a few cycles while the completion port has spare cycles,
which is the interface's condition for the 2,100-cycle bound; only the ``ECC_INJECT`` wait could last
to another entry's deadline. This was a reading of the RTL, not a proof.

The interface's section Memory errors, the design specification's ingress paragraph and design
review row C4 now say so, and the README's weakness sentence about an insert behind such a write is
gone.

The bench
---------

``timeout_behind_inject_wait`` (ecc run, commit 10c437b) offers the case above with ``CLASS 0`` at
800 ticks, which keeps the pair parked until about 13,100 cycles into the test, and makes no demand
on when the port accepts k2. Once k2 is accepted it waits for the deadline tick and the 2,100-cycle
window, and the model checks every timeout for being early or late. Alone it runs 14,391 cycles
(14,615 at two slots a bucket). In the simulator at seed 1, on the eleventh pass's RTL (commit
75ab85e)::

    BENCH FAIL cycle 8128: no completion for context 0x97da58ccbb3cc0b6 (key conn 0x95392 call 0x93b9233d),
      inserted in cycle 5991, deadline tick 357 reached in cycle 6015
    BENCH FAIL cycle 13148: late timeout of context 0x97da58ccbb3cc0b6 (key conn 0x95392 call 0x93b9233d):
      deadline tick 357 reached in cycle 6015, completion in cycle 13148

that is 7,133 cycles after the deadline tick; at two slots a bucket it fails the same way. On the
mended RTL the port holds k2 until the second write has gone, and k2 times out 812 cycles after its
deadline tick in the whole ecc run (simulator, seed 1: ``k2 accepted in cycle 59750, deadline tick
in cycle 59767, TIMED_OUT in cycle 60579``). Run alone in the simulator it passes at both sizes (559
cycles after the deadline tick at four slots a bucket).

Two other bench changes came with it:

* The reference model expected the ID register of four slots a bucket, so every run failed its
  first register read at two. It now takes the size from ``rct_config.vh`` (commit 16c5c85).
* ``fatal_counts`` (ecc run) expects a lookup of a table A bucket to add exactly 2 to
  ``ECC_FATAL``, but the lookup also reads a table B bucket. With the new test in the run, whose
  ``+test`` string seeds its stream, seed 1 drew a lookup whose table B bucket still held an entry
  lost in an earlier step, and the count rose by 3, which the interface's rule (a slot read counts
  once for each slot in error in the bucket that is read) makes right. The test now draws its keys
  again while a bucket they read holds a lost entry; the check is unchanged (commit bcf2fd6).

The whole bench passes, twelve runs, at seeds 1, 2 and 3 in Verilator and at seed 1 in the simulator
on commit ac6857e, and the sign-off's bench step passes on it (``--only bench``). The workload's
figures are those of the eleventh pass:

=============== ========== ========== ==========
workload        seed 1     seed 2     seed 3
=============== ========== ========== ==========
inserts a cycle 0.3967     0.3945     0.4055
lookups a cycle 1.0000     1.0000     1.0000
=============== ========== ========== ==========

At two slots a bucket the whole bench still fails, now on other runs. ``make tb-sim`` at seed 1 with
a copy of ``rct_config.vh`` giving 2, on commit 4df346b, failed 3 of 12 runs: ecc, since
``fatal_counts`` assumes four slots (``a lookup in a bucket of bank 0 of table A with 2 slots lost
to uncorrectable errors moved ECC_FATAL by 1``), and workload and timeouts (``requests still
outstanding 20000 cycles after the test stopped sending``). The first fails on the eleventh pass's
RTL as well; the other two were not analysed. The miss is listed in signoff/pending, in a row of the project's own added after the sign-off runs.

The trim of partition inputs
----------------------------

The top's ECO round at FF takes the hold repairs' delay cells off a partition input down to the
views' hold budget. It read the pin's slack again after each removal, on a net with no wires yet,
and the reading rose (``u_timer/scan_in[3]``: 54.2, 44.6 and 62.2 ps), so three cells of 80.7 ps came
off and ``make check-budgets`` found the top's side of that pin 10.9 ps short. The round now reads
the slack and the chain's delays once, takes the largest cells that keep the margin first, and
subtracts each removal from the first reading (commit 37ffffb). Rerun from the eleventh pass's
``5_3_eco_ss`` database, it took 21.4 and 15.9 ps off ``scan_in[3]`` (16.9 ps left of 54.2) and 7
cells in all, against 8. On this pass's top it took 16 cells, at most two from one pin::

    eco: u_timer/scan_in[3] lost delay cell hold44633 (12.8 ps), hold slack was 24.1 ps
    eco: u_tile_b0/scan_in[1] lost delay cell hold44637 (19.7 ps), hold slack was 41.9 ps
    eco: u_tile_b0/scan_in[1] lost delay cell hold32868 (13.1 ps), hold slack was 22.2 ps
    eco: 16 delay cells taken off partition inputs

The trim is set only at the top, so the partitions' layouts do not change. The delay of a cell that
stays can change when its neighbour comes out, which the single reading does not see; the margin of
8 ps covers it here.

Layouts
-------

A clean checkout of commit 8846ab2 built every level, the tile and the timer side by side with seven
threads each and then the top with eight. The tile's and the timer's DEF, netlist, Liberty and LEF
are byte for byte those of the tenth and eleventh passes. The top's synthesis gave 69,038 cells
(70,222 before), its global route ended with 41 tracks of overflow (141 before), and the detailed
route ended with no violation.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_top     450.6 x 312.96            +12.8     0        +10.4    41 tracks               0      114,132
=========== ========================= ========= ======== ======== ======================= ====== ==========

The project's own checks in that checkout, on these layouts:

=========================== ====================================================================
own check                   result
=========================== ====================================================================
make flat-timing            PASS: functional setup +10.7 ps at SS, +128.9 at TT, +191.5 at FF,
                            hold +9.9, +7.0 and +5.2 ps; shift setup +460.1 ps at SS
make check-budgets          PASS, 74 of 74 instance groups; the timer's scan inputs keep +16.7 ps
                            of hold on the top's side (path +41.3 ps)
make check-targets          PASS, nothing listed: port registers spread 22.7 ps (tile), 23.7 ps
                            (timer) and 21.7 ps (top); partitions' port registers -16.7 to
                            +14.2 ps from the top's mean of 501.0 ps; insertion delays 16.1 ps
                            apart; SLVT 10.9%, 14.4% and 20.7%; 317,753 cells
make scan-sim               pass at every level
make reset-sim              pass at every level
make check-layout           7 of 7 at every level, no wiring fault
make handoff                11 of 11 in make check-handoff
make rct_top-equiv          equivalent
=========================== ====================================================================

The top's tree came out earlier than at the eleventh pass (the top's port registers at a mean of
501.0 ps at SS, against 544.1 ps), and the integration notes give the new clock figures. The top's
SLVT share rose from 17.0% to 20.7%, below the 25% target. The stream inputs' worst setup path at SS
(``ins_data[121]``, +19.5 ps in the flat timing) is a port register padded for hold, not the new
decode, which goes only to the skid buffer's ready register.

Sign-off
--------

The whole runs were made one at a time in the same clean checkout, with ``--record``: the tile's
from commit 8846ab2 (the checkout was brought to ac6857e while it ran, whose commits change only the
top's bench), the timer's at ac6857e and the top's at e70e4e3, which adds the integration notes'
new figures and signoff/pending. Both partitions ended SIGNOFF PASS with 27 checks passed, in 1,815
s and 2,820 s, and wrote the same figures to ``runs/signoff.csv`` as at the tenth and eleventh
passes.

The top's run ended SIGNOFF OPEN with 28 checks passed, open only on its two goals, which stay
listed, and wrote its new figures to ``runs/signoff.csv``. It took 6,506 s. Its two single-thread
timing-constraint audits ran from 10 minutes into the run for about 90 minutes each, against about
2 h 35 min at the eleventh pass, with a CI rehearsal beside them for 30 minutes (below). Why the
eleventh pass's audits were slower was not looked into.

=============================== ================== ================== ====================================
figure                          rct_tile           rct_timer          rct_top
=============================== ================== ================== ====================================
verdict                         PASS, 27 passed    PASS, 27 passed    OPEN, 28 passed (goals open)
setup at SS (ps)                +5.9               +6.0               +9.7 (+13.1 before)
hold at FF (ps)                 +4.2               +5.9               +10.1 (+7.2 before)
port register skew, SS (ps)     26.7               13.6               16.9 (14.4 before)
static drop VDD / VSS           0.57% / 0.95%      0.66% / 0.65%      0.76% / 0.80% (0.85% / 0.87%)
power (mW)                      66.07              45.51              337.3 with the partitions (335.83)
coverage, lines / branches      100% / 100%        100% / 100%        99.87% / 99.84%
mutants caught                  26 of 30, 18 of 20 28 of 30, 18 of 20 26 of 30, 18 of 20
=============================== ================== ================== ====================================

The top's worst setup path at SS runs from ``scan_in[11]`` into ``u_tile_b0/scan_in[3]``, and its
worst hold path at FF is a scan shift step inside the dispatcher's join buffer. Coverage leaves the
live count's underflow guard (``rct_top_config.v:168``) unreached, and the six mutants that survive
are those of the tenth and eleventh passes.

Release runs
------------

After the top's run, the partitions' release runs (``--release``) followed one at a time in the same
checkout, at commit d2c6709, whose commits after ac6857e change only documents and records:
rct_tile SIGNOFF PASS with 28 checks passed (1,896 s) and rct_timer SIGNOFF PASS (28 passed) (2,384 s).
runs/signoff-excerpts.rst has their verdict lines.

CI
--

``.ci/run`` in a fresh clone of commit 02d35f8 with an empty HOME, started once the top's sign-off
run had left only its two single-thread timing audits, passed all 10 steps in 1,770 s.

Weaknesses and things not run
-----------------------------

* The top's release run (``--release``) was not made, since it cannot pass with its goals open.
* At two slots a bucket the whole bench still fails (``fatal_counts``, ``workload``, ``timeouts``);
  the last two were not analysed.
* The message model's shell was not brought up to the RTL's port holds, and the model was not
  rerun.
* The trim of partition inputs reads each chain's delays once, so a cell whose delay grows when its
  neighbour comes out is not seen; the 8 ps margin covered it on this layout (``make check-budgets``
  passes).
* The insert rate was measured only by the bench's workload at seeds 1 to 3, which sends no
  ``ECC_INJECT`` write; no longer or other random workload was run on the mended RTL.
