..
   ==========================================================================
   release-1.3.rst -- the closing run of release 1.3
   ==========================================================================

=============================
Release 1.3: the closing run
=============================

.. sectnum::

Run
===

Release 1.3 is commit ``d72c0d4``. ``make release`` ran in a fresh clone of
that commit beside the project's checkout, with an empty build folder, on 8
threads, from 22:50 to 00:16 (86 minutes), and ended without error. It
rebuilt both levels to GDS, ran the sign-off command on the tile and then on
the top, each with ``--release``, then the project's own checks, and then
``make handoff``, which wrote and checked every view and the checksums.

=====  ========  ==========================================================
Step   Level     Result
=====  ========  ==========================================================
1      tile      SIGNOFF PASS, 28 checks, release bars met, lock and record
                 checks included
2      top       SIGNOFF PASS, 30 checks, release bars met, lock and record
                 checks included
3      both      own checks: every one passes
4      both      ``make handoff``: every view written and checked, the
                 twelve standalone SDCs agreeing with their sources to
                 0.0 ps
=====  ========  ==========================================================

The lock check compared the clone with the locked files beside it and read
PASS at both levels: 0 of 69 locked files missing or changed, the testbench
and its case sets among them, and no pending row outside the locked list.

The tile came out byte for byte as the candidate tile of the power job's
runs D to M (final DEF sha256 ``6491c9af``), and the top as run M
(``87369818``). The changes from release 1.2 are listed in
``power-recovery.rst``.

An earlier start of the same command, in another fresh clone of the same
commit at 22:29, stopped at the tile's sign-off: the simulator's build for
the power check's activity was killed for memory (signal 9) while other
sign-off runs and a CI run shared the machine, and power, IR drop and the
record failed with it. The machine was cleared and the run above started
again from an empty build folder.

Sign-off figures
================

=========================  ============  ============  ============
Figure                     Tile          Top           Top, release
                                                       1.2
=========================  ============  ============  ============
Setup slack, SS            +40.2 ps      +47.7 ps      +53.8 ps
Hold slack, FF             +10.2 ps      +13.2 ps      +9.2 ps
Static IR drop             0.28%         0.97%         1.49%
Power, workload            12.16 mW      249.5 mW      356.8 mW
Placed cells               49,009        55,429        53,898
Cell area                  8,139 um2     9,143 um2     9,101 um2
Hold repair cells          557           6,327         4,744
=========================  ============  ============  ============

Power and IR drop take each SRAM at 3 mW beside its typical-only model and
each tile at its own run's power, so the top's figures are estimates.

Own checks
==========

===================================  =====================================
Check                                Result
===================================  =====================================
Scan shift                           pass, tile 2 x 4,932 flops through
                                     20 and 35 lockup latches, top 9
                                     chains through 489
Vt mix and leakage                   pass, tile SLVT 8.3%, top SLVT 0.4%
Clock networks, SS, TT, FF, 2 modes  pass, worst 47.5 ps (tile), 57.3 ps
                                     (top), 0 pins over 60 ps
Clock networks, flat                 skew 217.8 ps, insertion 1162.5 ps
                                     at SS
Cache read latency                   pass, 3 cycles
Flat timing, functional mode         pass, +22.3 ps setup at SS,
                                     +10.2 ps hold at FF
Flat timing, shift mode              pass, +924.3 ps setup, +10.2 ps hold
Floorplans of the routed levels      pass, 0 failures at either level
Hold repair cells                    pass, 557 a tile (limit 600),
                                     6,327 at the top (limit 8,500)
Liberty views against the routed     outside ``make signoff``, run after
top (``make views-compare``)         the release: FF passes, SS fails on
                                     42 arcs of 2,870, all pessimistic
                                     for the neighbour
===================================  =====================================

Hand-off
========

``make handoff`` wrote every view, checked the GDS merge (16 instances of
``gsr_lane``), read each of the twelve standalone SDCs in a fresh session
against its source at its own corner, and wrote the checksums. Every figure
agreed to 0.0 ps:

::

    level       mode   corner   setup    hold  port setup  port hold
    gsr_lane    func   FF        161.9    10.2       161.9       11.5
    gsr_lane    func   SS         40.2    25.1        49.4       28.3
    gsr_lane    func   TT        122.5    16.2       122.5       20.2
    gsr_lane    shift  FF       2673.6    11.6      2673.6       15.0
    gsr_lane    shift  SS       2386.6    30.5      2386.6       30.5
    gsr_lane    shift  TT       2572.0    19.1      2572.0       22.1
    silene_gsr  func   FF        295.6    13.2       301.5       15.2
    silene_gsr  func   SS         47.7    32.0        47.8       44.7
    silene_gsr  func   TT        211.7    24.1       211.7       24.3
    silene_gsr  shift  FF       1031.8    15.3      4849.0       52.4
    silene_gsr  shift  SS        942.2    49.0      4238.6      147.0
    silene_gsr  shift  TT       1001.3    31.3      4631.9       93.1

Release bars and open items
===========================

``--release`` reported nothing open at either level. The items still open
in the project are the top's cell area against the power job's target
(9,143 against 9,101 um2, ``signoff/pending``), the views check's 42 arcs
at SS (``silene_gsr-views.rst``, ``signoff/pending``), the top's register skew, the gap between the flow's
extraction and sign-off's, for which the routed hold repair's clock derate
stands in, the lockup latches that sign-off's port budget helper may take
as references, and the three surviving top mutants on the changed RTL.
