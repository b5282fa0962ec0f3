Sixth pass: the timer's clock gates, the port budgets' reference on wires, and a clean-checkout run
===================================================================================================

The fifth pass ended with the bank tile signed off, the timer SIGNOFF OPEN on its port register
skew (58.5 ps from the mean against sign-off's 47.6, four approaches tried) and the top OPEN on the
levels check and two goals. This pass tried a fifth approach on the timer's clock gates, found on
the way why the flow's timing of the ports and the ECO rounds' slack had disagreed with sign-off's,
mended that in every stage, and mended three causes that the new figures brought out. It ends with
``make signoff`` in a clean checkout (section *Clean-checkout run*).

Every layout below was built in the main build or the clean checkout with eight threads. The flow is
deterministic at that count: the main build's last layouts and the clean checkout's are the same
files.

Violations and misses of the fifth pass
---------------------------------------

=============== ===================================== =========================================== ==========================
class           fifth pass                            cause and fix                               this pass
=============== ===================================== =========================================== ==========================
clocks (timer)  port registers 58.5 ps from the mean  the repairs on global routes left clock      port registers at most
                at SS (sign-off)                      gates far from their branch's root buffer    22.3 ps after the mean
                                                      with only their own drive; such gates now    (final timing); sign-off's
                                                      take a stronger cell at that stage, only     clock check passes
                                                      where their registers come late
levels (top)    the timer's run OPEN                  the row above                               see *Clean-checkout run*
clock plan      tile port registers 69.4 ps apart     the climb of late clock gates put 48 of 49   58.9 ps (listed)
(own check)                                           on one leaf net; nets are split again after
                                                      the climb
clock plan      timer port registers 78.0 ps apart    as the timer's clocks row                   41.6 ps (listed)
(own check)
clock plan      the top's port registers 31.0 ps      (the top's tree came out otherwise with the  25.3 ps, met
(own check)     apart                                 new partition views)
=============== ===================================== =========================================== ==========================

Runs that decided something
---------------------------

* Timer, clock gates strengthened on global routes (every gate whose registers arrive more than
  20 ps after the mean at SS takes the next of ICGx2 to ICGx5 until they do not; 18 gates on this
  layout). Final timing at SS: port registers 286.2 to 333.8 ps against a mean of 308.6 (the
  fifth pass's layout: 265.8 to 343.8 ps against 309.6). Sign-off ``--only
  slack,clocks,electrical``: clocks pass (nothing under the pending row), electrical pass, but slack
  FAIL, setup -2.2 ps at SS on ``scan_in[3]`` into the first flop of a chain, one endpoint. The
  flow's own final timing had found -9.4 ps on the output ``expire_valid[3]`` instead, and nothing
  on that input.
* Why the two disagreed: the constraints choose the register nearest the mean clock arrival as the
  reference of every port budget when they are read, and every stage of the flow read them before
  any parasitics, so the choice came from timing without wires. On this layout it was a register
  whose arrival with wires is 56 ps before the mean; sign-off reads its parasitics first. Read
  after the final parasitics, the same layout gave -4.5 ps on the same ``scan_in[3]`` path, which
  sign-off put at -2.2, and -1.6 ps on ``expire_valid[3]``.
* The ECO rounds had a second gap: an extraction reaches the timer only through write_spef and
  read_spef or by the tool's own argument for it (tools/), and the ECO rounds did neither, so their
  reports, their reference register and their output-port steps read slack with no wires. Every
  stage now reads the constraints again once its wires are estimated or extracted, and the ECO
  rounds hand every extraction to the timer (commit 543c9ed).
* Every level laid out again with both changes: timer +0.1 ps setup at SS, tile -12.1 ps on the
  output ``event_uncorrectable[4]``, top -25.2 ps on ``scan_in[19]`` into the timer.
* Tile: the launching register sat below a leaf net that drove 58 pins and 146 fF with a 175 ps
  edge at SS, arriving at 395 ps against a mean of 340. The tree stage's climb of late clock gates
  had moved 48 of its 49 late gates onto that one net; the split of nets with more than 12 gate
  pins ran only before the climb. It now runs again after it (commit aa23998): four drivers of 12
  gates. Tile final timing: setup +4.5 ps, hold +8.1 ps, registers 307.1 to 377.1 ps (were 301.1
  to 410.9), slowest clock edge 79.7 ps (was 192.3).
* Top, ``scan_in[19]``: the ECO round at FF keeps the input ports' buffers, walking from each port
  through the buffers it drives, but the tree stage's hold repair had put a delay cell before the
  port buffer, the walk stopped at it, and the round made an HB1xp67 of the port buffer (122 ps at
  SS). The walk now passes delay cells, four levels deep: top -5.7 ps on ``scan_in[16]``, where the
  round at FF had padded hold with an HB3xp67 that left hold 16.9 ps over at FF and setup short at
  SS; the window on these inputs is 144 ps at SS against 58 ps at FF. The top's repairs now pad
  with HB1xp67 and HB2xp67 only (commit 0cdd766): top setup +6.9 ps at
  SS, hold +10.5 ps at FF, its own port registers 27.5 ps apart.
* Sign-off ``--only slack,clocks,electrical`` on the tile and the timer of that last layout: all
  three pass on both (tile setup +13.2 ps, hold +7.3 ps; timer +9.2 ps, +5.2 ps), the timer's clock
  check failing only on its now empty pending row. The row went (commit bc3a450).
* Own checks on the same layouts (main build): ``make check-targets`` passes with two rows listed
  (tile port registers 58.9 ps apart, timer 41.6 ps, against the plan's 30); the top's own port
  registers 25.3 ps apart and the partitions +1.5 to +15.1 ps from the top's mean of 506.0 ps;
  ``make check-budgets`` 69 of 69; flat timing SS func setup +5.3 ps, FF hold +5.5 ps.

The top's ``--release`` run on the fifth pass's layouts
-------------------------------------------------------

In the fifth pass's clean checkout (commit 160ea45, its layouts unchanged): SIGNOFF FAIL, 28
passed, failing levels (the timer's run was not PASS) and goals (inserts a cycle 0.4195 against 0.5,
die area 141,020 um2 against 130,000), the pending items that a release run does not accept.

Clean-checkout run
------------------

``make signoff`` in a clean checkout of commit bc3a450 (build folder empty, eight threads) laid
out every level and ran the whole sign-off of each with ``--record``. Its layouts are the main
build's, file for file (``6_final.def`` of every level compared). A CI rehearsal (``.ci/run`` in a
fresh clone of the same commit, empty HOME) ran beside it: 10 passed, 0 failed, 21.1 minutes.

* ``rct_tile`` SIGNOFF PASS, 27 passed: setup +13.2 ps, hold +7.3 ps, drop 0.68% (VDD) and 0.98%
  (VSS), 65.4 mW, port registers at most 37.4 ps from the mean at SS, mutants 26 of 30 and 18 of
  20, coverage 100% of lines and branches.
* ``rct_timer`` SIGNOFF PASS, 27 passed: setup +9.2 ps, hold +5.2 ps, drop 0.66% and 0.65%, 45.6 mW,
  port registers at most 21.7 ps from the mean at SS (58.5 ps in the fifth pass), mutants 28 of 30
  and 18 of 20, coverage 100%.
* ``rct_top`` SIGNOFF FAIL, 27 passed: levels passes (both partitions PASS on the same GDS and RTL),
  goals open (the two listed), but slack failed: setup -0.24 ps at SS on ``scan_in[19]`` into
  ``u_timer/scan_in[3]``, one endpoint, where the flow's final timing read +6.9 ps. Sign-off chose
  as the reference of the port budgets a register 9.3 ps later than the flow's choice, and the
  path's last delay cell (HB1xp67) drove 35 um and 6.3 fF to the timer's pin, 57 ps with a 103 ps
  edge. The ECO stage's last round now puts a buffer beside such a cell where a partition input
  has less than 15 ps of setup (commit c822ae4; the four scan inputs of the timer here): flow
  +12.4 ps on that path, and sign-off ``--only slack,electrical`` on the main build's layout of that
  commit passed, setup +15.6 ps, hold +10.1 ps. The make was stopped before its own checks, which
  the second top run below repeats.

The checkout then took commit c822ae4. Its one change to the flow applies only where
``eco_buffer_delay_partition_pins`` is set, the top, so the partitions' stages were marked up to
date and their files kept as their runs had judged them (the GDS compared by checksum); the top was
laid out again (the same ``6_final.def`` as the main build's at c822ae4), its whole run repeated with
``--record``, then the project's own checks and ``make handoff``.

* ``rct_top`` (commit c822ae4) SIGNOFF OPEN, 28 passed, open only on the two listed goals (inserts
  a cycle 0.4195 against 0.5, die area 141,020 um2 against 130,000); levels passes: setup +15.6 ps
  (``scan_in[19]`` into the timer, the worst), hold +10.1 ps, drop 0.87% and 0.95% with the
  partitions' power (333.4 mW in all), its own port registers at most 14.7 ps from the mean at SS,
  mutants 26 of 30 and 15 of 20, coverage 99.86% of lines and 99.83% of branches.
* Own checks on the same layouts: flat timing passes at SS, TT and FF in both modes (SS func setup
  +6.6 ps, FF hold +5.5 ps, shift SS setup +1,874.8 ps); ``make check-budgets`` 69 of 69; ``make
  check-targets`` passes with two listed rows (tile port registers 58.9 ps apart, timer 41.6 ps),
  the top's own 25.3 ps apart and the partitions +1.5 to +15.1 ps from the top's mean of 506.0 ps;
  ``make scan-sim`` and ``make reset-sim`` pass at every level; ``make handoff`` built every view
  and its pin check passed, 11 of 11. Placed cells 315,023 (tile 44,762 four times, timer 40,502,
  top 95,473), SLVT 10.3%, 14.6% and 14.6%.

=========== ======================================================== ===============================
level       verdict                                                  figures
=========== ======================================================== ===============================
rct_tile    SIGNOFF PASS, 27 passed (bc3a450)                        setup +13.2 ps, hold +7.3 ps,
                                                                     drop 0.68% / 0.98%, 65.4 mW
rct_timer   SIGNOFF PASS, 27 passed (bc3a450)                        setup +9.2 ps, hold +5.2 ps,
                                                                     drop 0.66% / 0.65%, 45.6 mW
rct_top     first run (bc3a450): SIGNOFF FAIL, 27 passed, failed:    setup -0.24 ps
            slack, open: goals
rct_top     second run (c822ae4): SIGNOFF OPEN, 28 passed, open:     setup +15.6 ps, hold +10.1 ps,
            goals                                                    drop 0.87% / 0.95%, 333.4 mW
=========== ======================================================== ===============================

The partitions' release runs in the same checkout after their recorded runs (``signoff run
signoff/NAME.toml --release``): ``rct_tile`` SIGNOFF PASS, 28 passed, and ``rct_timer`` SIGNOFF
PASS, 28 passed, each with its record check. The top had no release run on these layouts: a
release run admits no open item, and there was no time left for its run of about an hour. A second
CI rehearsal, in a fresh clone of commit c822ae4, passed all 10 steps in 21.3 minutes beside the
release runs.

Weaknesses and things not run
-----------------------------

* The layout tool's timer takes the reference register of an output budget at its early arrival
  on the capture side, and the timer that sign-off runs at its late arrival, so the flow's figures
  at output ports are the more pessimistic: on the fifth pass's tile, ``event_uncorrectable[4]``
  read -20.4 ps in the flow with the reference chosen on wires and +18.0 ps in sign-off. The flow's
  repairs therefore do more at output ports than sign-off needs; its input and internal paths
  agree with sign-off within a few ps.
* The top's ECO repairs at SS report their setup slack near -900 ps on their own working
  parasitics and leave setup alone; what the round at FF takes from setup at the top is recovered
  by the finish stage's threshold swap, as before.
* The lag of 30 ps at the partitions' clock pins is still set from the tree stage's estimate; on
  this pass's top the partitions came out +1.5 to +15.1 ps from the top's mean.
* Even with the reference register chosen on wires, the flow and sign-off choose different
  registers at the top (their extractions differ): on ``scan_in[19]`` sign-off's lay 9.3 ps later,
  which turned the flow's +6.9 ps into sign-off's -0.24 ps. The last ECO round keeps 15 ps on the
  partitions' inputs that it buffers; elsewhere the top's inputs have only what the flow's repairs
  leave.
* The last ECO round reads its slack before the finish stage's threshold swap, so it buffers the
  timer's scan inputs at -51 to -86 ps that the final timing puts at +6.9 ps and above; the swap and
  the buffers together give the final figures.
* In the clean checkout the partitions were marked up to date at commit c822ae4 rather than built
  again (their GDS compared by checksum with the files their runs judged); the one change of that
  commit applies only to the top.
* The timer's scan inputs still have a narrow window between the setup check of its view and the
  hold budget (58 ps at FF from the top's pin, where the partition's own clock comes 18 ps after
  the top's reference at FF): the hold budgets of the scan inputs were not derived again.
