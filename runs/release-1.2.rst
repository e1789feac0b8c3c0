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

Release 1.2 is commit ``e3a7d7e``. ``make release`` ran in a fresh clone of
that commit with an empty build folder, on 8 threads, in 92 minutes,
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
top's register tree, and the top's routed hold repair charged on the
unshared capture clock path (``hold-recovery.rst``, runs 12 to 15). The
tile came out byte for byte as in run T3 of ``hold-recovery.rst``, and the
top as in run 15.

Earlier closing runs
--------------------

Three closing runs came before this one, each ``make release`` in a fresh
clone with an empty build folder.

===========  =====================================  ============================
Commit       Top                                    Result
===========  =====================================  ============================
``c3a6be5``  run 11: uniform routed hold margin of  both levels SIGNOFF PASS,
             22 ps                                  every own check passes; the
                                                    hand-off SDC check misses
``1f027b2``  run 11, hand-off SDC one a corner      every check passes
                                                    (102 minutes)
``d04b9a3``  run 15: late clock derate 1.075 and a  tile PASS; top SIGNOFF FAIL
             12 ps margin in the routed hold        on the record alone
             repair
===========  =====================================  ============================

The first, at ``c3a6be5`` (101 minutes), stopped in the hand-off's check of
its standalone SDCs, before the checksum file. Eleven of the twelve reads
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
fail (``handoff-views.rst``). Its run rebuilt the first run's layouts byte
for byte, and every check passed, with the twelve SDCs agreeing to 0.0 ps.
Its figures are given below beside this run's.

The run at ``d04b9a3`` built run 15's top. Its top sign-off passed every
check but the record:

::

    fail setup_slack_ns 0.05382, recorded as 0.031161 (within 0.0222)
    SIGNOFF FAIL silene_gsr (not signed off): 28 passed; failed: record

The record was renewed from a sign-off run with ``--only slack --record`` on
that build (``e3a7d7e``), and the own checks, run on the same build by hand,
all passed.

Sign-off figures
================

The main figures of the sign-off runs are listed below. The tile is the
same in both runs.

=========================  ============  ============  ============
Figure                     Tile          Top,          Top,
                                         ``1f027b2``   ``e3a7d7e``
=========================  ============  ============  ============
Setup slack, SS            +41.6 ps      +29.8 ps      +53.8 ps
Hold slack, FF             +8.8 ps       +5.9 ps       +9.2 ps
Static IR drop             0.28%         1.49%         1.49%
Power, workload            18.9 mW       356.9 mW      356.8 mW
Clock skew, SS             25.1 ps       142.7 ps      142.4 ps
Clock insertion, SS        157.5 ps      1052.4 ps     1052.4 ps
Placed cells               49,655        56,276        53,898
Cell area                  8,306 um2     9,272 um2     9,101 um2
Hold repair cells          453           7,122         4,744
=========================  ============  ============  ============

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
Vt mix and leakage                   pass, tile SLVT 7.1%, top SLVT 0.8%
Clock networks, SS, TT, FF, 2 modes  pass, worst 52.4 ps (tile), 54.4 ps
                                     (top), 0 pins over 60 ps
Clock networks, flat                 skew 145.4 ps, insertion 1042.6 ps
Cache read latency                   pass, 3 cycles
Flat timing, functional mode         pass, +39.2 ps setup at SS,
                                     +8.7 ps hold at FF
Flat timing, shift mode              pass, +911.7 ps setup, +8.7 ps hold
Floorplans of the routed levels      pass, 0 failures at either level
Hold repair cells                    pass, 453 a tile (limit 600),
                                     4,744 at the top (limit 8,500)
Liberty views against the routed     outside ``make signoff``: FF passes,
top (``make views-compare``)         SS fails on three arcs of 2,870
                                     (below)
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
    silene_gsr  func   FF        319.8     9.2       322.9       15.4      0.0 ps  PASS
    silene_gsr  func   SS         53.8    30.0        59.4       46.3      0.0 ps  PASS
    silene_gsr  func   TT        228.5    21.1       228.5       25.3      0.0 ps  PASS
    silene_gsr  shift  FF       1026.4    17.5      4921.6       55.6      0.0 ps  PASS
    silene_gsr  shift  SS        931.7    40.8      4425.3      160.9      0.0 ps  PASS
    silene_gsr  shift  TT        994.1    23.5      4738.5       97.6      0.0 ps  PASS

The reference pins that the helper takes differ by corner: for ``cfg_clk``
a register at SS and lockup latches of chain 8 at TT and FF in functional
mode. The three bad inputs of ``make handoff-test-checks``, run on this
build after the release, each failed for their own reason.

Liberty views
=============

The views check (``make views-compare``), which is not part of
``make release``, was run on run 15's build, whose top this run rebuilt.
FF passes; SS fails on three arcs of 2,870: the minimum clock-to-output of
``m_grad_tdata[24]``, 5.16 ps early, through the stream slice's read
multiplexer that the layout tool reads short, and the hold arcs of
``m_grad_tready``, 8.18 and 8.07 ps larger than the routed top's, both on
the pessimistic side for the neighbour (``silene_gsr-views.rst``). On the
layout of ``1f027b2`` only the first was over, by 0.29 ps. It stays in
``signoff/pending``.

Release bars and open items
===========================

``--release`` reported nothing open at either level. The items still open
in the project are the views check's three arcs at SS, the gap between the
flow's extraction and sign-off's, for which the routed hold repair's clock
derate stands in, the lockup latches that sign-off's port budget helper
takes as references (``hold-recovery.rst``), and the two surviving top
mutants argued unobservable at the ports (``silene_gsr-signoff.rst``).
