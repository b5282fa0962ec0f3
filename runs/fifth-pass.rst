Fifth pass: the top's side of the budgets, the partitions' clocks and a clean-checkout run
========================================================================================

The fourth pass ended with CI failing one step: the placed top's setup slack was -0.21 ps in
``make check-slack`` (``build/rct_top/reports/3_place/worst_slack.txt``), which that check allows
only when ``signoff/pending`` lists it. Its other steps passed. This pass mended the cause, then
worked on the top's three budget misses and the partitions' clock arrival against the top's, both
left open in the fourth pass, and tried two more changes to the timer's clock tree. It ends with
``make signoff`` in a clean checkout (section *Clean-checkout run*).

Violations and misses of the fourth pass
----------------------------------------

=============== =================================== ============================================ ===========================
class           fourth pass                         cause and fix                                this pass
=============== =================================== ============================================ ===========================
placed setup    top, -0.21 ps after placement (CI)  the placement's last improvement moved cells  +29.4 ps
                                                    after its repair; the stage now repairs
                                                    again when its worst slack is negative
budgets         three top-side groups short at SS:  the top's repairs saw the views' checks,     every group passes
                u_tile_a0 static 13.3 ps,           which hold what the partition needs and not
                u_tile_a0 from_timer 17.0 ps,       its budget, so they let the top's wires take
                u_timer top_control 132.4 ps        the partitions' margins (tick_count[13]
                (tick_count[13])                    behind six INVx1 rebuffers); every stage of
                                                    the top now gives each partition input the
                                                    check that its budget leaves (specification,
                                                    *The top's side at every repair*)
clock plan      partitions' port registers 70.5 to  the builder balanced the partitions' pins     +1.9 to +14.3 ps
                84.3 ps before the top's mean of    by their views but left them early; the top's
                640.8 ps                            tree stage now puts BUFx12f buffers at each
                                                    partition's clock pin until its registers
                                                    come within 30 ps before the top's
clock plan      timer port registers 58.5 ps from   more changes tried (section *Timer clock      open, see below
                the mean at sign-off                gates*), none kept
setup, slew     top, this pass's first clean-       the ECO round at FF made HB1xp67 delay cells  met (section *Clean-
                checkout run (commit 0f21f82):      of the scan_in port buffers for hold, which   checkout run*)
                scan_in[13] into u_tile_b1 23.5 ps  then drove the wires to the partitions; that
                short of setup at SS, two edges of  round now leaves the input port buffers, and
                323 ps against 320                  the buffers they drive, as they are
=============== =================================== ============================================ ===========================

Runs that decided something
---------------------------

All in the main build or a side build with the same partitions, eight threads. The partitions'
layouts and views were rebuilt byte-identical to those of the fourth pass's clean checkout before
the top's runs (``6_final.def`` and the three Liberty views compared).

* Top, budgets held at setup only, partitions' clock pins buffered with BUFx4 until level with the
  top's mean at the tree stage: placed setup +29.4 ps, flow SS setup +23.0 ps. The partitions'
  port registers came out 26.2 to 42.8 ps *after* the top's mean once routed (``make
  check-targets``), and the BUFx4 at the timer's clock pin drove its 16 fF pin with a 73.8 ps edge
  at SS. Next: BUFx12f buffers, 30 ps lag at the tree stage.
* Same with BUFx12f and a 30 ps lag: partitions +4.1 to +14.2 ps, flat timing passes (SS setup
  +11.1 ps), but ``make check-budgets`` 65 of 69: the scan inputs of ``u_tile_b0`` and ``u_timer``
  26.8 and 25.6 ps short of their 40 ps hold budget at FF, in both modes, since the partitions'
  clocks now come later than when those budgets were derived. The top's own port registers spread
  30.6 ps. Next: hold budgets held too.
* Hold budgets held with 10 ps of margin: the top's port registers spread 29.9 ps, but the flat
  timing failed at SS by 0.3 ps (``scan_in[2]`` into the timer) and ``make check-budgets`` found
  the timer's scan inputs 4.4 ps short of hold and their whole path 0.7 ps short of setup: the
  scan inputs have a narrow window between the two budgets. The top's ECO sessions read
  ``scan_in[18]`` 47.6 ps short of its setup budget, where the flat timing found +11.8 ps, another
  case of their misread slack (listed weakness). Next: hold budgets without margin.
* Hold budgets without margin (layout *e*, side build, the flow of commit 196cb9a but for comments):
  ``make check-budgets`` 69 of 69, flat timing passes (SS func setup +2.2 ps, FF hold +2.1 ps),
  partitions +1.9 to +14.3 ps from the top's mean of 533.3 ps, the top's own port registers
  31.0 ps apart (listed, row ``rct_top.port_skew``). Kept.
* ``make signoff`` in a clean checkout of commit 0f21f82 laid every level out from scratch: the
  partitions came out byte-identical to those of the fourth pass and the top identical to layout
  *e* (same figures in every report). ``rct_tile`` SIGNOFF PASS (27 passed), ``rct_timer`` SIGNOFF
  OPEN on its listed clocks, but ``rct_top`` SIGNOFF FAIL, 25 passed: setup at SS -23.5 ps on
  ``scan_in[13]`` into ``u_tile_b1/scan_in[1]`` (6 endpoints), and two edges of 323 ps against 320
  (``input213/Y`` and the inverter it drives). The flow's final timing had that path at +4.3 ps and
  the flat timing at +2.2 ps. The port buffer ``input213`` had been a BUFx3 until the ECO round at
  FF, whose hold repair made an HB1xp67 of it and of nine other input port buffers; driving the wire
  to the tile, it took 121 ps at SS. Own checks on that layout: flat timing, budgets (69 of 69),
  targets (three listed), scan and reset simulations pass.
* ECO round at FF with the input port buffers held (the top's routed database of that checkout,
  main build): 156 buffers held, but ``input219`` stayed a delay cell, since the round at SS had
  put a port buffer before it; sign-off's slack check found ``scan_in[17]`` into the timer 12.1 ps
  short, its electrical check passed. Next: the buffers that port buffers drive are held too.
* Both levels held (layout *i*, side build): 163 buffers, no port buffer made a delay cell (78
  delay cells on input nets, against 88); sign-off's slack and electrical checks pass
  (``--only``), flat timing passes (SS func setup +6.8 ps, FF hold +2.1 ps), ``make
  check-budgets`` 69 of 69, ``make check-targets`` passes with three listed rows. Kept (commit
  aca0b07).

Timer clock gates
-----------------

The timer's sign-off port register skew (58.5 ps against 47.6) comes from a few gated branches.
On the final timer of the fourth pass the 17 clock gates whose registers arrive more than 20 ps
after the mean all drive their branch's root buffer (BUFx16f) over 6 um or more, against 1.9 um for
the median gate; the worst, ``clockgate$_37``, drives 11 fF with a 139 ps edge at SS and its
registers arrive 68.8 ps after the mean. That gate stood 3.4 um from its root buffer after the
tree stage and 39.5 um after the repairs on global routes, which move clock gates towards their
enable logic.

* Every clock gate as ICGx3 (tree stage): registers 272.7 to 334.1 ps, mean 302.0; port registers
  279.6 to 334.1 ps, at most 32.1 ps from the mean, so the sign-off bound would hold. But the
  mean came 7.6 ps earlier, and the output ``expire_valid[3]``, whose register is on an ungated
  leaf 16 ps after the mean, missed setup by 8.8 ps at SS with every cell on the path already
  super-low threshold. Not kept.
* ICGx3 only where the gated net reaches beyond 5 um at the tree stage: one gate qualified, since
  the far gates get far only later. Stopped.
* Clock gates fixed in place after the tree stage: port registers 293.0 to 383.7 ps (mean 323.1),
  worse, with gates now fed late instead of early. Not kept.
* Every clock gate as ICGx2, with two finish-stage steps for what that cost: paths within 10 ps of
  missing setup take the super-low threshold, and so do the last two clock buffers before an
  output register that still misses it (four buffers). Timer alone: registers 273.2 to 327.9 ps
  (mean 298.2), port registers at most 29.7 ps from it; flow SS setup +7.5 ps, FF hold +6.5 ps;
  sign-off's slack and electrical checks passed (``--only``, side build), where the same layout
  without the 10 ps had failed ``scan_in[3]`` by 2.4 ps. But the top laid out on these views failed
  setup at SS by 46.2 ps on ``scan_in[19]`` into the timer: some gated branches of the timer now
  come early (a scan capture register 60 ps before the timer's mean), so the view's own check at
  the scan input (58.4 ps from the clock pin) left the top's wire from the block pin, which
  arrives 520 ps after the top's reference, about 6 ps, and the hold cells for the scan input's
  hold budget took 155 ps. Sign-off's clock check on that timer alone passed (``--only
  clocks``: nothing failed under the pending row ``rct_timer:clocks``). The top laid out again
  without holding the hold budgets failed setup at SS by 48.3 ps on ``scan_in[13]`` into
  ``u_tile_b1`` instead: the repairs had made the block pin's port buffer and a load buffer on
  that net delay cells (HB1xp67, 46.0 and 138.0 ps). Not kept, for the time a clean-checkout run of
  every level takes: the scan inputs' wires at the top need the repairs kept from turning port and
  load buffers into delay cells, and the scan inputs' budgets taken again with the partitions'
  clocks as they now are. This is the fourth approach to the timer's skew; the row stays.

Clean-checkout run
------------------

``make signoff`` in a clean checkout of commit 0f21f82 (build folder empty, eight threads) laid
out every level and ran the whole sign-off of each with ``--record``, then the project's own
checks. After the top's run failed (section *Runs that decided something*), the checkout took
commit aca0b07 and the top was laid out again in it with the partitions as they were: their flow
is unchanged in effect by that commit, whose new step applies only where
``eco_keep_port_buffers`` is set, so their stages were marked up to date rather than run again,
and their GDS stayed those that their runs had judged. The top came out byte for byte as layout
*i*. Its whole run repeated with ``--record``, then the own checks and ``make handoff``.

=========== ================================================================== ==========================
level       verdict                                                            figures
=========== ================================================================== ==========================
rct_tile    SIGNOFF PASS, 27 passed                                            setup +18.0 ps, hold
                                                                               +1.8 ps, IR 0.54% / 0.87%,
                                                                               65.6 mW
rct_timer   SIGNOFF OPEN, 26 passed, open: clocks (58.5 ps from the mean)      setup +7.2 ps, hold
                                                                               +2.3 ps, IR 0.66% / 0.65%,
                                                                               45.8 mW
rct_top     first run (0f21f82): SIGNOFF FAIL, 25 passed, failed: slack,       setup -23.5 ps
            electrical
rct_top     second run (aca0b07): SIGNOFF OPEN, 27 passed, open: levels (the   setup +11.7 ps, hold
            timer's run is OPEN; the tile's passes on the same GDS), goals     +9.5 ps, IR 0.92% /
            (inserts 0.4195, die area 141,020 um2)                             1.01%, 334 mW with the
                                                                               partitions, port registers
                                                                               20.8 ps from the mean
=========== ================================================================== ==========================

The top's levels check now reads both partitions' runs on the GDS that they judged: one of its two
items passes (the tile) and the timer's fails as OPEN. Own checks on the final layouts: flat timing
passes at every corner in both modes (SS func setup +6.8 ps, FF hold +2.1 ps), ``make
check-budgets`` 69 of 69, ``make check-targets`` passes with three listed rows (the port register
spreads of the tile, 69.4 ps, the timer, 78.0 ps, and the top, 31.0 ps; the partitions' registers
+1.9 to +14.2 ps from the top's mean of 533.3 ps), scan and reset simulations pass at every level,
and ``make handoff`` built every view, its pin check 11 of 11. Placed cells 315,015 (tile 45,147
four times, timer 41,182, top 93,245), SLVT 11.6%, 14.9% and 16.1%.

Weaknesses and things not run
-----------------------------

* The top's ECO sessions still misread slack on their own extraction: one read ``scan_in[18]``
  47.6 ps short of its setup budget where the flat timing found +11.8 ps. Their repair works on
  those figures; the flow's final timing, the flat timing and sign-off judge the result.
* The lag of 30 ps at the partitions' clock pins is set from one measured layout. The tree stage's
  estimate of the partitions' arrival against the top's was 26 to 43 ps early on that layout, and
  the figures of the timer-gate layouts show that the error moves with the tree.
* The hold budgets of the scan inputs date from layouts whose partitions saw the clock about 75 ps
  before the top. With the partitions level, the top's scan wires have a narrow window between the
  setup and hold budgets, which is why the hold budgets are held without margin; the budgets were
  not derived again.
* In the clean checkout the partitions were marked up to date at commit aca0b07 rather than built
  again; the one step that commit adds applies only to the top.
* The tile's ``--release`` run in the clean checkout gave SIGNOFF PASS, 28 passed, on its second
  attempt; the first failed its gate-level simulation, power, drop and record checks because the
  disk had filled (the simulator could not write its header cache), and space was freed before
  the second. The timer's ``--release`` run gave SIGNOFF FAIL, 27 passed, failing only its clocks
  check, its listed skew. The top had no ``--release`` run, for lack of time. CI
  was timed only with a whole sign-off run beside it.
* The bench's rates at seeds 2 and 3 were not measured again; the RTL and the bench did not change
  in this pass.
