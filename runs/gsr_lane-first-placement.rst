..
   ==========================================================================
   gsr_lane-first-placement.rst -- first placed lane tile
   ==========================================================================

===========================
gsr_lane: first placed tile
===========================

.. sectnum::

Run
===

The lane was taken from RTL through detailed placement at commit d5d5865
with ``make gsr_lane-place gsr_lane-check gsr_lane-equiv``, from an empty
build folder. Timing is at SS with estimated placement parasitics and ideal
clocks, since no clock tree is built yet.

The results are listed below.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Synthesized cells               63,316 (area 9,996 um2)
Registers                       14,779 (all scan flops after the swap)
Clock gates                     475 (96 instantiated, 379 inferred)
Placed instances                68,812, of which 2,126 taps and end caps
Core, die                       171.504 x 114.480 um, 174.096 x 116.640 um
Utilization after repair        57.93 %
Setup WNS, TNS (func)           +29.0 ps, 0 ps
Hold WNS (func, ideal clocks)   +26.7 ps
Setup, hold WNS (shift)         +2393 ps, +26.7 ps
Scan chains                     2 on clk, 7,389 and 7,390 flops
Equivalence with the RTL        EQUIVALENT, exit 0
==============================  ==============================================

The synthesized cells split as follows.

==============  =======  =========  ==================================
Kind            Cells    Area um2   Note
==============  =======  =========  ==================================
Flip-flops      14,779   4,312      DFFHQNx1 to x3, swapped to SDFH
Clock gates     475      125        ICGx1 RVT
Logic           35,226   4,973
Inverters       12,723   573
Buffers         109      14
Tie cells       4        0.2
==============  =======  =========  ==================================

By count the cells are 64.7 % RVT, 21.4 % LVT and 13.9 % SLVT (by area
69.9, 20.9 and 9.3 %).

The stage times on 8 threads are given below, 36 s from RTL to the placed
DEF.

==========================  ========
Stage                       Time s
==========================  ========
Synthesis                   10.7
Floorplan                   2.6
Scan flop swap              1.8
Power grid                  1.9
Global placement            10.3
Scan stitching              1.2
Repair                      3.0
Detailed placement          3.7
Picture                     5.1
Floorplan check             2.8
Equivalence                 24.3
==========================  ========

Changes on the way
==================

Three faults were found on earlier drafts of the lane RTL (73,711 and
67,606 cells) and mended in the flow.

Scan flops need some 20 ps more setup than the flip-flops that synthesis
times (SDFHx1 36 ps against DFFHQNx1 16 ps at the same point of the RVT SS
tables), which left the placed lane at -52 ps. Synthesis now aims at 0.96 of
the period (``SYNTH_AIM``).

A chain that ended far from its ``scan_out`` pin made the functional output
path miss by 60 ps. The south pins now stand at fixed gaps of the strap grid,
and each chain runs an even number of strips, so it ends beside its own
``scan_out``.

The scan enable, held by case analysis, kept all its loads until
``repair_design -case_ports`` built its tree.

The runs behind these changes are compared below. Each pair ran on one RTL
draft.

=============================================  ==========  ==========
Setting                                        WNS ps      TNS ps
=============================================  ==========  ==========
Aim 1.0 (draft of 73,711 cells)                -52.0       -989
Aim 0.96, same draft                           -35.6       -129
Hierarchy kept per unit, aim 0.96              -38.9       -1533
Aim 0.93, later draft                          -42.4       -520
Aim 0.96, same later draft                     -13.4       -77
=============================================  ==========  ==========

Keeping the units' hierarchy cost 5 % more cells and made TNS worse, so
synthesis stays flat.

Not checked
===========

No clock tree, global route or detailed route was run, so there is no
overflow, DRC or propagated-clock figure. Sign-off's early checks were not
run, because ``signoff/gsr_lane.toml`` does not exist yet.
