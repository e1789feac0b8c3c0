..
   ==========================================================================
   release-1.1.rst -- the closing run of release 1.1
   ==========================================================================

=============================
Release 1.1: the closing run
=============================

.. sectnum::

Run
===

Release 1.1 is commit ``a706e63``. ``make release`` ran in a fresh clone of
that commit with an empty build folder, on 8 threads, in 96 minutes, and
ended without error. It rebuilt both levels to GDS, ran the sign-off
command on the tile and then on the top, each with ``--release``, then the
project's own checks, and then ``make handoff``. The tile's routed DEF came
out byte for byte as in release 1.0, and the top's as in run 4 of
``silene_gsr-flat.rst``, whose whole sign-off run renewed the record.

=====  ========  ==========================================================
Step   Level     Result
=====  ========  ==========================================================
1      tile      SIGNOFF PASS, 27 checks, release bars met
2      top       SIGNOFF PASS, 29 checks, release bars met, record check
                 included
3      both      own checks: every one passes
4      both      ``make handoff``: every view written and checked
=====  ========  ==========================================================

The change from release 1.0 is in the top's flow alone: the SDC is read
again once the wires are in the timer, the stream slices are balanced
before the top's registers are balanced to the tiles, and the routed repair
round keeps 40 ps of setup (``silene_gsr-flat.rst``).

Sign-off figures
================

The main figures of the two sign-off runs are listed below.

=========================  ============  ============
Figure                     Tile          Top
=========================  ============  ============
Setup slack, SS            +30.0 ps      +34.9 ps
Hold slack, FF             +2.7 ps       +11.9 ps
Static IR drop             0.24%         1.46%
Power, workload            18.5 mW       351.2 mW
Clock skew, SS             23.7 ps       132.1 ps
Clock insertion, SS        156.7 ps      1084.1 ps
Placed cells               49,846        70,474
Cell area                  8,201 um2     10,107 um2
=========================  ============  ============

Power and IR drop take each SRAM at 3 mW from its typical-only model and
each tile at its own run's power, so the top's figures are estimates.

Own checks
==========

The own checks, read on sign-off's extraction, are listed below.

===================================  =====================================
Check                                Result
===================================  =====================================
Scan shift                           pass, tile 2 x 4,906, top 9 chains
Vt mix and leakage                   pass, tile SLVT 6.2%, top SLVT 0.9%
Clock networks, SS, TT, FF, 2 modes  pass, worst 52.3 ps (tile), 52.6 ps
                                     (top), 0 pins over 60 ps
Clock networks, flat                 skew 132.1 ps, insertion 1066.6 ps
Cache read latency                   pass, 3 cycles
Flat timing, functional mode         pass, +25.5 ps setup at SS,
                                     +10.6 ps hold at FF
Flat timing, shift mode              pass, +894.5 ps setup, +10.6 ps hold
Floorplan of the routed top          pass, 0 failures
Liberty views against the routed     **fail**, run afterwards by hand:
top (``make views-compare``)         see below
===================================  =====================================

::

    Flat timing of silene_gsr, func SS
    check        WNS (ps)       TNS (ps)
    setup            25.5            0.0
    hold             18.8            0.0
    flat timing: PASS

Read flat on sign-off's extraction, the top's registers stand 18.6 ps (SS)
and 13.5 ps (FF) behind the tiles' registers. The tree balances the top's
registers against the tile pins' arrival plus the insertion delay of the
tile's Liberty view (162.9 ps at SS). On this layout the top's registers
come 6.0 ps behind that target at SS, and the tiles' registers read flat
come 12.6 ps ahead of it, because the view gives the tile's longest clock
path (``max_clock_tree_path``), not its mean. The flat reference so still
lies ahead of the top's, and the flat outputs keep 25.5 ps.

``make views-compare`` ran by hand in the same clone after the hand-off. It
fails at SS on 208 minimum clock-to-output arcs of 71 bits of
``m_color_tdata`` and ``m_grad_tdata`` and on the hold arc of
``m_grad_tready``, and at FF on 2 output arcs:

::

    stream inputs       201   740     0     1      +6.27  m_grad_tready hold rise against clk
    stream outputs      198  1584     0   208     -13.22  m_grad_tdata[8] output_min rise against clk at load 46.08
    (FF) stream outputs 198  1584     0     2      -5.89  m_grad_tdata[22] output_min rise against clk at load 46.08

Both sides are pessimistic for the neighbour, and every other arc is within
4.6 ps. The difference was traced on the release 1.0 layout to the stream
slices' read multiplexer cell (``silene_gsr-views.rst``).

Release bars and open items
===========================

``--release`` reported nothing open at either level. The items still open
in the project are the views check's miss above, the top's 21,334 hold
cells (9,235 on scan paths, ``silene_gsr-flat.rst``), the switched-off
scan restitch (``silene_gsr-hold.rst``) and the two surviving top mutants
argued unobservable at the ports (``silene_gsr-signoff.rst``).
