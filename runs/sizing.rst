..
   ==========================================================================
   sizing.rst -- first synthesis of both levels and the choice of PIXELS
   ==========================================================================

======================
Sizing of PIXELS
======================

The first synthesis of the whole RTL was run at ``PIXELS`` = 16 with the flow's
settings (SS libraries of all three flavours, registers kept, same polarity).
The lane was synthesized again at 8 pixels with the same settings. The top's own
logic was synthesized with the tiles as black boxes.

==========================  =========  ==========  =========================
Run                         Cells      Registers   Source
==========================  =========  ==========  =========================
``gsr_lane``, 16 pixels     63,316     14,779      flow synthesis, d5d5865
``gsr_lane``, 8 pixels      58,400     12,000      same settings, lane RTL 41bb221
``silene_gsr`` own, 16      27,225     13,046      top alone, lanes as boxes
==========================  =========  ==========  =========================

The total is 16 lanes plus the top's own cells. At 16 pixels it is
16 x 63,316 + 27,225 = 1,040,281. At 8 pixels it is about
16 x 58,400 + 26,900 = 961,300, with the top's count at 8 pixels estimated
from its 16-pixel run less the smaller colour FIFO. Both lie above the target
of 430,000, so the value nearest the target is 8, and ``GSR_PIXELS`` defaults
to 8 from here on.

The lane is more than twice the planned 26,000 cells. About 28,000 of its
cells lie in the 17 wide products of the gradient stage, which carry 24 to
32-bit operands to hold the accuracy bounds of the specification. The gradient
arithmetic was narrowed afterwards (Tc, Bq and w), and the lane is being
reduced further, so later runs report smaller lanes.

After the area work
===================

The lane was then reduced to fit its ceiling of 52,000 cells: products are
formed whole in one stage, fields that are never live together share pixel
state registers, delay lines hold the complement in alternate stages, and
products by the reciprocal use its 17-bit mantissa. The same flow synthesis
gives the counts below.

==========================  =========  ==========  =========================
Run                         Cells      Registers   Source
==========================  =========  ==========  =========================
``gsr_lane``, 16 pixels     47,811     11,312      flow synthesis, export at 16
``gsr_lane``, 8 pixels      45,108     9,812       flow synthesis, 835da15
``silene_gsr`` own, 8       25,005     11,971      flow synthesis, tiles as views
==========================  =========  ==========  =========================

The total at 8 pixels is 16 x 45,108 + 25,005 = 746,733 cells before layout,
still about 1.7 times the target of 430,000, and 8 remains the nearest value
of ``PIXELS``.
