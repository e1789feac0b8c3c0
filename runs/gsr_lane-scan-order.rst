..
   ==========================================================================
   gsr_lane-scan-order.rst -- tile scan chains in the order of the clock tree
   ==========================================================================

================================================
Tile scan chains in the order of the clock tree
================================================

.. sectnum::

Runs
====

The tile's two scan chains of 4,906 flops are restitched behind the clock
tree. Release 1.2 took each chain's clock leaves in bands of 20 um and put
a lockup latch at every change of leaf, 306 and 496 of them. The runs below
order the leaves by the clock tree instead and put a latch only where a
hop's clock skew calls for one. Every run used 4 threads.

========  ========  ============================================================
Run       Commit    What ran
========  ========  ============================================================
A         --        The placed tile of release 1.2 (``7_place.odb``), the clock
                    tree built as ``8_cts`` builds it, the chains as stitched by
                    place, placement parasitics; arrivals and hop slacks read
                    by a one-off script, not kept
Trials    --        ``flow/gsr_lane/8_cts.tcl`` in a scratch folder with the
                    settings of the table in section 4, read on its saved
                    database with placement parasitics
0         d4d28b3   ``make gsr_lane-final`` in a folder of its own with
                    ``gsr_lane.SCAN_RESTITCH_ORDER=bands`` on the command line
1         d4d28b3   ``make gsr_lane-final``, tree order, setup margin 10 ps
2         e2425b9   ``make gsr_lane-final``, setup margin 20 ps, then the checks
                    of section 7 and ``signoff run signoff/gsr_lane.toml
                    --only slack,structure``
========  ========  ============================================================

Run 0 rebuilt release 1.2's tile, and its final reports match the release's
to the last digit. The checks and sign-off of run 2 ran on its layout at
commits ``e2425b9`` to ``0fb51c0``, whose changes leave the layout as it
was.

Cause
=====

A scan hop fails hold at FF where its capture clock comes later than its
launch clock, and the 5% early and late derates act on both clock paths
below the last cell that they share. The arrivals of run A decide where
that matters. The table gives the spread of early arrival at FF, among the
flops of a leaf and among the mean arrivals of the leaves in each larger
group of the tree. Flop arrivals run from 91.1 to 106.4 ps.

=====================================  ======  ===============  =======  =======
Group                                  Groups  Leaves a group   Median   Largest
                                                                spread   spread
                                                                ps       ps
=====================================  ======  ===============  =======  =======
Flops of one leaf                      788     1                0.26     6.70
Leaves on one parent                   97      8.1              2.3      11.2
Leaves under one cell two levels up    13      60.6             10.6     12.3
Leaves under one cell three levels up  3       262.7            13.1     14.4
=====================================  ======  ===============  =======  =======

The hops of the chains stitched by place show what each relation costs. The
table gives the hold slack at FF at the scan input, as the flow's repair
reads it with the 10 ps uncertainty, and the hops under the repair's 12 ps
margin.

=========================  =====  ==========  ============
Launch and capture         Hops   Mean slack  Under 12 ps
                                  ps
=========================  =====  ==========  ============
Same leaf                  4,061  24.3        68
Leaves on one parent       1,965  21.5        83
Last shared cell 2 up      2,110  17.4        323
Last shared cell 3 or up   1,674  13.7        763
=========================  =====  ==========  ============

A fit over all hops gives slack = 24.6 - 1.23 dA - 0.072 u ps, with dA the
capture's arrival over the launch's and u the sum of the two unshared clock
paths, and a residual standard deviation of 6.1 ps. A launch flop of SLVT lowers it by 6.3 ps.
Arrival alone does not separate good hops from bad ones: a change of leaf
between leaves of one parent costs about 3 ps, one whose last shared cell
lies three levels up about 11 ps. The chain therefore has to stay within a
branch of the tree before arrival can help.

Fix
===

``restitch.tcl`` takes a new order, ``tree``, which the tile turns on
(``SCAN_RESTITCH_ORDER``); the top keeps the band order and its report.
After the tree is built, the timer's early arrivals at FF are read at every
scan flop and clock cell before any edit. Each chain then takes its leaves
depth first down the tree, so that it leaves a branch only once it has
taken every leaf of the chain below it. Branches go nearest first from where
the chain stands. Leaves on one parent go nearest first among those whose
mean arrival rises by at most ``SCAN_RESTITCH_RISE`` (1 ps) over the last
leaf's, or else the latest. Flops within a leaf keep the nearest order.

A change of leaf takes a latch where its skew, the capture's arrival over
the launch's plus ``SCAN_LOCKUP_DERATE`` (0.05) times the two unshared
paths, exceeds ``SCAN_LOCKUP_SKEW`` (6 ps). A hop between R flops has about
11 ps of slack above the margin at zero skew, and the limit spends about
half of it. The report gives, per chain, the hops by the level of the last
shared clock cell and the latches by case: ``rise`` where the arrival rise
alone exceeds the limit, ``unshared`` where the derate adds the rest.

With the repairs' setup margin at 10 ps, run 1 closed the routed tile at
+22.2 ps of setup at SS, where run 0 closed at +35.2 ps. Both repairs met
their margin on the estimates, so the tile's setup repairs now keep 20 ps
in hand (run 2).

The routed floorplan check stopped chain 0 of run 1 after 832 flops. The
repair had hung the hop from ``late_select[3]`` behind a ``CKINVDCx20``
on that flop's functional net, and the tile's check did not count a clock
inverter as a repeater. It now does, as the top's check already did.

Trials
======

The table lists the trials at the clock tree stage, after its repairs, with
placement parasitics. Scan wire is the sum of the hops from flop centre to
flop centre.

===========================================  =======  ============  ======  =======
Order and limits                             Latches  Hops under    Scan    Longest
                                                      12 ps, same   wire    hop
                                                      leaf, across  um      um
===========================================  =======  ============  ======  =======
Bands, latch at every change (release 1.2)   802      133, 0        19,660  48.6
Tree, leaves by arrival alone, skew 5 ps     68       166, 8        22,490  64.5
Tree, rise unbounded, skew 6 ps              58       165, 16       19,235  62.0
Tree, rise 1 ps, skew 5 ps                   56       137, 13       20,053  48.8
Tree, rise 1 ps, skew 6 ps (taken)           43       127, 11       19,882  48.8
Tree, rise 1 ps, skew 8 ps                   27       185, 16       19,908  48.7
===========================================  =======  ============  ======  =======

The second trial ran an earlier form of the order, which took the leaves on
a parent from the latest mean arrival to the earliest; an unbounded rise
takes them nearest first. The same-leaf count moved from 127 to 185 among
the three trials with one leaf order, with the Vt choices of the repairs behind the restitch, so it
does not rank the settings. The hops across leaves do: the tree order
brings them near the same-leaf hops, whatever the latch limit.

Figures
=======

The figures of release 1.2 and of run 2 are listed below. Flow timing is
from ``final.rpt``, hold cells from ``make checks-hold-gsr_lane``, and the
sign-off slacks from the run of section 1. Cells and cell area are summed
from ``final.def`` without fill and tap cells, the sum that gives sign-off's
8,306.14 um2 on release 1.2.

==================================  ===============  ===============
Figure                              Release 1.2      Run 2
==================================  ===============  ===============
Lockup latches, chain 0 and 1       306, 496         15, 28
Latches by case                     802 changes      24 rise,
                                    of leaf          19 unshared
Hold cells on scan inputs           153              161
  on same-leaf hops                 146              150
  on hops across leaves             0                9
  on hops from a port               2                2
Hold cells on register data pins    300              292
Hold cells in all                   453              453
Setup at SS, flow                   +35.2 ps         +34.8 ps
Hold at FF, flow                    +11.2 ps         +10.0 ps
Setup at SS, sign-off               +41.6 ps         +43.0 ps
Hold at FF, sign-off                +8.8 ps          +9.8 ps
Cells                               49,655           48,677
Cell area                           8,306 um2        8,137 um2
Longest scan hop, chain 0 and 1     30.2, 48.8 um    43.2, 48.8 um
==================================  ===============  ===============

The hop rows count the cells on the hops into scan inputs. The other five
of release 1.2's scan cells sit ahead of latch inputs.

Run 1, with the setup margin at 10 ps, had 427 hold cells (132 on scan
inputs, 295 on register data pins), +22.2 ps of setup at SS and +12.1 ps of
hold at FF. Of run 2's 159 hops with hold cells, 153 launch from flops that
were SLVT when hold was repaired. Their clock-to-output is too fast for a
hop at zero skew, which no order of the leaves mends.

Report lines
============

The restitch report of run 2 (``8_cts_restitch.txt``)::

    chain         flops  leaves  changes           latches     long    hop um
                                  before    after              hops    before     after
    scan_out[0]    4906     307     2814      306       15        0      21.2      43.2
    scan_out[1]    4906     497     2935      496       28        0      26.1      48.8

    chain        relation           hops  latches   rise unshared  block   long  skew ps
                                                                                unlatched
    scan_out[0]  same leaf          4599        0      0        0      0      0      4.1
    scan_out[0]  one parent          261        9      6        3      0      0      5.7
    scan_out[0]  two levels up        37        4      2        2      0      0      4.8
    scan_out[0]  three levels up       6        1      0        1      0      0      5.5
    scan_out[0]  further up            2        1      0        1      0      0      0.9
    scan_out[1]  same leaf          4409        0      0        0      0      0      5.3
    scan_out[1]  one parent          434       22     15        7      0      0      5.7
    scan_out[1]  two levels up        55        2      1        1      0      0      5.4
    scan_out[1]  three levels up       6        3      0        3      0      0      1.8
    scan_out[1]  further up            1        1      0        1      0      0       --

The same-leaf rows show the largest skew within a leaf, where no latch
goes. The hold cells of run 2 by the clocks of each scan hop::

    relation                 hops  with hold  hold cells
    same leaf                9008        150         150
    same gate                 317          3           3
    other gate                442          6           6
    lockup latch               43          0           0
    block or port               2          2           2

Sign-off of run 2::

    PASS  structure    7 of 7 items passed, 16 s
            note: latches that are listed: 43
    PASS  slack        30 of 30 items passed, 150 s
    figures: period_ns=1.111 setup_slack_ns=0.043003 hold_slack_ns=0.009824

Checks
======

On run 2, ``make checks-scan-gsr_lane`` passed (both chains in phase
through 15 and 28 latches), ``make checks-hold-gsr_lane`` passed (453 of
600), ``make gsr_lane-check`` passed, and the floorplan check of the routed
tile passed. ``make checks-scan-silene_gsr`` passed on release 1.2's top
netlist with run 2's tile netlist.

``make gsr_lane-equiv-final`` ended INCONCLUSIVE (exit 2, "no relation
between the registers was found") on run 2's netlist and on run 0's
alike. The placed netlist, which the restitch does not touch, is
EQUIVALENT.

Not done and open
=================

- The sign-off run checked slack and structure alone. Power, the record
  check, whose recorded figures are release 1.2's, and the rest of
  sign-off were not run, and the tile's abstract and timing views were not
  rebuilt.
- The top was not rebuilt with the new tile. Its hold cells, clock checks
  and flat timing against the new tile are unchecked.
- The specification, the integration notes and the README still give
  release 1.2's 306 and 496 latches.
- The final netlist's equivalence is unproven on release 1.2's layout too,
  so the fault lies outside the restitch.
