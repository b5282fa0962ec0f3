Design review
=============

The plan was reviewed before design work by engineers who had no part in it and saw only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets. A
second review of the plan and the requirements followed, also by reading only. Each row below is a
case that broke the plan, the fix in the design, and the test or run that covers it. Test names are
runs of the top-level bench (``+test=NAME``) and the protocol models (``make model``). Rows B1 to B4
came later from the bench's random, timeout and directed runs. B1 to B3 were settled in the
interface, and B4 is open.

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
                   bound.                                                port spare cycles, which the interface now says.
B4        medium   A lookup waits in front of the dispatcher behind      Open. The dispatcher orders a lookup behind older   ``insert_behind_lookup`` (``make tb-
                   about 90 lookups held by completion backpressure; the inserts but not an insert behind an older lookup of open``), fails in 3 of 12 rounds
                   insert of its key, accepted two cycles later, passes  its key that still waits. The fix is a compare of
                   it and the lookup matches the new entry.              each insert with the few lookups waiting ahead of
                                                                         the dispatcher.
========= ======== ===================================================== =================================================== ==========================================
