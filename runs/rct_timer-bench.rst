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
entry, a swap arm owes an old-deadline message with the entry's previous deadline to its stash
entry, and an arm whose deadline is due against the reference of its row owes an expiry at once.
Each sweep owes an expiry for every entry whose deadline lies in the window. An expiry that no
entry owes, an old deadline that differs, and an owed expiry that comes too late or never are
errors. The merge side keeps one queue a stream, so every completion must be the oldest of one
stream, and two directed checks test the bypass latency and the round-robin order.

The scan position is not visible at the ports, so the model follows it from ``init_done``: row
``r`` of a sweep is read 1,024 cycles after the same row of the sweep before, within a margin of 24
cycles. The bench changes ``tick_count`` only when no sweep starts within 40 cycles, so each latch
is known exactly. An arm within the margin of its row's read may land on either side of the scan,
and the model then accepts both outcomes: the old entry's expiry becomes optional, and the new
entry must expire soon where both orders agree that it does. When a test holds an expiry port
low, the scan may pause for any time, so the tick count is held first until both latches equal it.
Every later window is then empty and the model no longer needs the position.

For example, in the window run the tick count is held at ``T`` from 880 rows into a sweep, and
arms behind the scan get deadlines ``T - 1``, ``T``, ``T + 1`` and ``T + 2``. The next sweep latches
``T`` and must expire ``T`` at its row, within its margin. ``T + 1`` must not come until the sweep
after, whose window starts above ``T``. An expiry one sweep early or late is 1,024 cycles off.

Runs
----

Each run starts from its own reset, and all eight take 1.5 to 2.3 s together in Verilator
(``make tb-timer``, seed 1).

============ ======= ============================================================================
run          cycles  what it drives
============ ======= ============================================================================
workload     13,683  arms, swaps and completions at the rates of the sustained workload, ticks
                     every 16 cycles, deadlines of the eight default timeout classes
init         9,881   two resets with arms and completions offered during initialization, then a
                     swap of every slot (old deadline ``2n``), then swaps of a spread of slots
window       11,005  nine sweeps across the wrap of the tick count (from 16,234), deadlines at both
                     edges of the window and of the due bound, before and behind the scan and
                     within its margin
arms         5,276   new and swap arms, arms already due, one row in consecutive cycles, a slot
                     swapped right behind its own arm, rows taking turns in one SRAM with both row
                     buffers in use, every tile into one SRAM at once
backpressure 9,100   the scan paused behind a held expiry port, arms backed up behind due arms in
                     every tile and SRAM, swaps at full rate, random expiry ready
merge        22,410  bypass of the empty queue, round robin of five waiting streams, the queue's
                     capacity, completion ready released at every fill level from 0 to 72
reset        5,908   five resets in mid-traffic, with arms queued behind held expiry ports and
                     completions held, then swaps of the slots that had arms queued
random       18,161  random arms, ticks and completions while the scan is followed, then random
                     expiry ready with the tick count held
============ ======= ============================================================================

Every run ends with a swap of each slot it armed, so a lost or misplaced arm shows as a wrong old
deadline even where no deadline passed. The watchdog ends a run after 30,000 to 60,000 cycles.

The workload rates follow from the specification's Bandwidth budget. At one insert every two
cycles with 1.36 moves an insert, the tiles make 0.5 insert puts and 0.68 mover puts a cycle, and
each put is one arm, so the partition takes 1.18 arms a cycle (0.295 a tile). Each move starts with
a swapped put, so 0.68 arms a cycle are swaps and as many old deadlines go out. Each lookup ends
in one completion: the matching half from the tiles (0.125 a tile) and the unmatched half from
the top's stream (0.5). The run measured 1.1811 arms, 0.6783 swaps, 0.6780 old deadlines, 0.2487
expiries and 0.9835 completions a cycle over 12,000 cycles. Power takes this run, which is named
``workload`` as the sign-off's default expects.

Results
-------

Figures from ``signoff run signoff/rct_timer.toml --only design,bench,coverage,mutants --out
build/so_func``, run on three cores (``taskset -c 0-2``) at commit 4f5877c, which passed all four
checks (SIGNOFF PARTIAL). The run before it, with the same bench, failed only on the pending row
that still listed the timer's mutants.

====================== ================================ ================================
figure                 top's bench, dut.u_timer         partition bench
====================== ================================ ================================
bench runs             12, pass                         8, pass
lines                  100%                             100% (243 of 243)
branches               100%                             100% (107 of 107)
mutants, all           24 of 30                         27 of 30 (bar 26)
mutants, control       17 of 20                         18 of 20 (bar 14)
mutant check time      319 s on four cores              204 s on three cores
====================== ================================ ================================

The left column is from the run record *Bench under the refined ordering rules*. The same eight
runs also pass in the simulator (``make tb-timer-sim``). The mutant check's draw is unchanged.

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
15       a plain arm from tile 0 into W0 also waits for room in    A plain arm waits a few cycles while the
         the old-deadline queue                                    old-deadline queue holds two entries. That queue
                                                                   always drains, one a cycle, so only the arm's
                                                                   timing changes, and the specification bounds no
                                                                   arm latency. Tried: the backpressure run's swaps
                                                                   from every tile at full rate.
24       bit 7 of ``reference - deadline`` stuck at 0 in W1        Equivalent. The due test compares with 7,168
                                                                   (``0x1C00``), which depends on bits 13 to 10
                                                                   alone, so no input changes an output. The
                                                                   mutant check's proof did not finish within its
                                                                   limit.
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
* With ``completion_ready`` held low the partition takes 70 completions from two streams: the 64 of
  the queue, two in the output register and two in each input register. The bench requires at least
  64. An isolated completion appears two cycles after its transfer, as the Latency budget states.
* The bench allows a scanned expiry the margin plus 160 cycles after its row's read, and an arm
  that is already due 160 cycles, while every expiry port is ready. These bounds are the bench's
  own, since the specification gives none at the partition.

Nothing the specification states was seen to fail, so no row was added to ``signoff/pending``. The
``rct_*:mutants`` row there now covers the tile and the top only, because the timer passes both
bars.

Not checked
-----------

* The order of expiries at one port and the latency of an arm, for the reasons above.
* Valid held until ready at ``expire_*`` and ``completion_*``. The specification states that rule
  for the block's pins, not for channels between partitions.
* Gate-level runs and the partition's whole sign-off were not run here, so the power figure of the
  workload run is not yet measured.

Verilator 5.046 mishandles fixed arrays of queues indexed by a variable (a ``push_back`` into
element ``k`` went into other elements too), so the bench and model key their queues in
associative arrays instead.
