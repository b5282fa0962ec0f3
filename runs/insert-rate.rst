Insert rate
===========

The sustained workload (``+test=workload``) accepts 0.416, 0.396 and 0.394 inserts a cycle at seeds
1, 2 and 3 against the required 0.5, with 1.36 to 1.42 moves an insert, and the load at the end of
the window is 85% (``bank_occupancy`` 0.850 to 0.860) where the workload aims at 90%. This record
accounts for where an insert spends its time and tries two changes of the insert path.

Where an insert waits
---------------------

``make tb-insert-probe`` runs the workload with a probe bound into the dispatcher that counts list
and stash occupancy by state and the update grants of each cycle (from the moment the top opens
after reset, so the fill is included). Lines of seed 1 at commit 9817f88:

.. code-block:: text

   probe: 18335 cycles, list full 0.326, stash full 0.137 of them
   probe: list entries waiting 5.95, finding 3.98, putting 2.94 (of which hinted 1.48)
   probe: stash entries 3.82, without context 1.76, without deadline 1.36, without find reply 2.28
   probe: grants a cycle, mover find 0.209, mover put 0.208, insert put 0.493, insert find pair 0.493
   probe: lookup_ready low 0.0011, update_ready low 0.033 0.028 0.036 0.035

The list is full in a third of the cycles, so the shell's insert register waits and ``ins_ready``
falls. By Little's law the 12.9 entries at 0.42 inserts a cycle stay about 31 cycles: 14 waiting to
send their pair of finds, 9.5 for the replies, and 7 waiting to send the put, half of them for a
free stash entry (the stash is full in 14% of cycles). The tiles' update ports are seldom full
(``update_ready`` low in about 3% of cycles), so the finds do not wait for room in a tile but for
a port that no mover or put takes in the same cycle, on both tables at once.

Attempt: independent finds
--------------------------

We changed the list so that an insert sends its table A find as soon as that bucket is unlocked
and a table A port is free, and its table B find later, with the locks always taken in table order
so that two inserts sharing both buckets cannot wait on each other. The stash compare was made at
each find, and a hinted put waiting for a full stash also gave up a table B bucket that another
entry's find B waited for. A second version sent the find B with the find A in one cycle where
both could go, and a third also ranked the find A above the insert's puts. The bench's twelve runs
passed with each version. Workload figures at seed 1:

========================================== ============ =========== ========== ==========
version                                    inserts      lookups     moves      occupancy
========================================== ============ =========== ========== ==========
finds as a pair (commit 9817f88)           0.4160       0.9978      1.363      0.860
finds independent, table order             0.3957       0.9958      1.432      0.850
independent, paired where both can go      0.4143       0.9968      1.433      0.859
as above, find A ahead of the insert puts  0.4070       0.9965      1.429      0.850
========================================== ============ =========== ========== ==========

Sending the finds apart made an insert wait twice (about eight cycles for each find), and pairing
them where possible only won back the loss. The move count rose because an insert that sees both
buckets at different times displaces more often. The change was not kept.

Attempt: victim by the other bucket
-----------------------------------

The third attempt left the tiles, the timer and every message as they are and aimed at the moves
an insert makes. The dispatcher keeps one bit for every bucket of both tables
(``rct_top_dispatch_room``), set when a find reply last saw the bucket full and cleared when one
saw a free slot. Each find reply's victim candidate is hashed into its other table already, so the
list reads that bucket's bit as the reply arrives. An insert whose buckets are both full then
displaces the victim whose other bucket was not last seen full, and the toggle still decides when
both bits are equal. The first reply's hint is kept until the second reply shows which victim goes.
Either victim may be chosen under the ordering rules, so a stale bit costs moves but not order.

By Little's law the stash alone cannot meet the goal at 1.36 moves an insert. At 0.5 inserts a
cycle it must pass 0.68 moves a cycle, so 12 entries allow 17.6 cycles a move, and a move's put
cannot leave earlier than about 17.8 cycles after the displacing put (below). At 1.1 moves an
insert, 12 entries would allow 21.8 cycles a move, above today's 19.5.

The bench's twelve runs pass with the change (``make tb-run``, seed 1). At seeds 2 and 3
(``TB_SEED=2`` and ``3``) all twelve failed in cycles 0 and 1 on a check of the bench's own probe
file (a completion at the port without a pick in the merge), on the RTL of commit 1c38a99 as well,
so the failure was not caused by this change (see Seeds 2 and 3 below). Workload figures, each
from ``make tb-insert-probe`` (seeds 1 to 3), which builds without that probe file, against the
earlier attempts at seed 1:

============================================ ======= ======== ======== ======= ==========
version                                      seed    inserts  lookups  moves   occupancy
============================================ ======= ======== ======== ======= ==========
finds as a pair (commit 1c38a99)             1       0.4195   1.0000   1.352   0.861
finds as a pair (commit 1c38a99)             2       0.3980   0.9998   1.427   0.850
finds as a pair (commit 1c38a99)             3       0.3992   0.9992   1.375   0.851
finds independent, paired where both can go  1       0.4143   0.9968   1.433   0.859
victim by the other bucket (commit c7539cf)  1       0.4198   0.9998   1.329   0.861
victim by the other bucket (commit c7539cf)  2       0.4050   0.9995   1.377   0.854
victim by the other bucket (commit c7539cf)  3       0.4085   0.9985   1.339   0.856
============================================ ======= ======== ======== ======= ==========

The moves fell by 1.7 to 3.5% and the rate rose by 0.0 to 2.3%, far short of 0.5 and of the 0.89
load. We think the bits help little for two reasons, neither of which we measured. A bucket that a
find saw with a free slot usually receives the put that follows, so its bit says free while the
bucket is full again. And the slots that lookups free, most of the free room at 90% load, are not
seen until the next find of that bucket. The RTL change stands on a commit of its own, and nothing
after it needs it.

The change was not synthesized, so its cost is not measured. The bits are 2,048 registers at four
slots a bucket (4,096 at two), read four times and written up to four times a cycle. It ran only in
Verilator, not in the simulator and not through the protocol models, which leave the victim's table
free.

The probe's window lines at seed 1, before and after the change:

.. code-block:: text

   commit 1c38a99:
   probe: window 4000 cycles, stash entries 10.85, stash full 0.448, list full 0.480
   probe: window list entries waiting 4.85, finding 4.43, putting 5.78 (hinted with the stash full 2.38)
   probe: window cycles with an entry waiting to find 3889, finds sent 0.431, bucket locked 0.111, other hold 0.011, no room 0.106, ports taken 0.341 of them
   probe: window ports taken by mover finds 0.151, mover puts 0.112, insert puts 0.077, otherwise 0.000; puts waiting unhinted 1.53, hinted 4.25
   probe: 2217 moves, cycles from the displacing put to find sent 2.75, find reply 11.80, context 9.18, deadline 15.79, all in 17.27, own put 19.53

   commit c7539cf, victim by the other bucket:
   probe: window 4000 cycles, stash entries 10.65, stash full 0.427, list full 0.472
   probe: window list entries waiting 3.77, finding 4.49, putting 6.49 (hinted with the stash full 2.97)
   probe: window cycles with an entry waiting to find 3692, finds sent 0.454, bucket locked 0.079, other hold 0.025, no room 0.116, ports taken 0.326 of them
   probe: window ports taken by mover finds 0.149, mover puts 0.112, insert puts 0.064, otherwise 0.000; puts waiting unhinted 1.49, hinted 4.99
   probe: 2161 moves, cycles from the displacing put to find sent 2.77, find reply 11.99, context 9.34, deadline 15.80, all in 17.32, own put 19.69

The window lines count only the workload's 4,000 measured cycles, where the older lines of the
probe also count the fill. A move's times are taken where the stash sees each message (its input
registers), from the cycle of the displacing put. In the window the stash holds 10.7 to 10.9 of its
12 entries and is full in 43 to 45% of cycles, and the list is full in 47 to 48%. Before the change
an insert spent about 11.6 cycles waiting to send its finds, 10.5 for the replies and 13.8 waiting
to send its put (15.06 list entries at 0.4195 inserts a cycle), and 4.25 of the 5.78 entries waiting
to put carried a hint, so most of that wait is for a stash entry. The pair of finds goes in 43 to
45% of the cycles in which an entry waits for it, and a third of those cycles are lost to ports
that a mover find, a mover put or an insert put has already asked for. A move's old deadline reaches
the stash 6.6 cycles after its context and is the last of its three messages.

A stash of 15 entries
~~~~~~~~~~~~~~~~~~~~~

To see whether the stash's size alone bounds the rate, we built the RTL of commit 1c38a99 once
with 15 stash entries (the most that the 4-bit stash index allows beside the untagged put). This is
a diagnostic, not a design option, because the requirements fix the stash at 12 entries. It gave
0.4135, 0.4060 and 0.4075 inserts a cycle at seeds 1 to 3, with 1.422, 1.532 and 1.472 moves an
insert. At seed 1 the stash held 13.2 of its 15 entries in the window and was full in 35% of
cycles, a move took 20.9 cycles and the list was still full in 52% of cycles. A larger stash let
more moves run at once, each took longer, and the insert's pair of finds lost as many cycles to
ports as before, so the rate did not rise.

Seeds 2 and 3
-------------

The probe's check at the completion port ran in reset too. The output stage's skid buffer clears
only once the reset has passed the two register stages in front of it, and in Verilator its
registers start with random values drawn from the seed. At seeds 2 and 3 the buffer started full,
so two made-up completions left the port with ``cpl_ready`` high in cycles 0 and 1, before the
merge had picked anything. At seed 1 it started empty. The bench itself counts no port transfer
while ``rst_n`` is low, and since commit 6b534c3 the probe does the same. The twelve runs of
``make tb-run`` then pass at ``TB_SEED`` 1, 2 and 3. The workload runs of those three calls, on
the RTL of commit 52e92e6, give the same figures as ``make tb-insert-probe`` gave on commit
1c38a99:

==================================== ======== ======== ========
figure                               seed 1   seed 2   seed 3
==================================== ======== ======== ========
``bench_lookups_per_cycle``          1.0000   0.9998   0.9992
``bench_inserts_per_cycle``          0.4195   0.3980   0.3992
``bench_bank_occupancy``             0.8608   0.8503   0.8511
moves an insert                      1.3522   1.4265   1.3745
==================================== ======== ======== ========

``make tb-insert-probe`` and the sign-off's bench were not run again for this.

What limits the rate
--------------------

The stash and the update ports limit the rate together. A move holds its stash entry for the swap's
reply (9.2 cycles), the old deadline from the timer (6.6 more) and 3.7 cycles of the top's registers
and queueing, 19.5 cycles in all at seed 1 on commit 1c38a99, so 12 entries carry at most 0.62 moves
a cycle, or 0.45 inserts at 1.36 moves an insert. A larger stash did not help. More moves then ran
at once and each took longer, and the insert's pair of finds, which needs a port in both tables in
one cycle behind the mover's traffic, still went in only 43% of the cycles in which it waited.
Neither bound moves far while the tiles and the timer stay as they are. A move's put leaves at the
earliest about 17.8 cycles after the displacing put, and at 0.5 inserts and 1.36 moves an insert the
stash allows 17.6. The levers in the specification's Bandwidth budget that take the old deadline off
the move's path (the old deadline held by the timer) or add update bandwidth (an update channel a
bank) each change a partition and its bench. ``bench_inserts_per_cycle`` stays open at 0.4195.
