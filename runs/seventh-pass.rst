Seventh pass: lookups that take a held insert, and the top's hold cells on partition inputs
===========================================================================================

The sixth pass ended with both partitions signed off and the top SIGNOFF OPEN on its two goals,
with the lookup rate at seeds 2 and 3 (0.9998 and 0.9992) open beside them and the top's release
run not yet made. This pass changes the top's RTL for the lookup rate (run record *Lookup rate*,
section Lookups that take a held insert), lays the top out again with a new step in its ECO round
at FF, and runs ``make signoff`` once in a clean checkout of the final design. The partitions' RTL
and flow are unchanged, and their layouts are the same files as in the sixth pass.

Every layout below was built with eight threads. The flow is deterministic at that count, so the
main build and the clean checkout give the same files.

The top's release run on the sixth pass's layouts
-------------------------------------------------

In the sixth pass's clean checkout (top of commit c822ae4, partitions of bc3a450), ``signoff run
signoff/rct_top.toml --release`` gave SIGNOFF FAIL with 29 passed, failing only ``goals`` (insert
rate 0.4195 against 0.5, die area 141,020 against 130,000 um2); its ``levels`` check passed. It
took 73 minutes on ten cores beside other work.

Runs that decided something
---------------------------

**Top at commit 5c01922, the first layout with the new shell.** The flow's final timing missed setup
on one path by 4.5 ps, the timer's scan input again::

    Startpoint: scan_in[19] (input port clocked by clk)
    Endpoint: u_timer (rising edge-triggered flip-flop clocked by clk)
                      520.0 1088.0 ^ input external delay
         1    0.6   14.2   18.9 1108.7 ^ hold28990/Y (HB1xp67_ASAP7_75t_SL)
         1    9.2   52.7   35.4 1144.1 ^ input219/Y (BUFx2_ASAP7_75t_SL)
         1    0.5   14.9   27.9 1172.0 ^ hold40848/Y (HB1xp67_ASAP7_75t_SL)
         1    0.6   17.2   28.6 1200.6 ^ hold40849/Y (HB2xp67_ASAP7_75t_SL)
                              -4.5   slack (VIOLATED)

The window of these inputs is narrow (144 ps from the pin at SS for setup, 58 ps at FF for hold),
and the three delay cells on it gave about 75 ps at SS. The ECO round at FF had padded the pin from
-24.4 ps of hold to 37.6 ps, because a delay cell gives 10 to 30 ps at FF and the repair stops only
once the check is met. The same layout timed at FF with the timer's view showed 95.6 ps of hold on
the pin.

**Fix: hold cells trimmed at partition inputs.** After its repair, the ECO round at FF now walks the
chain of buffers and delay cells that drives each partition input alone, and takes out the hold
repairs' own cells while the pin keeps 8 ps of hold, the largest cell first
(``eco_trim_partition_hold`` in flow/rct_top/route.tcl, commit e7f8afe). A first version also took
out delay cells that the setup repair had placed (``rebuffer`` cells of the HB family) and stopped
on an instance that it had just removed; a second stopped on a net that a removal had deleted. The
third ran through:

=================================== ================ =================
flow's final timing of the top      before the trim  after the trim
=================================== ================ =================
setup at SS (ps)                    -4.5             +8.6
hold at FF (ps)                     +8.9             +8.9
hold cells taken off                \-               203
router violations                   0                0
=================================== ================ =================

Sign-off's slack and electrical checks on that layout (``--only slack,electrical``) passed, with
setup +18.3 ps at SS and hold +8.1 ps at FF. Its clock check was stopped unfinished after 30 minutes,
to free the machine.

**The review's seed write, commit ab963bf.** A review of the change found that a seed write behind a
held insert could be taken once a later lookup had taken that insert (design review, D1). The shell
now leaves such an insert to the in-flight list. The top laid out again at that RTL:

=================================== ================
flow's final timing of the top      commit ab963bf
=================================== ================
setup at SS (ps)                    +4.7
hold at FF (ps)                     +9.3
hold cells taken off                27
router violations                   0
placed cells                        95,661
=================================== ================

The worst setup path is now inside the dispatcher (``u_list.refusing`` to the completion unit's
output register). Sign-off's slack and electrical checks passed on this layout: setup +14.3 ps at
SS and hold +9.0 ps at FF in functional mode, and setup +1,888 ps in shift mode. The paths from the
tiles' ``update_ready`` now reach the lookup decision (design review, D2). In the flat timing of the
clean-checkout run below the worst such path meets setup by +50.7 ps (``u_tile_a0``), but the top's
side of it takes 48.9 ps more than its share of the budget, which the tile's own margin covers;
make check-budgets passes every group because it judges the whole path.

A first clean-checkout run, of commit 3b02a9e, was stopped during the partitions' sign-off when the
review's seed-write case (below) changed the RTL, and its results were not used.

Clean-checkout run
------------------

``make signoff`` in a fresh clone of commit 23a6f8e, with its build folder empty, laid out every
level with eight threads, ran each level's whole sign-off with ``--record`` and then the project's
checks, in 107 minutes. The partitions' DEFs are byte for byte those of the sixth pass's clean
checkout, and the top's DEF is that of the main build's layout of the same RTL.

=========== ======================================================== ===============================
level       sign-off verdict                                         setup at SS, hold at FF (ps)
=========== ======================================================== ===============================
rct_tile    SIGNOFF PASS, 27 passed                                  +13.2, +7.3
rct_timer   SIGNOFF PASS, 27 passed                                  +9.2, +5.2
rct_top     SIGNOFF OPEN, 28 passed, open: goals (levels passes)     +14.3, +9.0
=========== ======================================================== ===============================

The top's other figures: static drop 0.91% (VDD) and 0.95% (VSS) with 335 mW at the workload, port
registers at most 18.7 ps from the mean, mutants 26 of 30 and 16 of 20 (control), coverage 99.86%
of lines and 99.83% of branches, 68,711 cells after synthesis (buffers and ties aside).

=========================== ====================================================================
own check                   result
=========================== ====================================================================
make flat-timing            PASS: functional setup +4.7 ps at SS, +125.1 at TT, +177.5 at FF, hold
                            +22.3, +13.1 and +5.5 ps; shift setup +1,882.0 ps at SS, hold as in
                            functional mode
make check-budgets          PASS, 69 of 69 instance groups
make check-targets          FAIL: 1 failed, 2 listed. The top's own port registers spread 33.1 ps
                            against the clock plan's 30 ps (512.1 to 545.2 ps from the clock pin);
                            the sixth pass's top had 25.3 ps. Listed in signoff/pending afterwards,
                            the check passes with 3 listed (run again in the same checkout)
make scan-sim               pass at every level, 24 chains at the top (longest 3,899 flops)
make reset-sim              pass at every level
make handoff                every view built; check-handoff 11 of 11, 410 pins in order
=========================== ====================================================================

The top's clock arrives about 40 ps later than in the sixth pass at every corner: the view's
clock-tree paths at a 20 ps edge are 437.8 to 571.2 ps at SS (398.1 to 531.2 before), and the port
budgets' reference register sees the clock 565.9 ps late and 486.9 ps early at SS (536.0 and 464.0
before). doc/integration.rst gives the new figures at every corner.

The top's release run followed in the same checkout (``signoff run signoff/rct_top.toml --release``,
56 minutes): SIGNOFF FAIL with 29 passed, failing only ``goals`` (insert rate and die area); its
``levels`` and ``record`` checks passed. The partitions' release runs of the sixth pass stand for
their identical layouts.

The top bench (twelve runs) passed in Verilator and in the simulator at seeds 1, 2 and 3 on the RTL
and bench of commit 23a6f8e.

CI rehearsal, in a fresh clone of commit 23a6f8e with an empty HOME, passed all 10 steps in 23.3
minutes beside the clean-checkout run.

Weaknesses and things not run
-----------------------------

* The hold trim reads hold at FF only, and the ECO's last round and the finish stage's threshold
  swap follow it. Its 8 ps margin is what keeps hold after them; we did not measure how much of it
  they take.
* The lookup at seed 3 that is still refused waits for a put of its key that its tile
  backpressures. It is listed in signoff/pending.
* The message model leaves out the update channel, so the change to the put hold was checked only
  by the bench and the tile's ordering rule, not by the models.
* The top's receiving side of the tiles' ``update_ready`` paths exceeds its share of the budget by
  up to 48.9 ps at SS; the path as a whole passes. The budget split was not derived again.
* The partial (``--only``) runs and the stopped clean run have figures here but no excerpts in
  signoff-excerpts.rst.
* The top's port registers spread 33.1 ps against the 30 ps plan. The latest sit behind clock
  gates (``u_output.u_skid.out_data[3]`` behind an ICGx1 and the BUFx16f after it, about 50 ps past
  its leaf buffer at SS in the flow's timing), the earliest on plain leaves, as in the tile. We read
  the two clock paths but did not mend the tree in this pass.
