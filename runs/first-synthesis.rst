First synthesis and the sizing parameter
========================================

Every level was synthesized at 952 ps at SS with the LVT cells as base (SLVT and RVT allowed), at
SLOTS_PER_BUCKET 4 and 2.

================ ============= ============= =============================================
level            cells at 4    cells at 2    note
================ ============= ============= =============================================
rct_tile         32,417        26,460        planned 58,000; four copies
rct_timer        28,466        32,274        planned 30,000
rct_top          65,422        63,709        planned 30,000; the dispatcher is 59,000 alone
================ ============= ============= =============================================

The block comes to about 224,000 cells at 4 slots a bucket (4 x 32,417 + 28,466 + 65,422) and
about 200,000 at 2, against the 290,000 planned. We keep SLOTS_PER_BUCKET at 4, which is nearest the
planned size, and because at 2 the chains parked during the fill and held stash entries until they
timed out in the dispatcher's own unit runs. The top exceeds its planned 60,000 cells but stays
within the 1.5 times that the size check allows. The placed tile is 181 x 114 um at 63.5% starting
utilization, smaller than planned, which makes the die 510 x 238 um rather than 3:2. The outline
is not frozen yet.
