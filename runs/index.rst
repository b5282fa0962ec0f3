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

Records
-------

* ``first-synthesis.rst``: cell counts of the first synthesis and the choice of SLOTS_PER_BUCKET.
* ``first-bench.rst``: the first bench runs on the whole RTL, the two faults they found and
  their fixes.

Layout pictures of the placed levels: ``rct_top-place.png``, ``rct_tile-place.png``,
``rct_timer-place.png``.
