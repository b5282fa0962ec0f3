Insert rate
===========

The sustained workload (``+test=workload``) accepts 0.416, 0.396 and 0.394 inserts a cycle at seeds
1, 2 and 3 against the required 0.5, with 1.36 to 1.42 moves an insert, and the load at the end of
the window is 85% (``bank_occupancy`` 0.850 to 0.860) where the workload aims at 90%. This record
accounts for where an insert spends its time and tries one change of the insert path.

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

What limits the rate
--------------------

The stash bounds the rate on its own. A move holds its entry for the swap's reply (about eight
cycles), the old deadline from the timer (about six more) and the queueing at the banks and ports
on the way, about 20 cycles in all, so 12 entries carry 0.6 moves a cycle, or 0.44 inserts at 1.36
moves an insert. The list needs the tile round trip of about 10 cycles twice (find and put) plus
the waits above. The levers in the specification's Bandwidth budget (the old deadline held by the
timer, an update channel a bank, merged wheel arms) each remove one of these terms; none is built
yet, and ``bench_inserts_per_cycle`` stays listed with 0.416.
