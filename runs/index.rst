Runs
====

Every figure here comes from the CI flow (``make ci``) at commit 1481f7f: synthesis, floorplan and
placement of every level at 952 ps, SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty, scan flops
and clock gates in, ideal clocks. Nothing is routed yet, so hold, overflow and DRC have no figure.

=========== =============== ========= ======== ====== ======== ===== =============================
level       stage reached   WNS (ps)  TNS (ps) hold   overflow DRC   area (um2, cells)
=========== =============== ========= ======== ====== ======== ===== =============================
rct_tile    placement       0 (+37)   0        \-     \-       \-    16,772 with 8 SRAMs, 33,566
rct_timer   placement       0 (+48)   0        \-     \-       \-    10,768 with 6 macros, 32,454
rct_top     placement       0 (+31)   0        \-     \-       \-    93,836 with partitions, 67,167
=========== =============== ========= ======== ====== ======== ===== =============================

The worst slack in brackets is the most positive endpoint margin that the placed report gives.

Routed layouts
--------------

The CI flow at commit 22c72f5 routed every level with no router violation (run record *First
routing of every level*). The layouts of the second pass (run record *Second pass*), built from the
files of commit c72cdbc, route with no router violation either. Setup at SS and hold at FF are from
the whole sign-off runs of that pass, and static drop from the same runs except where marked.

=========== ========================= ========== ========= ======== ======================
level       outline (um)              setup (ps) hold (ps) DRC      static drop VDD / VSS
=========== ========================= ========== ========= ======== ======================
rct_tile    181.44 x 123.12           +15.8      +8.4      0        0.87% / 0.93%
rct_timer   129.6 x 129.6             +10.1      +7.0      0        0.69% / 0.78%
rct_top     520.56 x 254.88           +39.5      +8.2      open     1.06% / 1.05%
=========== ========================= ========== ========= ======== ======================

Floorplan at 3:2
----------------

The new floorplan (run record *Floorplan at 3:2*), judged at global route. WNS, TNS and hold are
from each level's ``reports/6_final_CORNER`` (setup at SS, hold at FF) where the level was routed,
and from ``reports/3_place`` otherwise. Overflow is the last global route's, and area is the
standard-cell area of the layout beside its macros.

=========== ======================= ========= ======== ======== ======================= ====== ================
level       stage, make target at   WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
            commit                                     (ps)
=========== ======================= ========= ======== ======== ======================= ====== ================
rct_tile    final, ec131ef          +5.0      0        +5.5     7 tracks on 7 edges     0      7,609.4
rct_tile    final, 5c67923          +4.6      0        +4.5     27 tracks on 27 edges   0      7,564.6
rct_timer   final, ec131ef          -2.0      -2.0     +3.2     64 tracks on 63 edges   0      6,211.3
rct_timer   global route, 5c67923   \-        \-       \-       200 tracks on 193 edges \-     \-
rct_top     placement, ce87a53      0         0        \-       30,079 tracks, stopped  \-     112,244 with
                                                                                               partitions
=========== ======================= ========= ======== ======== ======================= ====== ================

Congestion pictures of the deciding runs, each OpenROAD's placement estimate (RUDY) after the
clock tree: ``rct_tile-congestion.png`` (5c67923), ``rct_timer-congestion.png`` (ec131ef).

The second round routes every level to GDS (run record *Floorplan at 3:2*), with the top on a die
of 450.6 x 312.96 um. Setup is at SS and hold at FF from ``reports/6_final_CORNER``, overflow is
the global route's after repair, and DRC is the router's check of the final wires.

=========== ======================= ========= ======== ======================= ====== ======
level       make target at commit   setup     hold     overflow                DRC    wiring
                                    (ps)      (ps)                                    faults
=========== ======================= ========= ======== ======================= ====== ======
rct_tile    ``rct_tile-gds``,       +5.4      +2.6     none                    0      0
            130b660
rct_timer   ``rct_timer-gds``,      -19.6     +2.5     170 edges, 182 tracks   0      0
            85f4e3b
rct_top     ``rct_top-gds``,        -39.1     +10.0    3 edges, one track      0      0
            eb101da                                    each
=========== ======================= ========= ======== ======================= ====== ======

``rct_top-congestion.png`` is the top's placement estimate after its tree (eb101da), and the
routed pictures of these runs were replaced by those of the third pass below.

Third pass
----------

The layouts of every whole sign-off run of this pass (run record *Third pass*), from ``make layout``
at commit 184dc07 with eight threads. WNS, TNS and hold are the flow's final timing (setup at SS,
hold at FF), overflow is the last global route's (every edge with free tracks beside it), DRC is the
router's check, and area is the layout's cell area with the macros or partitions.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_tile    91.752 x 231.66           +5.7      0        +7.9     156 tracks, 129 edges   0      18,875
rct_timer   62.448 x 231.66           +0.7      0        +6.9     46 tracks, 46 edges     0      12,499
rct_top     450.6 x 312.96            +10.3     0        +9.6     63 tracks, 63 edges     0      113,660
=========== ========================= ========= ======== ======== ======================= ====== ==========

The pictures ``rct_tile-final.png``, ``rct_timer-final.png``, ``rct_top-final.png`` and the
``-place`` pictures are of these layouts.

Fourth pass
-----------

The layouts of ``make signoff`` in a clean checkout of commit 97a2aa3 (run record *Fourth pass*),
eight threads. WNS and hold are the flow's final timing (``reports/6_final_ss`` and
``6_final_ff``), overflow is the last global route's, DRC is the router's count after the ECO
stage's last round, and area is the cell area beside the macros or partitions.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_tile    91.752 x 231.66           +5.7      0        +3.1     53 tracks, 48 edges     0      18,950
rct_timer   62.448 x 231.66           +5.7      0        +2.1     85 tracks, 82 edges     0      12,554
rct_top     450.6 x 312.96            +1.4      0        +8.9     75 tracks, 75 edges     0      113,838
=========== ========================= ========= ======== ======== ======================= ====== ==========

Runs of this pass that decided something, failed ones too, all in the main build at eight threads:

* Timer with late gates climbing at the tree stage and the M5 pair beside its register files (flow
  of commit 7b616e3, budgets of the third pass): 23 gates moved, port register spread 71.8 to
  50.0 ps, VSS drop passes; its first ECO round with a 12 ps port hold margin at both corners put
  114 buffers on input ports in the round at FF and ended at -139 ps at SS, so the margin was kept
  to the round at SS.
* Tile with the port hold margin: ``scan_in[2]`` from +6.0 to +27.1 ps in the flow; the first try
  with a BUFx2 of the regular threshold took the buffer out again, since it left less than 5 ps
  of setup on a 39 ps window.
* Every level on the new budgets (commit ebca658): tile met, timer -14.4 ps (``expire_slot``
  outputs behind late gates, ``scan_in[3]``), top -13.6 ps (a path broken by the round at FF).
* Timer with the scan and output budgets at 700 and 705 ps and the last ECO round (commit
  8168438): met at SS and FF.
* The climb of late gates in the ECO round (not kept): the session read the timer's mean clock
  arrival as 186.5 ps against about 285, and the tile of that build ended -21.7 ps at SS.
* Top with the finish stage's threshold swap on its written parasitics (commit b22f225): 17 cells,
  -16.0 ps to met.

Fifth pass
----------

The layouts of ``make signoff`` in a clean checkout of commit 0f21f82, with the top laid out again
at aca0b07 in the same checkout (run record *Fifth pass*), eight threads. The partitions are byte
for byte those of the fourth pass, so their rows are unchanged. Columns as above.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_tile    91.752 x 231.66           +5.7      0        +3.1     53 tracks, 48 edges     0      18,950
rct_timer   62.448 x 231.66           +5.7      0        +2.1     85 tracks, 82 edges     0      12,554
rct_top     450.6 x 312.96            +6.8      0        +9.9     64 tracks, 64 edges     0      113,701
=========== ========================= ========= ======== ======== ======================= ====== ==========

Runs of this pass that decided something, failed ones too, are listed in the run record: the top
with the partitions' budgets held at every repair and their clock pins buffered (five layouts), the
clean checkout's first top run (SIGNOFF FAIL on a scan input's setup and two edges), the ECO round
that leaves input port buffers alone (two layouts), and four changes to the timer's clock gates.

Sixth pass
----------

The layouts of ``make signoff`` in a clean checkout of commit bc3a450 (run record *Sixth pass*),
eight threads, with the top laid out again at c822ae4 in the same checkout; the main build's
layouts of the same commits are the same files. WNS and hold are the
flow's final timing (setup at SS, hold at FF), now with the port budgets' reference register chosen
on the extracted wires; overflow is the total of the last global route's report, DRC the router's
check, and area the layout's cell area with the macros or partitions.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_tile    91.752 x 231.66           +4.5      0        +8.1     51 tracks               0      18,913
rct_timer   62.448 x 231.66           +5.8      0        +5.5     85 tracks               0      12,512
rct_top     450.6 x 312.96            +15.3     0        +10.5    32 tracks               0      113,765
=========== ========================= ========= ======== ======== ======================= ====== ==========

The pictures ``rct_tile-final.png``, ``rct_timer-final.png``, ``rct_top-final.png``, the
``-place`` pictures and the ``-congestion`` pictures (the placement estimate after the tree) are of
these layouts. Runs of this pass that decided something, failed ones too, are in the run record:
the timer's first layout with strong clock gates where late (sign-off slack -2.2 ps on a scan
input), the same layout timed with the reference register on wires, the three layouts that
followed, and the partial sign-off runs on the last.

Seventh pass
------------

The layouts of ``make signoff`` in a clean checkout of commit 23a6f8e (run record *Seventh pass*),
eight threads. The partitions are the same files as in the sixth pass (their DEFs are identical),
and the main build's top layout of the same RTL is the same file. Columns as above.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_tile    91.752 x 231.66           +4.5      0        +8.1     51 tracks               0      18,913
rct_timer   62.448 x 231.66           +5.8      0        +5.5     85 tracks               0      12,512
rct_top     450.6 x 312.96            +4.7      0        +9.3     16 tracks               0      113,939
=========== ========================= ========= ======== ======== ======================= ====== ==========

The top's pictures (``rct_top-final.png``, ``rct_top-place.png``, ``rct_top-congestion.png``) are
of this layout; the partitions' pictures are unchanged. The run record also has the top's first
layout with the new shell, which missed setup by 4.5 ps on a scan input into the timer, and the
three versions of the ECO step that followed.

Eighth pass
-----------

The layouts of ``make signoff`` in a clean checkout of commit 0a48c6a (run record *Eighth pass*),
eight threads; the main build's layouts of the same commit are the same files. Columns as above.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_tile    91.752 x 231.66           +4.9      0        +5.3     51 tracks               0      18,926
rct_timer   62.448 x 231.66           +4.9      0        +5.3     85 tracks               0      12,533
rct_top     450.6 x 312.96            +21.0     0        +10.5    64 tracks               0      113,497
=========== ========================= ========= ======== ======== ======================= ====== ==========

All nine pictures (``-final``, ``-place`` and ``-congestion`` of each level) are of these layouts.
The run record also has the three versions of the port clock step judged on the first ECO round,
the clean checkout of commit 673fd83 whose tile failed sign-off on VSS drop, the version that
drifted in the timer, the step run in the last round, and the partial sign-off runs that decided
the cell choice and the partitions' hold margin.

Ninth pass
----------

The layouts of ``make signoff`` in a clean checkout (run record *Ninth pass*), eight threads, with
the repaired RTL of the top. Columns as above.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_tile    91.752 x 231.66           +5.8      0        +5.2     60 tracks               0      18,953
rct_timer   62.448 x 231.66           +1.7      0        +5.4     2 tracks                0      12,551
rct_top     450.6 x 312.96            +10.7     0        +6.6     720 tracks              0      114,102
=========== ========================= ========= ======== ======== ======================= ====== ==========

The top's global route ended with 720 tracks of overflow (64 at the eighth pass), and its detailed
route took 28 minutes to reach no violation. All nine pictures are of these layouts.

Tenth pass
----------

The final layouts of the tenth pass (run record *Tenth pass*), built in a clean checkout of commit
31b035e, eight threads. The tile is byte for byte the ninth pass's; the timer has two buffers at its
clock root; the top holds its partitions' ``scan_en`` to their shift budgets and ends with the
threshold recovery. Columns as above.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_tile    91.752 x 231.66           +5.8      0        +5.2     60 tracks               0      18,953
rct_timer   62.448 x 231.66           +5.1      0        +5.9     63 tracks               0      12,521
rct_top     450.6 x 312.96            +9.6      0        +6.7     12 tracks               0      114,409
=========== ========================= ========= ======== ======== ======================= ====== ==========

The top's global route ended with 12 tracks of overflow (720 at the ninth pass), and its detailed
route took under three minutes. The pictures of the timer and the top are of these layouts; the
tile's are of the ninth pass's identical layout.

Eleventh pass
-------------

The final layouts of the eleventh pass (run record *Eleventh pass*), built in a clean checkout with
eight threads: the tile and the timer at commit 3b2d4c5, byte for byte the tenth pass's, and the top
at commit 68f7a51, whose RTL holds the insert port while the in-flight list has no room. Columns as
above; the partitions' rows are those of the tenth pass.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_tile    91.752 x 231.66           +5.8      0        +5.2     60 tracks               0      18,953
rct_timer   62.448 x 231.66           +5.1      0        +5.9     63 tracks               0      12,521
rct_top     450.6 x 312.96            +8.1      0        +4.8     141 tracks              0      113,972
=========== ========================= ========= ======== ======== ======================= ====== ==========

The top's global route ended with 141 tracks of overflow (12 at the tenth pass), and its detailed
route took 250 s to no violation. The pictures of the top are of this layout; the partitions' are
of the tenth pass's identical layouts.

Twelfth pass
------------

The final layouts of the twelfth pass (run record *Twelfth pass*), built in a clean checkout of
commit 8846ab2: the tile and the timer side by side with seven threads each, byte for byte the
tenth and eleventh passes' layouts, and the top with eight, whose RTL closes the insert port behind
an ``ECC_INJECT`` write and whose ECO round counts the trimmed delay cells against one reading.
Columns as above; the partitions' rows are those of the tenth pass.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_tile    91.752 x 231.66           +5.8      0        +5.2     60 tracks               0      18,953
rct_timer   62.448 x 231.66           +5.1      0        +5.9     63 tracks               0      12,521
rct_top     450.6 x 312.96            +12.8     0        +10.4    41 tracks               0      114,132
=========== ========================= ========= ======== ======== ======================= ====== ==========

The top's global route ended with 41 tracks of overflow (141 at the eleventh pass), and its detailed
route ended with no violation. The pictures of the top are of this layout; the partitions' are of
the tenth pass's identical layouts.

Records
-------

* ``first-routing.rst``: the first pass through routing and GDS at every level, flat timing and the
  project's target checks.
* ``signoff-excerpts.rst``: verdict lines and failing or open items of the whole sign-off runs
  behind the twelfth pass's figures.
* ``twelfth-pass.rst``: the insert port closed behind an ``ECC_INJECT`` write, the bench's new
  test and two bench repairs, the ECO round's trim of partition inputs counted against one reading,
  and the clean-checkout layouts and sign-off of this pass.
* ``eleventh-pass.rst``: the insert port held while the in-flight list has no room, the shell
  timeouts that were tried first, the ``ECC_INJECT`` wait ended from the masked entry, the bench's
  two new tests and two repaired checks, and the clean-checkout layouts and sign-off of this pass.
* ``tenth-pass.rst``: the top's sign-off at the new patience, the flat budget check reading
  partition inputs inside, the timer's clock root delay, ``scan_en`` held to the partitions' shift
  budgets, the threshold recovery, three bench tests for surviving mutants, and the final
  clean-checkout layouts.
* ``ninth-pass.rst``: the repairs of the top's ordering, timeout, tick, injection and reset faults
  with their tests, ``scan_en`` timed in shift mode, CI's wiring check, the timer's port clock step
  in one round, and the clean-checkout run of this pass.
* ``eighth-pass.rst``: where the port registers' clock spread came from, the ECO round's port clock
  step in its versions, the tile's drop and the partitions' hold margin, the top's trimmed hold cells
  measured, the bench's shared set-ups, the message model's update channel and the clean-checkout
  run of this pass.
* ``seventh-pass.rst``: the top's release run on the sixth pass's layouts, the top's layouts with
  the lookups that take a held insert, the hold cells trimmed at partition inputs, and the
  clean-checkout run of the final design.
* ``sixth-pass.rst``: the timer's clock gates, the port budgets' reference register on wires, the
  tile's overloaded leaf net, the top's scan input padding, and the clean-checkout run of this pass.
* ``fifth-pass.rst``: the top's side of the budgets, the partitions' clock pins, the ECO round's
  port buffers, the timer's clock gates, and the clean-checkout run of this pass.
* ``bench-ordering.rst``: the bench under the refined ordering rules, its coverage and mutants.
* ``top-mutants.rst``: the top's mutants after the event count and due rule changes, the tests
  tried for each survivor and why most cannot be seen at the ports.
* ``rct_timer-bench.rst``: the timer partition's own bench, its model, coverage and mutants.
* ``rct_tile-bench.rst``: the bank tile's own bench at its ports, its coverage and mutants, the
  idle data check and why the last survivors cannot be seen at the ports.
* ``power-grid.rst``: the drop analyses and the grids of every level.
* ``second-pass.rst``: the second whole sign-off of every level, flat timing and the own checks.
* ``third-pass.rst``: the RTL changes of the third pass, the partition benches, the 3:2 layouts,
  their whole sign-off runs and every violation by class.
* ``fourth-pass.rst``: the violations of the third pass closed by class, the flow's new ECO
  rounds, the third insert-rate attempt and the whole sign-off runs from a clean checkout.
* ``insert-rate.rst``: where an insert waits, and the independent finds that were tried.
* ``signoff.csv``: the figures recorded by the partitions' whole runs (``--record``).
* ``checks.rst``: the project's own checks, each seen to fail on a broken input.
* ``flat-timing.rst``: the flat timing of the assembled block at every corner and mode, and the
  partitions' budgets checked on it in every placed instance.
* ``floorplan-3x2.rst``: the floorplan with the partitions in one row along the north edge, at 62%,
  and the taller strip that lets the top route.
* ``budgets-3x2.rst``: the partition budgets derived again from the 3:2 layouts, checked in every
  placed instance, and the partitions' ports timed alone against them.

* ``first-synthesis.rst``: cell counts of the first synthesis and the choice of SLOTS_PER_BUCKET.
* ``first-bench.rst``: the first bench runs on the whole RTL, the two faults they found and
  their fixes.
* ``lookup-rate.rst``: every lookup lost in the workload run, by cause, the run's residence and
  busy figures, and the lookups that take a held insert (seeds 1 to 3 before and after).
* ``update-path-tests.rst``: the directed test of two inserts that share both buckets, for the
  finds sent independently, and the tests of timeouts after long completion holds and of lookups
  behind inserts that wait in the shell.

Layout pictures of the placed levels of the one-row floorplan (commit f84ebcd):
``rct_top-place.png``, ``rct_tile-place.png``, ``rct_timer-place.png``. The routed pictures are
those of the second round above.
