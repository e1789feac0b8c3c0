..
   ==========================================================================
   silene_gsr-first-route.rst -- top level routed to GDS, first sign-off
   ==========================================================================

=====================================
silene_gsr: first routed top and GDS
=====================================

.. sectnum::

Run
===

The top was taken from RTL to GDS at commit 9715a69 with ``make -f Makefile
silene_gsr-final`` and then signed off with ``make silene_gsr-signoff``. The
tile views were the lane flow's own (``build/gsr_lane/views``, LEF 9ce4bc74,
SS Liberty 824cb9a1, FF Liberty 1e9b7909) with the lane's ``final.gds``. Every
stage report names the views in use. From RTL the whole flow took 5 min 47 s
on 8 threads, of which the stream to GDS took 3 min 34 s.

The stage times are given below.

==============================  ========
Stage                           Time s
==============================  ========
Synthesis to detailed place     28
Clock tree                      12
Repair behind the tree          10
Global route and repair         8
Detailed route and repair       37
Threshold recovery (2 passes)   12
Final views and reports         10
Stream to GDS                   214
==============================  ========

Results
=======

The figures of the flow's own timing (extracted wires, both corners in one
session, scan enable free) and of sign-off are listed below.

==================================  ===================================================
Figure                              Value
==================================  ===================================================
Tile outline                        147.312 x 99.360 um
Die                                 685.368 x 476.280 um (0.326 mm2)
Hold cells inserted                 16,986, mostly the kit's HB2 and HB3 delay cells
Clock tree cells                    1,393 (trunk, H-tree, SRAM branch, trees, delays)
Setup WNS, TNS at SS                -63.6 ps, -168.5 ps (reset into the tiles only)
Setup WNS at FF                     +270.5 ps
Hold WNS at SS, FF                  +35.7 ps, +1.7 ps
Global route                        46 gcell edges over the adjusted capacity, all
                                    with free tracks, so no overflow
Router markers after route          0
Antenna                             0 (the kit states no antenna rules)
==================================  ===================================================

Clock tree
==========

clk enters on the west edge. A trunk of BUFx16f repeaters, one every 150 um,
runs east along the band and north up the middle channel to the centre of the
tile array. From there an H-tree of three levels (centre, half, quarter)
reaches a leaf buffer 3 um below the middle of each tile's south edge, where
the clock pin stands. Trunk and H-tree nets carry a rule of twice the width
and spacing. Clock nets keep to M4 to M7, so that over the tiles they run on
M6 and M7.

The top's registers and clock gates hang on a root buffer at the centre. For
the tree builder alone the clock is defined at that buffer's output, so that
it builds one balanced tree over the gated and free branches and leaves the
trunk as placed. The SRAMs hang on a branch of their own, which runs from the
centre along tile row 1 to a node in each SRAM gap and on to the two halves
of each column.

The registers are balanced to the tile registers, that is the tile pins'
arrival plus the insertion delay of the tile's SS Liberty view (179.4 ps),
by delay buffers ahead of the H-tree halves or ahead of the register root,
and the SRAMs are aimed 60 ps earlier. The balance was met within 10.3 and
5.6 ps on placement wires, with 27 delay buffers. The arrivals after routing,
measured by ``flow/silene_gsr/clocks.tcl`` (midway between early and late
arrival, ps), are given below.

==============  ======  =======  ========  =======  =======
Sinks           Corner  Count    Min       Mean     Max
==============  ======  =======  ========  =======  =======
Tile pins       SS      16       691.1     695.7     700.8
Tile registers  SS      16       870.5     875.1     880.3
SRAM pins       SS      8        810.8     812.8     815.1
Top registers   SS      11,893   795.4     842.9     878.2
cfg_clk regs    SS      78       116.1     117.2     119.4
Tile pins       FF      16       409.1     412.9     417.0
Tile registers  FF      16       528.8     532.5     536.7
SRAM pins       FF      8        489.1     490.6     492.3
Top registers   FF      11,893   466.0     496.8     520.9
==============  ======  =======  ========  =======  =======

On routed wires the tile branch comes 32 ps later at SS than the top's
registers, because the trunk and H-tree were balanced on placement
estimates. The SRAMs lead the tile registers by 62 ps and the top registers
by 30 ps at SS, and by 42 and 6 ps at FF. Hold into the SRAMs is met at both
corners.

Power grid and bumps
====================

The M8 and M9 mesh follows the bump rule: VDD bumps on a 50 um grid from the
die origin, VSS bumps on the same grid moved by 25 um in x and y, each a
16 x 16 um pad. Straps of 2.0 um at a 6.25 um pitch per net, VDD centred
half a pitch off the bump grid and VSS on it, put two VDD straps under every
VDD pad and three VSS straps under every VSS pad. M8 crosses the tiles' M5
straps and the M5 straps over each SRAM with stacked vias of at most seven
rows of cuts, and M1 and M2 rails with M5 straps feed the channels and the
band.

The mesh pitch was set by sign-off's drop from the bump feed points, with
each tile at the 18.66 mW of its own run. The drop at each pitch is given
below.

=========  ==========  ==========  ======================================
Pitch      VDD drop    VSS drop    Note
=========  ==========  ==========  ======================================
10 um      1.837 %     1.884 %     three points a strap
7.143 um   1.504 %     1.517 %     three points a strap
7.143 um   1.491 %     1.510 %     eight points a strap
6.25 um    1.474 %     1.356 %     three points a strap
=========  ==========  ==========  ======================================

The margin to the 1.5 % limit is small, and the SRAMs count only with the
3 mW of the limits file.

``make silene_gsr-sources`` prints the feed points for ``power.sources``:
three points along each strap under each pad, 1,836 points for 117 VDD and
126 VSS pads on this die. The points follow the die, and so the tile, and must be
printed again when the tile changes size.

Threshold recovery
==================

After routing, each LVT or SLVT logic cell is moved one flavour slower in
batches by falling setup slack, where neither worst nor total setup slack nor
hold slack gets worse. The swaps keep every footprint, so no wire changes.
The mix of the top's own logic cells is given below.

========  ==============  ==============
Flavour   Before          After
========  ==============  ==============
RVT       58,628 (90.2%)  63,844 (98.3%)
LVT       5,320 (8.2%)    799 (1.2%)
SLVT      1,023 (1.6%)    328 (0.5%)
========  ==============  ==============

Worst setup slack stayed at -63.6 ps and hold at +1.7 ps, with 5,911 swaps.

Sign-off
========

The whole run on this database was stopped, unfinished, after 24 minutes,
at the end of a working session. Its finished checks gave these results.

* bench, design, coverage, gatesim, placement, mutants and grid passed.
* equiv and rtl failed on 8 tile ``scan_in[0]`` pins: the stitch put the
  top's share of each chain ahead of its tiles, where the RTL wires
  ``scan_in[k]`` straight to tile 2k.
* crossings passed its reset entry, so the pending row from the trial run
  had to go.
* Setup at SS missed by 86.8 ps on ``u_reset_sync.core_dist`` to the tile
  ``rst`` pins. The tile's timing view gave ``rst`` 545 ps of setup, the arc
  of the test-mode bypass inside the tile, which the view had left in.
* Hold at FF was +6.9 ps, and no slew limit was broken.

The fixes and the complete runs that followed are recorded in
``silene_gsr-signoff.rst``.

Decisions
=========

The first trees took every gated branch as a net of its own (``-clk_nets``),
which left them unbalanced, 449 ps apart. Defining the clock at the root
buffer for the tree builder alone gave one balanced tree, 37 to 60 ps of
spread.

With the stand-in views the tile clock pin carried the whole tile's clock
load (3.6 pF) and no insertion delay. The stand-ins now build a tree inside
the session that writes them, which gave a 16 fF pin and a 271 ps insertion
delay, close to the lane flow's later views.

The SRAM column node first stood at the height of the tile array's middle,
not of the SRAM pins', which clocked the north SRAMs 38 ps after the south
ones. With the node between the SRAM pins the spread is under 10 ps.

Hold repair with plain buffers placed 16,077 cells on the first tree. The
kit's bar on its weak cells also bars its delay cells, and with HB2 to HB4
freed for hold repair the same tree took 8,853.

Electrical repair on global routes buffered 16,388 nets (17,328 buffers) that
broke no limit. It is left out there, and the routed repair round mends the
few slews left, which sign-off had seen over the limit at SS (4 pins, worst
467.6 ps against 320).

Two mirrored tiles had their south pins half a track off the M5 grid, and
detailed routing stopped for want of access points. The floorplan now puts
the middle of each mirrored tile's clock pin on an M5 track.

With test mode left free for repair, the raw reset reached the tile reset
pins through the test multiplexer and set a 1,111 ps bound that no mode of
sign-off has. The flow now frees the scan enable alone. With the scan enable
free the scan ports first lost their hold check, and sign-off saw shift-mode
hold fail by 65 ps from ``scan_in[0]``. They now keep their bound and get
the shift mode's hold budget.

The stacked vias from M8 down to M5 first took as many rows of cuts as the
2 um M8 straps allowed, which left M6 landings 2 um tall. The deck allows
M6 0.64 um (M6.W.2) and marked 1,931 of them. Seven rows at most keep the
landing at 0.53 um, and the deck then passed.

The figures before and after each change are given below.

===================================  ===============  ===============
Change                               Before           After
===================================  ===============  ===============
One tree over the gated branches     449 ps spread    37 ps spread
Stand-in pin with a tree             3.6 pF, 0 ps     16 fF, 271 ps
SRAM column node between SRAM pins   40 ps spread     2.4 ps spread
Hold cells HB2 to HB4 freed          16,077 cells     8,853 cells
No electrical repair on global       17,328 buffers   0 buffers
Mirrored tile pins on M5 tracks      24 pins blocked  routed
Scan port hold budgets for the flow  -65.4 ps, shift  +10.5 ps, shift
At most seven rows in M5 to M8 vias  1,931 M6.W.2     0 markers
Mesh pitch 10 um to 6.25 um          1.884 % drop     1.474 % drop
===================================  ===============  ===============

Open
====

This run reached GDS with no router marker. Its sign-off was not completed,
so its drc, lvs, ir and slack figures were never read.
