Lookup rate of the workload run
===============================

The workload run offers a lookup in every cycle of its 4,000-cycle window and accepts 0.9978 a
cycle at seed 1, against the specification's 1.0. We traced every refused cycle back into the
design with the bench's probe file (``tb/rct_top_probe.sv``), which reads the dispatcher, the join
table, the top's completion queue, the stash, the merge and the tiles by hierarchical name. Only
the bench's own make targets compile it in, because the sign-off bench must not reach into the
design. The figures below are from ``build/tb/verilator/rct_top_tb +test=workload +seed=N``
for N = 1 to 3, on the RTL of commit 8961ac9, built by ``make tb-build``.

How a lost cycle is charged
---------------------------

``lkp_ready`` is the registered ready of the two-entry skid buffer at the pins. It falls in a cycle
only if, in the cycle before, the hash register held a lookup that the dispatcher did not take.
The probe therefore charges each cycle in which the bench offers a lookup and ``lkp_ready`` is low
to the dispatcher's refusal one cycle earlier, and records which terms of ``lookup_ready`` were low
then (``accepting``, ``join_id_free``, ``completion_lookup_room``, ``probe_room`` of both tiles,
``put_waiting`` of both buckets), together with the shell's hold of a lookup behind an older insert
of its key (``lookup_wait``). Every lost cycle of the three runs had such a refusal, and each had
exactly one term low.

Lost cycles by cause
--------------------

=================================================== ======== ======== ========
cause, in the cycle before the port refused          seed 1   seed 2   seed 3
=================================================== ======== ======== ========
a put to one of the lookup's buckets in its channel  5        7        12
top completion queue at its admission limit          3        10       7
older insert of the key still in the shell           0        0        6
probe channel to a table A tile full                 1        0        0
join ID still in use                                 0        0        0
total lost in the window                             9        17       25
lookups accepted a cycle                             0.9978   0.9958   0.9938
=================================================== ======== ======== ========

Completions at the port in the window, counted in the order of the merge's picks so that each is
known by its source:

=================================================== ======== ======== ========
kind                                                 seed 1   seed 2   seed 3
=================================================== ======== ======== ========
matched by a tile                                    1,981    1,976    1,974
matched from the top (in-flight list or stash)       8        9        8
unmatched lookup                                     1,987    1,984    1,979
timed out, refused duplicate, configuration reply    0        0        0
port idle before the window's first completion       12       12       12
port idle after it                                   12       19       27
=================================================== ======== ======== ========

The port was never held by ``cpl_ready``, the merge's queue was never full and its output stage
never refused, and the port was busy in every cycle in which a lookup was refused.

What the causes point to
------------------------

No lookup is lost inside the merge or to a completion that is not a lookup. The window holds no
timeout (every entry has the 8,191-tick class at 64 cycles a tick), no repeated key and no
configuration read, so the workload itself leaves the port all 4,000 cycles for its lookups, and
1.0 is not out of reach on that count. The idle port cycles after the first completion are holes
that follow the lost lookups, not their cause. We did not trace each hole, but there are never
more of them than lost lookups and early completions (matched from the top) together.

The largest cause is the order between puts and probes (Ordering rules, rule 1). A lookup waits
while a put to one of its buckets is in the update channel to that bucket's tile. The probe
measured 0.26 to 0.33 puts in each tile's channel on average, about 1.14 over the four tiles. A
lookup's bucket in each table falls in one tile of two and one local bucket of 512, so it meets a
put with a chance of about 1.14 / 1,024 = 0.11% a lookup, which is 4.5 lost cycles expected in a
window of 4,000. With every other cause removed, a window with no loss at all would still come
out in only about e^-4.5, or 1%, of runs. The measured counts (5, 7 and 12) lie at or above that
figure. In 18 of the 24 (4 of 5, 2 of 7 and 12 of 12) the tile's ``update_ready`` was high and no
second put waited behind, so the put left the channel in the very cycle in which it held the
lookup back. A probe sent in that cycle would have reached the
tile one cycle after the put, so the hold seems to be needed only for a put that stays in the
channel. We have not checked that against the ordering rules, and it would put the tiles' ready
into the dispatcher's decision, which the top level avoids for timing.

The second cause is the admission credit of the top's completion queue.
``completion_lookup_room`` admits a lookup only while at most three of the queue's five places
(four entries and the output register) are taken, whether or not the lookup will need one. All
unmatched lookups, about 0.5 a cycle, leave through this queue and the merge's fifth input, and
the merge takes its five inputs round robin. Whenever a tile also holds a completion, the top's
stream therefore gets at most one pick in two, which is just its arrival rate. Its queue has no
margin to drain a burst, and the probe counted 1,145 to 1,631 cycles of the window in which the
queue's output waited because the merge had served a tile. A typical stall, with each step giving
the queue's occupancy and the merge's grant (``T`` the top, ``a`` to ``d`` the tiles)::

    lookup lost in cycle 13427: top completion queue full [top queue 4, draining; occupancy and
    grant before: 2d 3T 3T 3c 2T 2b 2T 3c 2T 3a 3d 3T 4b 3T 4a 3T], completion port busy

The third cause, at seed 3 only, is the shell's hold of a lookup whose key has an older insert
still in the insert stream's skid buffer or hash register (two lookups, three cycles each). The
workload draws matching keys from every live entry, including entries accepted a cycle earlier,
so this can happen at random. The one full probe channel, at seed 1, followed a cycle in which
the tile's ``probe_ready`` was low.

Other figures of the workload run
---------------------------------

The probe also prints these figures, over the same window. Residence counts only entries that
start in the window, to their ends after it.

=================================================== ================ ================ ================
figure                                              seed 1           seed 2           seed 3
=================================================== ================ ================ ================
inserts accepted a cycle                            0.416            0.396            0.394
moves an insert                                     1.363            1.418            1.392
list residence in cycles, mean and 95th percentile  36.0, 86         37.6, 103        38.5, 100
stash residence in cycles, mean and 95th percentile 19.6, 28         19.5, 29         19.6, 28
update port transfers a cycle, tiles a0 a1 b0 b1    .57 .56 .61 .60  .57 .54 .56 .61  .55 .55 .57 .59
SRAM accesses a cycle, least busy bank              0.675            0.665            0.685
SRAM accesses a cycle, busiest bank                 0.748            0.754            0.751
wheel SRAM busy, least busy of W0 to W3             0.702            0.699            0.691
wheel SRAM busy, busiest of W0 to W3                0.762            0.737            0.744
wheel SRAM busy with the scan, each                 0.250            0.250            0.250
=================================================== ================ ================ ================

List residence runs from an insert's acceptance into the list to its put or refusal, and stash
residence from the put that displaces an entry to the entry's own put.

Reads make about three quarters of every bank's accesses. Arm reads and arm writes are equal in
every wheel SRAM, so the wheel's busy fraction is the scan's quarter plus two accesses an arm.

Checks of the probe
-------------------

The probe fails the run (``BENCH FAIL``) where its own accounting breaks: a lost cycle with no
refusal at the dispatcher in the cycle before, or a completion at the port that is not the one
the merge picked next. Both were seen to fail. The first version counted the merge's picks from
time zero, while its input registers still held random values before reset, and failed seed 1 with
4,010 errors, all from the order check. A copy that charged each lost cycle to the dispatcher in
the same cycle failed on the first lost lookup::

    BENCH FAIL cycle 14460: probe: lookup refused at the port in cycle 14461 with no refusal at
    the dispatcher before it

The order check itself also read the port in reset, where the output stage still held its random
start values, and failed every run at seeds 2 and 3 in cycles 0 and 1 (run record Insert rate,
section Seeds 2 and 3). Since commit 6b534c3 it skips the port while ``rst_n`` is low. A scratch
copy that dropped the merge's first pick after initialization failed at seeds 1 and 2 on the first
completion, the reply to the bench's read of the ID register::

    BENCH FAIL cycle 293: probe: completion 0x00000003000000005243543100000401 at the port without
    a pick in the merge

Lookups that take a held insert
-------------------------------

Two causes of the later bench (commit 6b534c3) lay in the design. At seed 2 the one refused lookup
was held by a put of its key that left the update channel in the same cycle, and at seed 3 three
lookups waited in the shell behind an older insert of their key that waited for room in the full
in-flight list. Since commit 5c01922 a lookup takes such an insert in the shell and completes as
matched from the top with its wake context, and the insert is dropped (specification, Top level,
ordering rule 10). A put that its tile takes in the lookup's cycle no longer holds the lookup,
because the tile performs a bucket's operations in arrival order and the probe arrives at least a
cycle after the put. The message model was run again with the new shell rule (model findings,
finding 1), and the bench has directed cases for both changes (``held_insert_taken``,
``held_repeat_taken``, ``lookup_beside_leaving_put`` and ``held_insert_after_lookup``).

The workload runs of ``make tb-run`` at ``TB_SEED`` 1 to 3, before on the RTL of commit 016a022
and after on commit 139a613 (the workload's stimulus is the same in both):

=============================================== ======== ======== ========
figure                                           seed 1   seed 2   seed 3
=============================================== ======== ======== ========
lookups a cycle, before                          1.0000   0.9998   0.9992
lookups a cycle, after                           1.0000   1.0000   0.9998
lookups that took an insert in the shell         0        2        1
inserts a cycle, before                          0.4195   0.3980   0.3992
inserts a cycle, after                           0.4195   0.4025   0.4012
=============================================== ======== ======== ========

The one lookup still refused, at seed 3, waited for a put of its key that stood first in the update
channel to tile b0 while that tile held ``update_ready`` low. A probe must not pass that put
(ordering rule 1), so this hold stays::

    lookup lost in cycle 16303: put waiting to table B bucket [put to tile b0, first with ready low],
    completion port busy, 16 lookups in flight

The probe now also fails a run where a put that leaves its channel in that cycle holds a lookup.
That check was seen to fail on a copy of the design with the old hold put back.

Open
----

The lookup figure at seed 3 stays open in signoff/pending at 0.9998. Answering such a lookup from
the put in the channel would take the put back after its victim has moved to the stash, and we
have not designed that. The sign-off bench runs without the probe, so the sign-off's workload run
prints the goal figures but none of the probe's lines.
