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

The top was taken from RTL to GDS at commit 7e9e1a4 with ``make -f Makefile
silene_gsr-final`` and then signed off with ``make silene_gsr-signoff``. The
tile views were the lane flow's own (``build/gsr_lane/views``, LEF 9ce4bc74,
SS Liberty 824cb9a1, FF Liberty 1e9b7909) with the lane's ``final.gds``. Every
stage report names the views in use. The whole flow took 5 min 47 s on
6 to 8 threads, of which the stream to GDS took 3 min 34 s.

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
Placed cells (sign-off)             see section 7
Hold cells inserted                 19,036 (mostly the kit's HB2 and HB3 delay cells)
Clock tree cells                    1,361 (trunk, H-tree, SRAM branch, trees, delays)
Setup WNS, TNS at SS                -83.9 ps, -261 ps (reset into the tiles only)
Setup WNS at FF                     +292.8 ps
Hold WNS at SS, FF                  +33.2 ps, +6.5 ps
Global route                        86 gcell edges over the adjusted capacity,
                                    all with free tracks; no overflow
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
and the SRAMs are aimed 60 ps earlier. The balance was met within 4.4 and
5.6 ps at the tree stage, with 21 delay buffers. The arrivals after routing,
measured by ``flow/silene_gsr/clocks.tcl`` (midway between early and late
arrival, ps), are given below.

==============  ======  =======  ========  =======  =======
Sinks           Corner  Count    Min       Mean     Max
==============  ======  =======  ========  =======  =======
Tile pins       SS      16       635.2     637.6    640.5
Tile registers  SS      16       814.7     817.0    819.9
SRAM pins       SS      8        759.1     763.5    768.1
Top registers   SS      11,893   772.2     811.7    849.4
cfg_clk regs    SS      78       116.3     117.7    119.5
Tile pins       FF      16       379.3     381.1    383.4
Tile registers  FF      16       498.9     500.8    503.1
SRAM pins       FF      8        461.2     464.8    468.5
Top registers   FF      11,893   456.0     485.4    512.2
==============  ======  =======  ========  =======  =======

After the repairs the SRAMs lead the tile registers by 54 ps and the top
registers by 48 ps at SS. The balance is struck at SS, and at FF the leads
shrink to 36 and 21 ps. Hold into the SRAMs is met at both corners.

Power grid and bumps
====================

The M8 and M9 mesh follows the bump rule: VDD bumps on a 50 um grid from the
die origin, VSS bumps on the same grid moved by 25 um in x and y, each a
16 x 16 um pad. Straps of 2.0 um at a 10 um pitch per net, VDD centred 5 um
off the bump grid and VSS on it, put two straps of each net under every pad
of that net. M8 crosses the tiles' M5 straps and the M5 straps over each
SRAM with stacked vias, and M1 and M2 rails with M5 straps feed the channels
and the band.

``make silene_gsr-sources`` prints the feed points for ``power.sources``:
three points along each of the two straps under each pad, 117 VDD and 126 VSS
pads on this die. The points follow the die, and so the tile, and must be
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
RVT       59,925 (89.9%)  65,973 (98.9%)
LVT       5,278 (7.9%)    494 (0.7%)
SLVT      1,479 (2.2%)    215 (0.3%)
========  ==============  ==============

Worst setup slack stayed at -83.9 ps and hold at +6.5 ps, with 7,312 swaps.

Sign-off
========

SIGNOFF_RESULTS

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
Scan port hold budgets for the flow  -65.4 ps (shift) +10.5 ps (shift)
===================================  ===============  ===============

Open
====

OPEN_ITEMS
