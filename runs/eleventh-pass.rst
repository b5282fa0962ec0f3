Eleventh pass: inserts wait at the port for a full in-flight list, and the ECC_INJECT wait ends on the masked entry
===================================================================================================================

Two faults of the top's RTL were found at its ports on the tenth pass's design. An accepted insert
that waited in the shell in front of a full in-flight list had no due test, so its timeout came only
once the list's own entries had timed out and let it in. And the wait of an ``ECC_INJECT`` write
behind a masked insert in the list ended on any completion that carried the masked insert's wake
context and call ID. This pass mends both, adds a bench test for each, lays every level out again in
a clean checkout and runs every level's whole sign-off: the partitions pass and the top ends open on
its goals alone. The tile's and the timer's RTL, flow and layouts are unchanged. Every layout was
built with eight threads.

Inserts in front of a full list
-------------------------------

With ``CLASS 0`` at 1,500 ticks, a tick every 16 cycles and 2 x SLOTS_PER_BUCKET + 12 + 16 inserts
of one bucket pair, the pair fills, twelve chains park in the stash and sixteen inserts wait in the
list for a stash entry. Three more inserts of the pair, of a short class, were accepted and held in
the shell (the hash register and both skid entries). They timed out about 20,000 cycles after their
deadline ticks, when the list's entries reached their own deadlines and let them in, because the
list judges an insert due as it enters and only a list entry has a timeout path.

We first gave the shell a due test for each insert it holds and a one-entry register for their
timed-out completions, on a side branch that was not kept. That met the timeout bound,
but a held insert has sent no finds and cannot tell a repeat of a live key, so such a repeat timed
out instead of being refused. The bench's ``random`` run failed on it at seeds 2 and 3::

    BENCH FAIL cycle 22277: insert of cycle 2539 (key conn 0xd50b1 call 0xb2a1d493, context 0x4abe14dd5f0ef037)
    repeats the live entry of cycle 2003 and timed out in cycle 2698, before that entry ended (MATCHED, cycle 2773)

The kept mend (commit 7b4acc2) removes the wait itself. The insert port takes a packet only while
the list has a free entry for every insert held in the shell and one more for that packet, so an
accepted insert reaches the list within a few cycles and is judged there with its finds, like any
other. A full list now holds the insert stream, configuration packets included, at the port. The
list gives its count of free entries to the shell, which adds two small counts and two compares in
front of the insert skid buffer's registered ready.

The ECC_INJECT wait
-------------------

The configuration unit ended the wait of an ``ECC_INJECT`` write when the top sent a completion
with the masked insert's call ID and wake context. An unmatched lookup of {call ID of k1, conn ID X}
carries exactly that for an insert k1 with wake context X, and so does the refusal of a repeated
insert with k1's call ID and context. The in-flight list now reports when the entry that holds the
mask leaves without a ``put`` (taken by a lookup, refused or timed out), and the wait ends on that
alone. The configuration unit's copies of the masked insert's call ID and context are gone.

The bench
---------

Two new tests fail on the tenth pass's RTL and pass on the mended RTL, in the simulator at both
sizes (the checks of each test; every run at two slots a bucket still fails on the ID register,
whose value the reference model takes for four):

=============================== ================== ============================================================
test (run)                      cycles             first failing line on the tenth pass's RTL (seed 1)
=============================== ================== ============================================================
timeout_in_shell (races)        30,567             ``insert behind a full in-flight list: the insert of cycle
                                                   4421 ... is PENDING, expected TIMED_OUT``
inject_wait_on_own_insert (ecc) 14,443 (2 rounds)  ``lookup with tag 0x1d9e9aa2 ... matched, expected
                                                   unmatched`` and ``the lookup of k1, inserted with two bits,
                                                   left ECC_FATAL at 0``
=============================== ================== ============================================================

``timeout_in_shell`` gives its three inserts class values of 2, 162 and 322 ticks, so that their
deadline ticks lie 160 ticks (2,560 cycles) apart and each timeout counts as sparse, which the
interface's bound of 2,100 cycles requires. It makes no demand on when they are accepted. On the
mended RTL they are accepted about 24,200 cycles into the test, when the list's first entries time
out, and time out 488, 1,665 and 775 cycles after their deadline ticks (Verilator, seed 1).
``inject_wait_on_own_insert`` lets an unmatched lookup pass in one round and a refused repeat in the
other, for which the reference model learned wake contexts that a test gives to several inserts on
purpose (commit 982cbb1).

The mended RTL made two existing checks fail, both of the bench:

* ``lookup_behind_held_config`` waited for a STATUS read to be accepted behind an insert K while the
  list was full, so that K sat in the shell with a configuration packet behind it. Under the mended
  interface both wait at the port, so that case cannot arise and the wait never ended
  (``the STATUS read behind K was not accepted``, every seed). The test now offers K and the read
  while the list is full, sends lookups of the pair's other keys, and checks that they match, that
  K and the read are then accepted and answered, and that a later lookup of K matches (commit
  402fd62). It passes on the tenth pass's RTL too, so it no longer tells the two apart.
* The reset run failed at seed 2: ``lookup with tag 0x3b4e72d8 ... unmatched in cycle 5622, but the
  insert of cycle 5297 ... was live; it ended PENDING``. A trace showed an earlier lookup of the key
  (tag 0x1f14c640) matched in tile 1 and its completion still queued in the timer when the reset
  dropped it, while the later, unmatched one had already come back from the top's stream. The
  interface allows all of it. At a reset the model now lets such an earlier waiting lookup excuse
  the later unmatched one, and with a scratch RTL whose tiles never report a hit the run still fails
  at its first reset (commit 27a1e02).

The whole bench then passes, twelve runs, at seeds 1, 2 and 3 in Verilator and at seed 1 in the
simulator (commit 402fd62):

=============== ========== ========== ========== ================ ===============
workload        seed 1     seed 2     seed 3     before, seeds    note
                                                 1 to 3
=============== ========== ========== ========== ================ ===============
inserts a cycle 0.3967     0.3945     0.4055     0.4042, 0.3975,  goal 0.5, open
                                                 0.3940
lookups a cycle 1.0000     1.0000     1.0000     1.0000           target 1.0
=============== ========== ========== ========== ================ ===============

The mean over the three seeds is 0.3989 against 0.3986 before.

Layouts
-------

A clean checkout of commit 3b2d4c5 built the tile and the timer, whose DEF, netlist, Liberty and LEF
are byte for byte those of the tenth pass; the same checkout, brought to commit 68f7a51, built the
top on them. The top's synthesis gave 70,222 cells (71,243 before). Its global route ended with 141
tracks of overflow (12 at the tenth pass), and the detailed route took 250 s to no violation. A
scratch layout of the same RTL with six threads gave the same final figures.

=========== ========================= ========= ======== ======== ======================= ====== ==========
level       outline (um)              WNS (ps)  TNS (ps) hold     overflow                DRC    area (um2)
                                                         (ps)
=========== ========================= ========= ======== ======== ======================= ====== ==========
rct_top     450.6 x 312.96            +8.1      0        +4.8     141 tracks              0      113,972
=========== ========================= ========= ======== ======== ======================= ====== ==========

The project's own checks in that checkout, at commit 68f7a51:

=========================== ====================================================================
own check                   result
=========================== ====================================================================
make flat-timing            PASS: functional setup +11.2 ps at SS, +151.2 at TT, +211.7 at FF,
                            hold +9.9, +7.0 and +4.8 ps; shift setup +605.2 ps at SS
make check-budgets          FAIL, 72 of 74 instance groups, two listed in signoff/pending (below)
make check-targets          PASS, nothing listed: port registers spread 22.7 ps (tile), 23.7 ps
                            (timer) and 21.7 ps (top); partitions' port registers +6.6 to
                            +25.6 ps from the top's mean; insertion delays 16.1 ps apart; SLVT
                            10.9%, 14.4% and 17.0%
make scan-sim               pass at every level
make reset-sim              pass at every level
make check-layout           7 of 7 at every level, no wiring fault
make handoff                11 of 11 in make check-handoff
make rct_top-equiv          equivalent
=========================== ====================================================================

``make check-budgets`` finds the top's side of ``u_timer/scan_in[3]`` 10.9 ps short of its hold
budget at FF, in both modes, while the whole path meets hold by +54.3 ps and the group's worst
path by +27.3 ps. The top's ECO round at FF takes the hold repairs' delay cells off a partition input
down to the views' hold budget with 8 ps to spare, but reads the pin's slack again after each
removal, before the changed net has wires. From ``build/rct_top/logs/eco_ff.log``::

    eco: u_timer/scan_in[3] lost delay cell hold45684 (21.4 ps), hold slack was 54.2 ps
    eco: u_timer/scan_in[3] lost delay cell hold34365 (16.0 ps), hold slack was 44.6 ps
    eco: u_timer/scan_in[3] lost delay cell hold41450 (43.3 ps), hold slack was 62.2 ps

Three cells, 80.7 ps at FF, came off a pin that read 54.2 ps first. The pin keeps +96.9 ps of its
setup budget at SS, so one of them back would meet both. The fix is to count the removed delays
against the first reading, but that changes the ECO script of every level, and the partitions'
layouts and sign-off runs would have had to be made again in this session. The item is listed.

Sign-off
--------

The whole runs were made one at a time in the same clean checkout, with ``--record``: the tile's
from commit 3b2d4c5 (the checkout was brought to 68f7a51 while it ran, a commit that changes only
the top's RTL and the documents), the timer's at 68f7a51 and the top's at 9dc736f, whose commits
after 68f7a51 change only the bench and signoff/pending. Both partitions ended SIGNOFF PASS with 27
checks passed and wrote the same figures to ``runs/signoff.csv`` as at the tenth pass, so the file
is unchanged.

The top's run ended SIGNOFF OPEN with 28 checks passed, open only on its two goals, which stay
listed. It took 10,474 s, of which its two timing-constraint audits, each on one thread, took about
2 h 35 min; on the ninth pass's layouts the same audits took about 84 minutes (run record *Tenth
pass*). For some 40 minutes they wrote only a few ports a minute to their tables, while the other
checks of the run had ended, so the pace was not a matter of load alone; the cause was not looked
into. The top's ``--record`` run wrote its new figures to ``runs/signoff.csv``.

=============================== ================== ================== ====================================
figure                          rct_tile           rct_timer          rct_top
=============================== ================== ================== ====================================
verdict                         PASS, 27 passed    PASS, 27 passed    OPEN, 28 passed (goals open)
setup at SS (ps)                +5.9               +6.0               +13.1
hold at FF (ps)                 +4.2               +5.9               +7.2
port register skew, SS (ps)     26.7               13.6               14.4
static drop VDD / VSS           0.57% / 0.95%      0.66% / 0.65%      0.85% / 0.87%
power (mW)                      66.07              45.51              335.83 with the partitions
coverage, lines / branches      100% / 100%        100% / 100%        99.87% / 99.84%
mutants caught                  26 of 30, 18 of 20 28 of 30, 18 of 20 26 of 30, 18 of 20
=============================== ================== ================== ====================================

Coverage leaves one point unreached, the live count's underflow guard (``rct_top_config.v:168``).
The six mutants that survive are those of the tenth pass: the table B lock compare of the list's
next find (now ``rct_top_dispatch_list.v:394``), the tile's victim generator (two), a tile's order
of expiry and probe, the stash mover's find preference and a timer bank's swap-arm merge.

Weaknesses and things not run
-----------------------------

* The top's timing-constraint audits took nearly twice as long as on the ninth pass's layouts, for
  a cause that was not looked into. At this pace a whole run of the top takes about three hours.
* The two scan-input rows of ``make check-budgets`` above are listed, not mended.
* The top's tree came out about 67 ps later than at the tenth pass at SS (the top's port registers
  at a mean of 544.1 ps against 477.6 ps), so the NIC's clock must reach the block's pin that much
  earlier (integration notes, Clock). The clock plan's spreads are met.
* CI was not rehearsed at these commits.
* ``lookup_behind_held_config`` passes on the RTL before the mend as well, and no test checks that
  ``ins_ready`` stays low while the list is full.
* An insert still waits in the shell behind an ``ECC_INJECT`` write whose masked insert waits in the
  list for a stash entry, and its timeout is then judged once it enters the list. The interface
  states that wait ("waits on the insert stream, with every packet behind it").
* The bench cannot pass at two slots a bucket, because the reference model expects the ID of four.
* The message model still lets its one shell insert wait in front of a full list, which the RTL no
  longer does; it was not run again.
* The release runs (``--release``) of every level were not run. The weaknesses of the ninth pass's
  RTL listed in its record stand, but for the insert held in front of a full list.
