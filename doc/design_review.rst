Design review
=============

The plan was reviewed before design work by engineers who had no part in it and saw only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets. A
second review of the plan and the requirements followed, also by reading only. Each row below is a
case that broke the plan, the fix in the design, and the test or run that covers it. Test names are
runs of the top-level bench (``+test=NAME``) and the protocol models (``make model``). Rows B1 to B4
came later from the bench's random, timeout and directed runs. Rows C1 to C5 came from a review of
the split insert finds, the ordering rules and the bandwidth budget, by reading the requirements,
the specification and the interface only. Rows D1 to D4 came from a review of the lookup that takes
a held insert (commit 5c01922), which worked concrete cases through the requirements, the interface
and the changed specification and then simulated them on the RTL.

========= ======== ===================================================== =================================================== ==========================================
finding   severity failing case                                          fix                                                 covered by
========= ======== ===================================================== =================================================== ==========================================
R1        high     Two inserts read one full bucket before either swap,  Bucket locks from find to put, so one requester     ``stash`` (two inserts on one full bucket,
                   both name the same victim, and the second swap        at a time chooses a victim; a put with a hint        victim matched or expired before its move),
                   overwrites the first insert, which is lost.           replaces the victim only if the slot still holds     message model
                                                                         its key and generation.
R2        high     A displaced entry loses its deadline when the swap's  The swap's arm reads and replaces the wheel entry    ``timeouts`` (relocated entry), ``stash``
                   arm overwrites its wheel entry, and a stash entry     and returns the old deadline to the stash entry;     (entry held in the stash past its
                   has no deadline at all.                               the mover times out stash entries itself.            deadline)
R3        high     A deadline that is already due when armed or          An arm that is already due expires at once;         ``timeouts`` (short class after its row's
                   relocated is skipped until the count wraps; a long    classes are at most 8,191 ticks and ticks at least   sweep, relocation of a due entry, longest
                   class can fall inside the current window.             16 cycles apart.                                     class at the fastest tick)
R4        high     The plan's outline closes only below 0.13 um2 a       The outline is sized from the measured cell area    first synthesis cell counts, placed
                   cell.                                                 at 62% with the SRAM channels counted, and fixed     floorplan, utilization check
                                                                         at RTL freeze.
R5        medium   Two matches in one row in consecutive cycles: the     The modify stage merges only its own slot into the  ``stash`` (two matches in one row),
                   second delete writes the first key back.              newest row from the in-flight window.                pipeline model
R6        medium   A lookup of a victim while its swap is outstanding    A stash hit on a pending entry marks it and         ``stash`` (lookup of a victim during its
                   finds no context, and the mover still places it.      completes when the context arrives; the mover drops  swap), message model
                                                                         a marked victim.
R7        medium   A scan that yields to arms reads 0.56 rows a cycle,   The scan owns one SRAM every cycle; the bank and    ``workload`` (moves per insert),
                   and the bank budget undercounts displacements.        wheel budgets count 1.5 moves an insert.             ``timeouts`` (sweep period under load)
R8        medium   A seed write moves every live entry's bucket.         Seed writes are taken only while no entry is live,  ``config``
                                                                         else refused and flagged.
R9        medium   A repeated live key sits in both tables and one       The insert's find checks both tables, the stash     ``stash`` (duplicate live key)
                   lookup gives two completions.                         and the in-flight list, and refuses a repeat.
S1        high     The 12-entry stash cannot hold the moves that the     A stash entry is freed when its own put is sent,    ``workload``
                   insert rate needs if each entry waits for the reply   and the next victim takes over the same entry; the
                   of its place (13.5 to 16.5 entries needed).           mover finds the next bucket while the context and
                                                                         deadline are on their way.
S2        high     A lookup during the final place of a move gives two   A put with a hint into a bucket locked since its    ``stash``, message model
                   completions or a false unmatched.                     find cannot fail, so the entry leaves the stash in
                                                                         the cycle its put is sent and the tile orders every
                                                                         later lookup after the put.
S3        high     Inserts stop when every stash entry holds a victim    A move never allocates a second stash entry, so     ``stash``
                   whose other bucket is full.                           chains always progress; after 32 moves a chain's
                                                                         entry is parked until a lookup or its timeout.
S4        high     A sweep that finds more due entries than it can       The scan pauses while a row's expiries wait, and    ``timeouts``, ``backpressure``
                   pass on loses them until the count wraps.             the window is taken from the tick count latched at
                                                                         the start of each sweep.
S5        medium   A lookup that marked a pending stash entry is lost    When the put reports placed instead of swapped, the ``stash``, message model
                   when the swap finds its victim gone.                  marked lookup completes as unmatched.
S6        medium   The wheel needs more SRAM accesses than the scan      A new insert finds both of its buckets and goes to  ``workload`` (moves per insert)
                   leaves when an insert makes 2.2 moves.                the emptier one, which cuts the moves; each arm is
                                                                         budgeted as two accesses.
B1        medium   A lookup accepted before its entry's deadline tick    No change to the design. The interface states that  ``random`` (seeds 1 to 20)
                   waits behind completion backpressure, the tick comes, the race is decided where the lookup reads the
                   and the entry times out before the lookup reads the   table, so a deadline tick before the lookup's
                   table: the lookup is unmatched.                       completion is transferred leaves either outcome,
                                                                         exactly one.
B2        medium   A repeated insert is held back by backpressure while  No change to the design. The interface states the   ``random`` (seeds 1 to 20)
                   its earlier entry is consumed, and is then placed     order-free window by events, not cycles: a placed
                   rather than refused.                                  repeat must never be found while the earlier entry
                                                                         is still live.
B3        low      Lookups at one a cycle fill the completion port, so   No change to the design. The timeout bound holds    ``timeouts`` (sweep period under load)
                   timeouts under that load come later than the sweep    while lookups and timeouts leave the completion
                   bound.                                                port spare cycles, which the interface states.
B4        medium   A lookup waits in front of the dispatcher behind      An insert waits in the shell while an older lookup  ``insert_behind_lookup`` (top bench)
                   about 90 lookups held by completion backpressure; the of its key is held there, with order marks that do
                   insert of its key, accepted two cycles later, passes  not wrap (Ordering rules, rule 10, commit
                   it and the lookup matches the new entry.              9817f88).
C1        high     Forty inserts whose keys share one table A bucket     The lookup takes an older insert of its key that    lookup_behind_insert,
                   arrive one every two cycles. The bucket's lock lets   is held in the insert skid buffer or hash register  insert_behind_lookup,
                   one find through about every nine cycles, the in-     (Top level, rule 10 of Ordering rules, commit       lookup_behind_waiting_insert and
                   flight list fills and the later inserts wait in front 5c01922).                                           held_insert_taken with a full list
                   of the dispatcher. A lookup of one of them, accepted                                                      (top bench).
                   in the next cycle, is dispatched at once, misses the
                   list and both tables and completes unmatched, and the
                   entry later times out. An insert whose count of older
                   lookups has just reached zero leaves the same gap to
                   the lookup dispatched next.
C2        high     At 0.5 inserts and 0.68 moves a cycle the 12 stash    Open. The stash's bound limits the insert rate      bench_inserts_per_cycle of the workload
                   entries allow 17.6 cycles a move. A move needs 14     (run record Insert rate). The levers are in the     run, whose figures signoff/pending
                   before queueing, and single-server waits at the       Bandwidth budget, and none is built.                lists.
                   budget's own loads add about 2.2 cycles at a bank
                   (82%), 1.3 at an update port (72%) and 2.5 at a wheel
                   SRAM (79% of the three that the scan leaves), so
                   about 20. Twelve entries then carry 0.6 moves, or
                   0.44 inserts a cycle, whatever the finds do. The
                   first pass fits this bound: 12 entries at 0.416 x
                   1.36 moves a cycle is 21.2 cycles a move.
C3        high     Class 0 timeouts under ``cpl_ready`` low fill the     An arm leaves an entry to the scan when 0 < (d -    Top bench timeout_after_hold (holds of
                   completion path and pause the scan, and ``cpl_ready`` ref) mod 2^14 <= ((tick_count - ref) mod 2^14) +    2,500 and 4,096 ticks); timer bench
                   stays low for 40,000 cycles (2,500 ticks). An insert  8,191 and is due otherwise (commit 44b4aa8), and    window, lag and lag_wrap runs.
                   of class 7 (8,191 ticks) armed just after it rises    the timer raises scan_behind while its older sweep
                   meets a ref from before the hold, 2,564 ticks behind  latch trails by more than 4,096 ticks, during which
                   the tick count, so (ref - d) mod 2^14 = 16,384 -      the top takes no insert (commit fa93f26), so no
                   2,564 - 8,191 = 5,629, below 7,168. The arm counts as deadline passes its reference modulo 2^14. The
                   due and the entry times out at once, 8,191 ticks      timing guarantee gives the outcomes of long pauses:
                   early. A class 7 arm made while the tick count is     never early, late by one wrap only for an entry
                   more than 1,025 ticks past ref does this, which takes that enters the in-flight list or is armed 8,193
                   897 ticks of pause in two sweeps (14,352 cycles), not ticks or more after its deadline, or a sweep held
                   the 8,000 that the timing guarantee gives.            for more than 16,319 ticks.
C4        medium   A lookup waits in front of the dispatcher behind a    The arm test of C3 takes this entry as due, since   timeout_behind_lookup (7,500 ticks). No
                   full completion queue while ``cpl_ready`` is low, and it is armed fewer than 8,193 ticks after its        test holds an insert for 8,193 ticks or
                   an insert of class value 0 accepted in the next cycle deadline, so it times out at once. An entry armed   more; timeout_in_shell (a full list),
                   waits behind it (ordering rule 10). After 120,000     8,193 ticks or more after its deadline still times  timeout_behind_inject_wait (an
                   cycles (7,500 ticks) ``cpl_ready`` rises and the      out a wrap late, which the interface allows. An     ``ECC_INJECT`` write).
                   insert is armed with d 7,500 ticks behind the tick    insert never waits in the shell for a full
                   count. (ref - d) mod 2^14 is 7,372 to 7,500, not      in-flight list or behind an ``ECC_INJECT`` write:
                   below 7,168, so the deadline is taken as ahead and    the insert port waits instead.
                   the entry times out when the count next reaches d,
                   8,884 ticks (about 142,000 cycles) after the hold.
                   The scan never paused, and the timing guarantee names
                   no such wrap.
C5        medium   The toggle that picks the table of an insert's victim Not applicable: the finds were not split (run       No test needed.
                   advances with every insert find, and an insert now    record Insert rate). An insert sends its two finds
                   sends two finds, in one cycle or in two. Counted per  in one cycle, and the toggle advances once an
                   find message it moves twice an insert, so nearly      insert.
                   every displacing put of a lone insert goes to the
                   same table. Counted per insert it alternates. The two
                   give different victims, chains and ``MOVES`` counts
                   for one stimulus.
D1        medium   A lookup L0 of K is held in the shell by completion   The lookup takes X like any other held insert, and  seed_behind_taken_insert (top bench)
                   backpressure, an insert X of K waits behind it, and   the packets behind X are marked when it is taken. A
                   a seed write W is accepted behind X. Once L0 has      marked seed write is refused as if X were still
                   left, a lookup of K accepted after W takes X in the   counted (commit 0572e33).
                   shell, and W then finds no live entry and is taken,
                   although X was live when W was accepted.
D2        medium   The tile's ``update_ready`` now reaches the           None in the design. The paths from                  sign-off slack of the top, make
                   dispatcher's lookup decision, and from there the      ``u_tile_*/update_ready`` meet setup in flat timing flat-timing, make check-budgets (run
                   lookup enables in the shell and the dispatcher (8     (+50.7 ps at worst); the top's side takes up to     record Seventh pass)
                                                                         48.9 ps over its budget share.
                   cells to ``lookup_ready`` in a quick synthesis of the
                   dispatcher alone, where before it steered only the
                   channel registers).
D3        low      The bench's probe file read the shell's removed       The probe charges refusals to the holds that are    make tb-run
                   ``lookup_wait`` and did not build.                    left (commit 139a613).
D4        low      The specification still called the dispatcher the     Wording changed in commit ab963bf.                  Not testable.
                   one ordering point, said that neither stream passes
                   the other, and let the live-entry count rise at
                   acceptance, where the RTL counts an insert when it
                   is sent to the dispatcher.
========= ======== ===================================================== =================================================== ==========================================
