..
   ==========================================================================
   gsr_lane-routed.rst -- routed lane tile and its sign-off run
   ==========================================================================

======================
gsr_lane: routed tile
======================

.. sectnum::

Run
===

The lane was taken from RTL to GDS and views at commit 0d3b4a3 with
``make gsr_lane-final gsr_lane-gds gsr_lane-views gsr_lane-equiv-final``,
and the whole sign-off ran once on the result
(``signoff run signoff/gsr_lane.toml -j 4``, about 40 minutes). Its excerpt
is ``runs/gsr_lane-signoff.txt``, and ``runs/gsr_lane.png`` is the routed
tile.

The flow's own figures and those of sign-off are listed below. Slacks are
at extracted parasitics, SS for setup and FF for hold.

==================================  ====================  ====================
Figure                              Flow (final stage)    Sign-off
==================================  ====================  ====================
Setup WNS, TNS (func, SS)           +30.8 ps, 0           +35.9 ps
Hold WNS, TNS (func, FF)            +5.9 ps, 0            +6.8 ps
Hold WNS, register to register      +8.8 ps               --
Setup WNS (shift, SS)               --                    +2251 ps
Clock latency, skew (SS)            179.5 to 198.9 ps     173.5 ps mean, 20.4 ps
Port registers from the mean        --                    11.1 ps (bar 55.6)
Clock pin slew                      50.0 ps (SS)          33.1 ps (TT, bar 60)
Global route overflow               0                     --
Router and deck violations          0                     0, 0
Logic cells (no tap, fill, decap)   49,969                49,969
Cell area                           --                    8,213 um2
Utilization placed, routed          57.55 %, 58.73 %      58.73 %
Die                                 147.312 x 99.360 um   same
Leakage                             0.41 mW (SS)          0.065 mW (TT)
Static drop                         --                    0.32 % (bar 0.5)
Equivalence with the RTL            EQUIVALENT, exit 0    equiv, rtl pass
==================================  ====================  ====================

The 49,969 cells hold 9,812 scan flops, 431 clock gates, 491 clock buffers
and 2,270 hold buffers. The tile also holds 1,625 taps, 28,765 decaps and
26,065 fill cells.

Stages
======

From the clock tree on, every stage times SS and FF together and repairs
scan shift at the functional period with the scan enable free, so that hold
repair sees the chain links. The stages and their wall times on 8 threads
are given below.

==========================  ========  ============================================
Stage                       Time s    Work
==========================  ========  ============================================
RTL to detailed placement   about 40  as in ``gsr_lane-first-placement``
Clock tree (8_cts)          about 20  tree, SDC read again, setup and hold repair
Global route (9_grt)        10        route, repair on its parasitics, antennas
Detailed route (10_drt)     9         fill and decaps, route, extraction
Threshold recovery          253       slower flavours where slack allows
Final database              5         checks, netlist, extraction, reports
Stream, picture, views      18        GDS, PNG, LEF and SS/FF Liberty
==========================  ========  ============================================

The route stage reported the following.

::

   [INFO GRT-9011] Tightest area (128.8, 62.7) (131.1, 65.0) um: 94% of what
                   detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.

Threshold recovery
==================

Cells move from SLVT to LVT and from LVT to RVT in batches, those with the
most slack first, where every path through them keeps 60, then 40, then
25 ps. A batch that lowers the worst setup or hold slack or the setup TNS is
halved until the cells that cost slack are found, and those keep their
flavour. Clock tree cells and clock gates are left as built. The mix before
and after is given below.

=========  ===============  ===============
Flavour    Before           After
=========  ===============  ===============
RVT        28,786 (57.6 %)  34,058 (68.2 %)
LVT        12,730 (25.5 %)  12,232 (24.5 %)
SLVT       8,453 (16.9 %)   3,679 (7.4 %)
=========  ===============  ===============

Leakage at SS fell from 0.612 to 0.408 mW, and the worst slacks stayed at
+30.8 ps (setup) and +5.9 ps (hold).

Changes on the way
==================

The first tree used LVT buffers, and the scan enable was left free without
an exception. Setup repair then spent itself on the enable's paths into the
flops' SE pins, which sign-off never times, because both modes hold the
enable. The enable now gets a false path in the flow's repair sessions,
and the tree is SLVT, which shortened its insertion delay and so the part
that the derates act on.

A first routed run repaired hold to 8 ps and reached +5.4 ps at sign-off's
FF corner. The margin is now 12 ps, which leaves +8.8 ps between registers.
The worst hold ends are input ports, whose minimum delay of 0 counts from
the mean arrival.

``buffer_ports`` passes by inputs under case analysis, so ``scan_en`` and
``test_mode`` had no port buffer, and the tile showed 8.7 fF at ``scan_en``.
Both ports now get a port buffer in placement repair, and the pin load fell
to 1.7 fF.

The runs behind these changes are compared below. The first two pairs ran on
one netlist each, and the lane RTL changed between pairs.

===========================================  ==========  ==========  ==========
Setting                                      Setup ps    Hold ps     Stage
===========================================  ==========  ==========  ==========
LVT tree, scan enable timed                  -72.3       +6.7        clock tree
SLVT tree, scan enable false path            +24.4       +8.0        clock tree
Hold margin 8 ps                             +33.2       +5.4        sign-off
Hold margin 12 ps                            +35.9       +6.8        sign-off
===========================================  ==========  ==========  ==========

Misses and what is unchecked
============================

Sign-off ended in FAIL on two checks, neither of them the layout's.

* ``gatesim``: the workload fails from seed 3 on both the synthesized and
  the final netlist, at ``gsr_reduce.sv:286`` (``lanes_aligned``: the lanes'
  ``sum_valid`` differ). The synthesized netlist fails alike, so the cause
  lies before layout.
* ``record``: ``runs/signoff.csv`` has no row for the lane, which a run with
  ``--record`` writes.

The DRC deck ran on 36 of the die's 150 windows. No ECO stage was needed,
so ``12_eco`` is not written. The views were not read back at the top level
in this run.

Second sign-off run
===================

The first whole run failed only ``gatesim`` and ``record``. From the third
random start the workload stopped at the first clock edge on the top's
``lanes_aligned`` assertion, because the distributed reset read 0 before the
reset pin had reached it. The top's assertions now also stay off while
``rst_n`` is low (71332fa). The second whole run, with ``--record``, gave
SIGNOFF PASS with 26 checks passed and wrote ``runs/signoff.csv``.

==========================  ==============  ==============
Check                       First run       Second run
==========================  ==============  ==============
gatesim                     0 of 2          2 of 2
record                      no row          written
verdict                     FAIL            PASS
==========================  ==============  ==============
