First bench runs on the whole RTL
=================================

The ten runs of the top-level bench were run on the assembled RTL as soon as every unit existed.
Eight failed at first.

Long class timed out at once. Every insert of class 8,191 timed out within a few ticks::

    BENCH FAIL cycle 460: early timeout of context 0x64fd2b1373389d31 ...: accepted in cycle 424
    at tick 1, class 8191 ticks, deadline tick 8192, tick count now 2

The timer's already-due test compared the deadline with the sweep's reference tick by half the
14-bit range. That reference trails the tick count by up to a window, so a deadline 8,191 ticks
ahead of the tick count lies more than half the range ahead of the reference and was taken for an
overdue one. The test now counts only deadlines up to 7,168 ticks behind the reference as due.
After the fix six of the eight runs passed.

Lookup overtook its insert. In the workload run a lookup accepted one cycle after the insert of its
key came back unmatched. The insert was still waiting in the ingress skid buffer while the lookup
reached the dispatcher. Each lookup now carries the count of insert packets accepted before it and
waits while one of those, with its key, is still held in the ingress. The workload run then passed.

============================== ========== ==========
figure (workload, latency)     before     after
============================== ========== ==========
runs passing                   2 of 10    10 of 10
lookups_per_cycle              0.9965     0.9935
inserts_per_cycle              0.4002     0.3932
idle_lookup_latency_cycles     13         13
============================== ========== ==========

The random run failed on late timeouts under completion backpressure until the bench allowed for
the delay that backpressure causes, which the interface permits. The throughput goals (1.0 lookups
and 0.5 inserts a cycle) are still missed and listed as open; which stall limits them is not yet
found.
