..
   ==========================================================================
   silene_gsr-first-place.rst -- first placed top level
   ==========================================================================

===============================
silene_gsr: first placed top
===============================

.. sectnum::

Run
===

The top was taken from RTL through detailed placement at commit 5cc7196,
from an empty build folder, with ``make -f Makefile -f
flow/silene_gsr/silene_gsr.mk silene_gsr-place silene_gsr-check
silene_gsr-check-flow``. The tile views were written by stage 0 from the
placed lane of commit d5d5865 (its ``7_place.odb``). They are an abstract
and ideal-clock timing models, so every figure that crosses a tile pin is
an estimate. Timing is at SS with placement parasitics and ideal clocks.

The results are listed below.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Tile outline                    174.096 x 116.640 um
Die                             792.504 x 545.400 um (aspect 1.45)
Synthesized cells               26,928, of which 6,505 buffers and inverters
Registers                       13,316 (all scan flops after the swap)
Clock gates                     292
Placed standard cells           49,370, plus 12,323 taps and 24 macros
Standard cell area              8,631 um2, 10.6 % of the free core area
Setup WNS, TNS (func)           +46.6 ps, 0 ps
Hold WNS (func, ideal clocks)   +28.2 ps
Slew, load and fanout           no violation after detailed placement
Scan chains                     8 on clk of 1,650 to 1,658 top flops, 1 on
                                cfg_clk of 78
Vt mix of placed cells          92.3 % RVT, 2.3 % LVT, 5.4 % SLVT
Floorplan and flow checks       pass, and each bad input fails
==============================  ==============================================

The stage times on 8 threads are given below, 42 s from RTL to the checked
placement.

==========================  ========
Stage                       Time s
==========================  ========
Tile views, three corners   6
Synthesis                   5
Floorplan, grid, scan swap  3
Global placement            9
Scan stitching              1
Placement repair            11
Detailed placement          4
Checks                      3
==========================  ========

Outline
=======

The die follows from the tile outline. Across, it holds two SRAM columns
(16.72 um each), a 12 um gap beside each for the SRAM data registers, four
tiles, three 12 um channels and a 1.35 um core margin on each side, 792.52
um in all (792.504 after snapping to the placement grid). Up, it holds a 40 um
band for the stream logic, four tile rows with three 12 um channels and
the two 1.35 um margins, 545.26 um (545.40 on the row grid). The SRAMs are
shorter than a tile row pitch of 128.64 um, so each stands centred beside
its row with 44.64 um between SRAMs.

The 399 stream pins span the width of the tile array at a 1.824 um pitch
on M5, 38 routing tracks a pin, so the south edge is not crowded. The 99
west pins sit within the band at a 0.336 um pitch on M4.

Decisions
=========

The scan stitcher first ordered each chain in a serpentine over 10 um rows.
A chain whose flops lay in two distant groups then crossed between them on
every row, and one such hop from ``u_cache.sram_address[45]`` to
``u_cache.sram_address[28]`` missed setup at the SI pin by 100.8 ps after
repair. The chains are now ordered nearest flop first from their port, and
the hop disappeared.

A repair bound of 200 um on unbuffered wire put chains of small buffers
into the reset tree from ``u_reset_sync.core_dist``, which then missed by
102.5 ps. Without the bound the tree met timing again.

Global placement may not change the netlist, because the stitcher expects
each chain port still wired to its tile. Timing-driven buffering at that
step had put buffers between ``scan_in[6]`` and lane 12.

The figures before and after are given below.

==================================  ==========  =========
Change                              WNS before  WNS after
==================================  ==========  =========
Nearest-first chain order           -100.8 ps   +106.8 ps
No bound on unbuffered wire length  -102.5 ps   +115.2 ps
==================================  ==========  =========

The RTL and the tile views moved between these runs, so the final WNS of
this record (+46.6 ps) is not comparable with them.

Open
====

The paths with least slack are the stream ports (``m_grad_tready`` to
``u_grad_skid.spare_valid``, +46.6 ps) and the reset tree, which carries
``u_reset_sync.core_dist`` to every register of the top and to the 16 tile
reset pins in one cycle (+71 ps). Synthesis merged the test-mode reset
multiplexer into the logic ahead of each register, so ``rst_n`` also
reaches those registers through gates that case analysis does not block.
Its bound of one core period holds, with 76 ps to spare.

Not run or not checked: the clock tree, hold repair, routing, parasitic
extraction, IR drop, DRC and LVS. The SRAM has one view for all corners and
carries a 10 % derate. Sign-off's early checks passed on this placement in
both modes (lock, placement, constrained, exceptions, sdc) with the
stand-in tile views in place of the tile's own, which do not exist yet.
