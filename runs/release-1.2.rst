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

Release 1.2 is commit ``1f027b2``. ``make release`` ran in a fresh clone of
that commit with an empty build folder, on 8 threads, in 102 minutes,
and ended without error. It rebuilt both levels to GDS, ran the sign-off
command on the tile and then on the top, each with ``--release``, then the
project's own checks, and then ``make handoff``, which wrote and checked
every view and the checksums.

=====  ========  ==========================================================
Step   Level     Result
=====  ========  ==========================================================
1      tile      SIGNOFF PASS, 27 checks, release bars met, record check
                 included
2      top       SIGNOFF PASS, 29 checks, release bars met, record check
                 included
3      both      own checks: every one passes
4      both      ``make handoff``: every view written and checked, the
                 twelve standalone SDCs agreeing with their sources to
                 0.0 ps
=====  ========  ==========================================================

The changes from release 1.1 are the scan restitch by clock leaf at both
levels, hold repair on extracted wires alone and only at the ends that miss
the margin, the tile's routed repair round, the bound on the skew of the
top's register tree, and the routed round's margins
(``hold-recovery.rst``).

First closing run
-----------------

The first closing run of release 1.2, at ``c3a6be5``, ran the same way in
101 minutes. Both levels gave SIGNOFF PASS under the release bars and every
own check passed, but ``make handoff`` stopped in its check of the
standalone SDCs, before the checksum file. Eleven of the twelve reads
agreed with their sources within 1.8 ps; the top's shift-mode SDC at FF
missed the 5 ps bound:

::

    source SDC    constraints/silene_gsr.shift.sdc
                  cfg_clk counts from scan_lockup_1320/CLK at this corner
    check         hand-off (ps)    source (ps)   difference
    port setup           4918.1         4923.2         -5.1
    FAIL port setup slack differs by -5.1 ps, more than 5.0

The hand-off had written one SDC a mode, in a session with all three
corners loaded, where the source's port budget helper takes the register
clock pin nearest the mean arrival at every corner at once
(``u_reset_sync.u_cfg_sync.first_stage``). Sign-off reads one corner a
session, and at FF alone the helper takes a lockup latch of chain 8. Commit
``1f027b2`` writes one SDC a level, mode and corner, each with that corner
alone, lowers the check's bound to 0.5 ps and adds a bad case that it must
fail (``handoff-views.rst``). It changes no flow file. The second run
rebuilt both levels' routed DEFs, netlists and timing views byte for byte
as the first, so every figure below is that of both runs.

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
Liberty views against the routed     outside ``make signoff``: FF passes,
top (``make views-compare``)         SS fails on one arc of 2,870 (below)
===================================  =====================================

Hand-off
========

``make handoff`` wrote every view, checked the GDS merge, read each of the
twelve standalone SDCs in a fresh session against its source at its own
corner, and wrote the checksums. Every figure agreed to 0.0 ps:

::

    level       mode   corner   setup    hold  port setup  port hold  difference
    gsr_lane    func   FF        174.5     9.7       174.5        9.7      0.0 ps  PASS
    gsr_lane    func   SS         41.6    25.5        65.6       25.5      0.0 ps  PASS
    gsr_lane    func   TT        137.1    17.3       137.1       17.3      0.0 ps  PASS
    gsr_lane    shift  FF       2640.5    11.3      2640.5       11.3      0.0 ps  PASS
    gsr_lane    shift  SS       2306.3    28.1      2306.3       28.1      0.0 ps  PASS
    gsr_lane    shift  TT       2522.6    18.5      2522.6       19.0      0.0 ps  PASS
    silene_gsr  func   FF        307.7     5.9       307.7       25.4      0.0 ps  PASS
    silene_gsr  func   SS         29.8     9.4        29.8       45.3      0.0 ps  PASS
    silene_gsr  func   TT        207.6    17.3       207.6       35.9      0.0 ps  PASS
    silene_gsr  shift  FF       1026.4    20.9      4923.2       47.3      0.0 ps  PASS
    silene_gsr  shift  SS        931.6    56.1      4427.5      144.0      0.0 ps  PASS
    silene_gsr  shift  TT        994.1    33.3      4740.4       85.8      0.0 ps  PASS

The reference pins that the helper takes differ by corner: for ``cfg_clk``
a register at SS and lockup latches of chain 8 at TT and FF in functional
mode. The three bad inputs of ``make handoff-test-checks``, run on this
build after the release, each failed for their own reason.

The own clock network check counted the lockup latches as registers in
the first run, at ``c3a6be5``, and read the top's skew at 261.1 ps. It was
corrected to count edge-triggered registers alone, as the specification
defines the figure, at ``90e3166``, so the second run reads 142.7 ps as
its own.

Liberty views
=============

The views check (``make views-compare``), which is not part of
``make release``, was run on the build of the first run, whose top is the
same. FF passes; SS fails on one arc of 2,870, the minimum clock-to-output
of ``m_grad_tdata[24]``, 5.29 ps early against the 5 ps bound, through the
stream slice's read multiplexer that the layout tool reads short
(``silene_gsr-views.rst``). It stays in ``signoff/pending``.

Release bars and open items
===========================

``--release`` reported nothing open at either level. The items still open
in the project are the views check's one arc at SS, the routed repair's
uniform hold margin, which pays cells on scan hops within one clock leaf,
the lockup latches that sign-off's port budget helper takes as references
(``hold-recovery.rst``), and the two surviving top mutants argued
unobservable at the ports (``silene_gsr-signoff.rst``).
