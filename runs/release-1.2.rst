..
   ==========================================================================
   release-1.2.rst -- the closing run of release 1.2
   ==========================================================================

=============================
Release 1.2: the closing run
=============================

.. sectnum::

Run
===

Release 1.2 is commit ``c3a6be5``. ``make release`` ran in a fresh clone of
that commit with an empty build folder, on 8 threads, in 101 minutes,
and ended without error. It rebuilt both levels to GDS, ran the sign-off
command on the tile and then on the top, each with ``--release``, then the
project's own checks, and then ``make handoff``. The tile's routed DEF came
out byte for byte as in run T3 of ``hold-recovery.rst``, and the top's as in
run 11. A first attempt of the same run stopped when the build disk filled
during the tile's sign-off; it was started again from an empty folder.

=====  ========  ==========================================================
Step   Level     Result
=====  ========  ==========================================================
1      tile      SIGNOFF PASS, 27 checks, release bars met, record check
                 included
2      top       SIGNOFF PASS, 29 checks, release bars met, record check
                 included
3      both      own checks: every one passes
4      both      ``make handoff``: every view written; the SDC check fails on
                 one of twelve reads (below)
=====  ========  ==========================================================

The changes from release 1.1 are the scan restitch by clock leaf at both
levels, hold repair on extracted wires alone and only at the ends that miss
the margin, the tile's routed repair round, the bound on the skew of the
top's register tree, and the routed round's margins
(``hold-recovery.rst``).

Sign-off figures
================

The main figures of the two sign-off runs are listed below.

=========================  ============  ============
Figure                     Tile          Top
=========================  ============  ============
Setup slack, SS            +41.6 ps      +29.8 ps
Hold slack, FF             +8.8 ps       +5.9 ps
Static IR drop             0.28%         1.49%
Power, workload            18.9 mW       356.9 mW
Clock skew, SS             25.1 ps       142.7 ps
Clock insertion, SS        157.5 ps      1052.4 ps
Placed cells               49,655        56,276
Cell area                  8,306 um2     9,272 um2
Hold repair cells          453           7,122
=========================  ============  ============

Power and IR drop take each SRAM at 3 mW from its typical-only model and
each tile at its own run's power, so the top's figures are estimates.

Own checks
==========

The own checks, read on sign-off's extraction, are listed below.

===================================  =====================================
Check                                Result
===================================  =====================================
Scan shift                           pass, tile 2 x 4,906 flops through
                                     306 and 496 lockup latches, top 9 chains
                                     through 1,326
Vt mix and leakage                   pass, tile SLVT 7.1%, top SLVT 1.2%
Clock networks, SS, TT, FF, 2 modes  pass, worst 52.4 ps (tile), 54.4 ps
                                     (top), 0 pins over 60 ps
Clock networks, flat                 skew 144.6 ps, insertion 1042.9 ps
Cache read latency                   pass, 3 cycles
Flat timing, functional mode         pass, +39.2 ps setup at SS,
                                     +5.4 ps hold at FF
Flat timing, shift mode              pass, +911.6 ps setup, +5.4 ps hold
Floorplans of the routed levels      pass, 0 failures at either level
Hold repair cells                    pass, 453 a tile (limit 600),
                                     7,122 at the top (limit 8,500)
Liberty views against the routed     not run on this release
top (``make views-compare``)
===================================  =====================================

Hand-off
========

``make handoff`` wrote every view, checked the GDS merge, and then stopped
in its check of the standalone SDCs, before the checksum file. Eleven of
the twelve reads agree with their sources within 1.8 ps. The twelfth, the
top's shift-mode SDC at FF, misses the 5 ps bound:

::

    source SDC    constraints/silene_gsr.shift.sdc
                  cfg_clk counts from scan_lockup_1320/CLK at this corner
    check         hand-off (ps)    source (ps)   difference
    port setup           4918.1         4923.2         -5.1
    FAIL port setup slack differs by -5.1 ps, more than 5.0

Read at FF alone, the source's port budget helper takes a lockup latch of
chain 8 as the reference of ``cfg_clk``, while the hand-off SDC keeps the
register that the helper takes with all three corners loaded
(``u_reset_sync.u_cfg_sync.first_stage``). The miss is listed in
``signoff/pending``.

The own clock network check counted the lockup latches as registers in
this run and read the top's skew at 261.1 ps. It was corrected to count
edge-triggered registers alone, as the specification defines the figure,
and run again on the same build folder; the clock figures above come from
that second run.

Release bars and open items
===========================

``--release`` reported nothing open at either level. The items still open
in the project are the hand-off SDC check's miss above, the views check,
last run on release 1.1, the routed
repair's uniform hold margin, which pays cells on scan hops within one
clock leaf, the lockup latch that sign-off's port budget helper may take as
a reference (``hold-recovery.rst``), and the two surviving top mutants
argued unobservable at the ports (``silene_gsr-signoff.rst``).
