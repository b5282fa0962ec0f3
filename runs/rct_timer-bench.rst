Partition bench of the timer
============================

The timer and completion partition now has a bench of its own, ``tb/rct_timer/rct_timer_tb.sv``,
which drives ``rct_timer`` at its ports and judges every output against a reference model at that
interface (``tb/rct_timer/rct_timer_model.sv``). Until now the partition was judged inside the top's
bench, which cannot see most of what the partition does: the order of its merge, the deadlines of
wheel entries that no tile ever uses, or an arm that is lost but whose entry is matched before its
deadline. ``designs/rct_timer.json`` runs the new bench, and ``make tb-timer`` runs it outside
sign-off (``make tb-timer-sim`` in the simulator).

The model
---------

The model holds the wheel as the design specification defines it (section Timer and completion
partition): one deadline and generation for each of the 8,192 slot IDs, starting at deadline ``2n``
and generation 0, the two sweep latches, and the scan position. An arm taken at a port replaces its
entry, and a swap arm owes an old-deadline message with the entry's previous deadline to its stash
entry. An arm owes an expiry at once unless ``0 < (d - ref) mod 2^14 <= lag + 8191``, where ``ref``
is the reference of its row and ``lag = (tick_count - ref) mod 2^14``. Each sweep owes an expiry for
every entry whose deadline lies in the window. An expiry that no entry owes, an old deadline that
differs, and an owed expiry that comes too late or never are errors. So is an expiry that comes
before the tick count reaches its deadline, for every deadline that lay 1 to 8,191 ticks ahead of
the tick count at its arm and less than 2^14 ticks past its row's reference. The model counts
ticks without wrapping for this check. A deadline that lies 2^14 ticks or more past the reference
cannot be placed against it (a deadline that passed more than 8,192 ticks ago reads as one ahead),
so its expiry is judged by the due rule and the windows alone.

``scan_behind`` is judged in every cycle after ``init_done`` and must be low in reset and during
initialization. The model keeps the ticks seen at each sweep latch, so while it follows the scan it
knows the ticks seen since the older latch, and ``scan_behind`` must be high exactly when that count
is above 4,096. The output may trail a change of the count by up to three cycles. Within the margin
of a sweep start either value is accepted where the two latches disagree. Once a held scan is
released with the tick count held, it may only fall, once, and not before the scan can have read
the held sweep's remaining rows and, where the newer latch also trails by more than 4,096 ticks,
the whole sweep after them.

The due test runs a few cycles after the port, with the tick count of that cycle, and in terms of
the deadline the limit is ``tick_count + 8191`` for either reference. A tick in between moves the
limit by one, so while the ticks run, an arm within four ticks past the limit may go either way.
While the ticks are held, every arm is judged exactly, and the model fails the bench if a tick
comes within 32 cycles of such an arm near the limit. The merge side keeps one queue a stream, so every completion must be the oldest of one
stream.

The merge's order is judged on every completion in every run. Completions leave in the order in
which they were granted, and a completion taken at a port in cycle ``a`` waits in its input
register from ``a + 1`` until its grant. So any completion taken in the same cycle as the one
leaving, or earlier, and still waiting was held when the leaving one was granted. A tile's
completion must then find no such completion of the top's stream, and no such completion of a tile
that comes before it in the rotation, counted from the last tile granted. Grants of the top's
stream leave the rotation where it was. The rule is the specification's (section Timer and
completion partition): the top's stream whenever it holds a completion, else the four tile streams
round robin. Directed checks in the merge run add the bypass latency, the top's stream alone at the
output while it is backlogged, and the tiles in strict turn while all four are backlogged.

The scan position is not visible at the ports, so the model follows it from ``init_done``: row
``r`` of a sweep is read 1,024 cycles after the same row of the sweep before, within a margin of 24
cycles. The bench changes ``tick_count`` only when no sweep starts within 40 cycles, so each latch
is known exactly. An arm within the margin of its row's read may land on either side of the scan,
and the model then accepts both outcomes: the old entry's expiry becomes optional, and the new
entry must expire soon where both orders agree that it does. When a test holds an expiry port
low, the scan may pause for any time, so the tick count is held first until both latches equal it.
Every later window is then empty and the model no longer needs the position.

The window run arms these edges at both references with the ticks held at ``T``, at lags of about
20 ticks behind the scan and 80 ahead of it: ``T + 8191`` must be left to the scan and ``T + 8192``
must expire at once. ``ref - 7168``, which the first design left to the scan, is now due.

For example, in the window run the tick count is held at ``T`` from 880 rows into a sweep, and
arms behind the scan get deadlines ``T - 1``, ``T``, ``T + 1`` and ``T + 2``. The next sweep latches
``T`` and must expire ``T`` at its row, within its margin. ``T + 1`` must not come until the sweep
after, whose window starts above ``T``. An expiry one sweep early or late is 1,024 cycles off.

Runs
----

Each run starts from its own reset, and the ten runs take 7.5 s together in Verilator (``make
tb-timer``, seed 1, at commit 166b1a6). The lag and lag_wrap runs take about 2.1 s and 3.3 s of it.

============ ======= ============================================================================
run          cycles  what it drives
============ ======= ============================================================================
workload     13,670  arms, swaps and completions at the rates of the sustained workload, ticks
                     every 16 cycles, deadlines of the eight default timeout classes
init         9,881   two resets with arms and completions offered during initialization, then a
                     swap of every slot (old deadline ``2n``), then swaps of a spread of slots
window       11,047  nine sweeps across the wrap of the tick count (from 16,234), deadlines at both
                     edges of the window and of the due limit, before and behind the scan and
                     within its margin
lag          138,351 the scan held at row 256 for 8,118 ticks, arms at the limit, one tick beyond,
                     at the reference and of the timeout classes at lags of 15 to 8,192 ticks
lag_wrap     211,782 the scan held for 12,000 ticks behind ``S'``, ``scan_behind`` at 4,096 and
                     4,097 ticks, arms within 12,351 ticks of the older latch once it is high, the
                     ticks run on after the release until every such deadline has passed
arms         5,276   new and swap arms, arms already due, one row in consecutive cycles, a slot
                     swapped right behind its own arm, rows taking turns in one SRAM with both row
                     buffers in use, every tile into one SRAM at once
backpressure 9,100   the scan paused behind a held expiry port, arms backed up behind due arms in
                     every tile and SRAM, swaps at full rate, random expiry ready
merge        27,404  bypass of the empty queue, the four tiles backlogged with the top's stream
                     idle, backlogged and offered about every other cycle, at three ready rates,
                     the queue's capacity, completion ready released at every fill level from 0
                     to 72
reset        6,466   five resets in mid-traffic, with arms queued behind held expiry ports and
                     completions held, then swaps of the slots that had arms queued
random       18,670  random arms, ticks and completions while the scan is followed, then random
                     expiry ready with the tick count held
============ ======= ============================================================================

The lag run is 1,956 cycles shorter than at c95ee52 because it now waits for the fall of
``scan_behind`` after the release instead of a fixed 2,200 cycles.

Every run ends with a swap of each slot it armed, so a lost or misplaced arm shows as a wrong old
deadline even where no deadline passed. The watchdog ends a run after 30,000 to 60,000 cycles.

The workload rates follow from the specification's Bandwidth budget. At one insert every two
cycles with 1.36 moves an insert, the tiles make 0.5 insert puts and 0.68 mover puts a cycle, and
each put is one arm, so the partition takes 1.18 arms a cycle (0.295 a tile). Each move starts with
a swapped put, so 0.68 arms a cycle are swaps and as many old deadlines go out. Each lookup ends
in one completion: the matching half from the tiles (0.125 a tile) and the unmatched half from
the top's stream (0.5). The run measured 1.1851 arms, 0.6743 swaps, 0.6739 old deadlines, 0.2467
expiries and 0.9895 completions a cycle over 12,000 cycles. Power takes this run, which is named
``workload`` as the sign-off's default expects.

Lags of a held scan
-------------------

The lag run holds tile 1's expiry port low before the scan reads 64 due entries in the last eight
rows of tile 1. They fill that tile's record queue, so when the next sweep reaches row 256 the scan
stops and stays there. Rows of tile 0 then keep that sweep's latch (``S'``) and rows of tiles 2 and
3 the latch before (``S``), one window of 59 ticks earlier. Entries of tiles 2 and 3 with deadline
``S'`` show that the scan has stopped, because they expire only after the release. The ticks run on
every 16 cycles. At each lag the ticks are held while tiles 0, 2 and 3 arm one row each at the limit
(``T + 8191``), one tick beyond, ``ref``, ``ref + 1``, ``ref - 1``, ``ref - 7168``, ``T`` and
``T - 1``, and one row with the timeout classes from 16 to 8,190 ticks after ``T``. Only rows of W1
to W3 take arms, because the held scan keeps W0, and tile 1 arms nothing, since a due arm of it
would wait behind the held port. Then the port is released with the tick count held, and the model
expects the rest of the held sweep and the next sweep, whose window is 8,133 ticks wide.

=============== ======================================================================
lag (S', S)     arms due at once, of 12 for each tile
=============== ======================================================================
15, 74          one beyond, ``ref``, ``ref - 1``, ``ref - 7168``
1,026, 1,085    one beyond, ``ref``, ``ref - 1``
4,100, 4,159    one beyond, ``ref``, ``ref - 1``
8,133, 8,192    tile 0 as above; tiles 2 and 3 only ``ref`` and one beyond, which is ``ref``
=============== ======================================================================

The run saw exactly these 37 expiries at once, and no arm of a timeout class was due. At a lag
above 1,025 the old rule took ``T + 8191`` for an overdue deadline. On a copy of the RTL with the old
due test, kept outside the repository, the lag run misses the arms one tick beyond at lag 15 and
then expires that entry at once (``unexpected expiry of tile 0 slot 0x218 ... deadline 9435``, armed
at tick 1,244). The window run on that copy misses the arms one tick beyond and at ``ref - 7168``.
A second copy that measured the lag from ``sweep_tick`` for every row fails both runs on the limit
arms of rows that have not been scanned.

Before commit fa93f26 the run ``lag_wrap`` was the lag run with two more lags, 8,193 and 8,300
ticks behind ``S'``, and it failed on 22 expiries before their deadline::

    BENCH FAIL cycle 133708: expiry of tile 0 slot 0x258 (row 75 entry 0) generation 1 at tick 8411 is 8191 ticks before its deadline 218

Once ``lag`` is 8,193 or more, a new deadline ``T + c`` with ``c = 2^14 - lag`` is ``ref`` itself and
is due at once, and a larger ``c`` wraps past ``ref`` into the next sweep's window. Main answered it
with ``scan_behind`` (specification, Timer and completion partition): the timer raises it while the
ticks seen since the older latch exceed 4,096, and the top takes no insert meanwhile. So at the
timer's ports an arm made after the rise comes from an entry accepted before it, with a deadline at
most 4,096 + 64 + 8,191 = 12,351 ticks past either reference, and no later than the tick count plus
8,191.

The run now follows that contract. It holds the scan as the lag run does and stops the ticks at
lags of 1,026, 4,037, 4,038, 8,193, 8,300, 10,000 and 12,000 ticks behind ``S'`` (59 more behind
``S``). At 4,037 the older latch trails by exactly 4,096 ticks, and ``scan_behind`` must stay low for
240 cycles with the ticks held. One tick later it must be high, and it rose at that tick (cycle
67,286, tick 4,256). Up to the rise the arms are those of the lag run. After it each of tiles 0, 2
and 3 arms the farthest deadline allowed (``min(T + 8191, S + 12351)``) and one tick less, ``ref``,
``ref + 1``, the deadline halfway from ``ref`` to ``T``, ``T``, ``T - 1``, ``T + 1``, and eight
deadlines spread up to the farthest. At a lag of 12,000 the farthest is only 292 ticks past ``T``.
No arm after the rise lies behind its reference, because such a deadline is 2^14 - 1 ticks past it
modulo 2^14.

The release comes with the tick count held at 12,218. ``scan_behind`` stays high while the scan
reads the rest of the held sweep and the next one, whose window is 12,000 ticks wide and takes
about 4,000 expiries, and falls 6,799 cycles after the release, at the start of the sweep whose
latches both equal the tick count. That fall marks a sweep start at the ports, so the model takes
up the scan again from it, and the ticks run on until the older latch trails the tick count by
12,479 ticks. The run passes with no early expiry and no missing one, and 225 expiries were
judged against their deadline.

The timer itself only gained the output in fa93f26, and its due rule is unchanged. So the run
passes because its arms keep to the top's contract, and the new checks of ``scan_behind`` are what
it adds at the partition.

The hold stops short of 16,383 ticks, so the saturation of the count is not reached.

Results
-------

The latest figures come from ``signoff run signoff/rct_timer.toml --only
design,bench,coverage,mutants -j 3 --out build/so_func4``, run on three cores (``taskset -c 0-2``)
at commit 166b1a6 on the RTL of fa93f26. It passed all four checks (SIGNOFF PARTIAL), with lag_wrap
among the bench's ten runs. The run before it (so_func3, at c95ee52) had nine runs and the RTL
before ``scan_behind``. At the merge before that (f790e35) the window run failed, since it still
required the old bound of 7,168 ticks (``unexpected expiry of tile 0 slot 0x285 ... deadline
9066``).

====================== ====================== ====================== ======================
figure                 at 50afc00 (so_func2)  at c95ee52 (so_func3)  at 166b1a6 (so_func4)
====================== ====================== ====================== ======================
bench runs             8, pass                9, pass                10, pass
simulation             2.49 s                 5.89 s                 10.81 s
lines                  100% (243 of 243)      100% (243 of 243)      100% (254 of 254)
branches               100% (107 of 107)      100% (107 of 107)      100% (113 of 113)
mutants, all           27 of 30 (bar 26)      28 of 30 (bar 26)      28 of 30 (bar 26)
mutants, control       18 of 20 (bar 14)      18 of 20 (bar 14)      18 of 20 (bar 14)
mutant check time      242 s on three cores   242 s on three cores   239 s on three cores
====================== ====================== ====================== ======================

The new counts behind ``scan_behind`` brought two mutants into the draw, and the lag run catches
both through its ``scan_behind`` check: 15, the saturation test of the older count inverted, so
that the count never moves, and 106 (a control mutant), a sweep start that never comes. Because of them the wheel mutant that was 15 is now
16. The four survivors are the ones of so_func3, described below, so no survivor is new.

At so_func3 the change of the due test moved one mutant of the draw. Old mutant 24 (a bit of ``reference -
deadline``, which no longer exists) is replaced by a constant bit of the SRAM's write data, which
the arms run catches. The one mutant in the new due logic (19, the limit compare inverted in W3) is
caught by the arms run, so no survivor is new. The two copies with altered due tests above try the
limit checks where the draw does not. The simulator (``make tb-timer-sim``) was not run at c95ee52 or at
166b1a6, and the ten runs were not repeated at seeds 2 and 3.

At 50afc00 the eight runs also passed in the simulator (``make tb-timer-sim``), where the merge run
took 27,377 cycles. The draw holds no mutant of the merge's grant logic, so the new
order checks were tried on three altered copies of the merge, kept outside the repository. Each was
built into the bench in Verilator and given the merge, random and workload runs, and each failed
all three runs.

=============================================== ================================================
merge                                           first report (merge run)
=============================================== ================================================
five streams round robin, as before the change  a tile's completion while the top's stream was
                                                backlogged with 57 more
the tiles ahead of the top's stream             a tile's completion ahead of a top completion
                                                taken in the same cycle
the tile rotation also advanced by top grants   tile 0 after tile 1 while tile 2 waits
=============================================== ================================================

The merge run reaches both rules often. Its backlogs checked 91 top-first steps and 1,653 tile
round-robin steps, 125 of them with top completions between the two tile grants. Over the whole
run the order check saw 2,091 top completions leave ahead of waiting tile completions and 557 tile
grants with a choice of tiles, 118 of them after a top grant. A run that reaches none of these
fails. The port-level order check only sees a choice where the competing completion was taken no
later than the one leaving, so it decides fewer tile steps than the directed check.

Of today's six survivors at the top's bench, four are caught. Each of these shows that a check of
the bench fails on a bad design:

======== ====================================================== ===================================================
mutant   change                                                 first report, run
======== ====================================================== ===================================================
11       the arm queues' reset lost                             an expiry of tile 0 slot 0x106 generation 1 after a
                                                                reset, where the wheel holds generation 0 (reset)
23       initial deadline ``2n + 1`` for entry 0 of SRAM W3     old deadline 3633 for stash entry 10, expected 3632
                                                                (reset; init finds it too)
28       a second row buffer allocated over a busy one          tile 1 slot 0x00b never expires (backpressure)
101      sixth place of an arm queue written from the idle bus  an old deadline for a stash entry with no swap
                                                                outstanding (arms)
======== ====================================================== ===================================================

Survivors
---------

======== ========================================================= ===============================================
mutant   change                                                    why no test at the ports sees it
======== ========================================================= ===============================================
4        priority mask bit 3 of the expiry arbiter of tile 3       It reorders expiries of one tile between SRAM
         inverted                                                  engines 2 and 3. The specification fixes no
                                                                   order at an expiry port, so the bench checks the
                                                                   set of expiries and their sweep, not their order.
                                                                   Tried: the backpressure and random runs, with
                                                                   due arms behind held expiry ports.
16       a plain arm from tile 0 into W0 also waits for room in    A plain arm waits a few cycles while the
         the old-deadline queue                                    old-deadline queue holds two entries. That queue
                                                                   always drains, one a cycle, so only the arm's
                                                                   timing changes, and the specification bounds no
                                                                   arm latency. Tried: the backpressure run's swaps
                                                                   from every tile at full rate.
103      an arm of tile 3 that hits row buffer 1 of W3 asks for    The arm still merges into buffer 1. It only
         a free buffer instead                                     waits while no buffer is free or the scan owns
                                                                   the next cycle. The swap case where the two
                                                                   rules differ needs buffer 0 free while buffer 1
                                                                   waits for its read, and no sequence reaches that.
                                                                   Tried: the arms run's rows taking turns in one
                                                                   SRAM.
105      a swap arm of tile 3 that hits buffer 1 of W0 before its  The swap waits one cycle and then takes the same
         read waits even for an entry already merged               old deadline from the merged entry. Tried: the
                                                                   arms run's slot swapped right behind its own
                                                                   arm.
======== ========================================================= ===============================================

The last three change only when an arm takes effect, and the bench cannot judge that from the ports
without a latency that the specification does not give.

What the RTL does where the specification is silent
----------------------------------------------------

* Outputs while not valid: ``expire_slot``, ``expire_generation``, ``old_deadline_stash``,
  ``old_deadline`` and ``completion_data`` keep the last value that their registers took. The bench
  does not judge them.
* The first sweep after reset: both latches start at the tick count seen during initialization, so
  the first window is empty. The bench accepts, but does not require, expiries of never-armed
  entries up to 64 ticks behind the tick count in that sweep.
* ``init_done`` rises 259 cycles after ``rst_n`` rises. The bench allows 256 (the wheel's rows) to
  265 (the specification's figure for the block, which includes the top's own stages). Every ready
  rises in the cycle of ``init_done`` and no valid is high before it.
* With ``completion_ready`` held low the partition can take 70 completions from two streams: the
  64 of the queue, two in the output register and two in each input register. The merge run offers
  50 on the top's stream and 50 on tile 1's, and 68 went in. All 50 of the top's went in first, so
  its input register was empty, and 18 of tile 1's filled the rest. The bench requires at least 64. An isolated completion appears two cycles after its transfer, as the Latency budget states.
* The bench allows a scanned expiry the margin plus 160 cycles after its row's read, and an arm
  that is already due 160 cycles, while every expiry port is ready. These bounds are the bench's
  own, since the specification gives none at the partition.

No statement of the specification is seen to fail at the partition's ports. The early expiries of
lag_wrap are answered by the top's insert hold (section Lags of a held scan), so the row
``rct_timer.lag_wrap`` has left ``signoff/pending``.

Not checked
-----------

* The order of expiries at one port and the latency of an arm, for the reasons above.
* Valid held until ready at ``expire_*`` and ``completion_*``. The specification states that rule
  for the block's pins, not for channels between partitions.
* A timeout late by one wrap, which the specification allows after holds of 4,097 ticks or more.
  No run holds an arm in front of the table while its deadline passes, and the bench has no check
  that a timeout comes at most one wrap late.
* Lags above 12,000 ticks, and a hold longer than 16,319 ticks, where a window of a held sweep spans
  the whole tick range. No run reaches the saturation of the tick counts behind ``scan_behind``
  (16,383 ticks), which would take about 262,000 cycles of hold.
* The insert hold itself, which lies in the top. The bench only keeps its arms to the contract that
  the hold gives.
* Gate-level runs and the partition's whole sign-off were not run here, so the power figure of the
  workload run is not yet measured.

Verilator 5.046 mishandles fixed arrays of queues indexed by a variable (a ``push_back`` into
element ``k`` went into other elements too), so the bench and model key their queues in
associative arrays instead.
