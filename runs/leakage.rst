..
   ==========================================================================
   leakage.rst -- TT leakage of the own report and of sign-off
   ==========================================================================

=====================================
TT leakage: own report and sign-off
=====================================

.. sectnum::

Run
===

The tile's TT leakage read 0.178 mW in the Vt-mix report of
``make checks-vt`` and 0.065 mW in the power check of its last sign-off
run. Both read the same routed tile (``build/gsr_lane/final.def`` of commit
``99b69a1``, whose digest is one of the sign-off run's inputs), and the same
holds for the top (``build/silene_gsr/final.def`` of commit ``ad7ac4b``).

After the fix below, ``make checks-vt`` ran at commit ``61f2c10`` on those
two layouts and on the routed layouts ahead of recovery
(``10_drt.def`` and ``9_2_route.def``). Both levels pass the Vt mix. The
sign-off runs were not repeated, and their figures are read from their
reports.

Conditions
==========

The conditions are not the cause. Both figures use the TT corner at 0.7 V
and 25 C, the nominal point of every file read. The files are the kit's
fifteen TT Liberty files of the RVT, LVT and SLVT cells and the SRAM's
Liberty, which sign-off reads in a copy of its own that differs in one timing
arc type only. The units are read correctly by both (1 pW in the kit's files,
1 uW in the SRAM's). Fill, decap and tap cells have no Liberty view, so both
count them as zero. Clock buffers, clock gates and tie cells count in both.

Cause
=====

The kit's TT cells carry no ``cell_leakage_power``. Each cell has one
``leakage_power`` group per state, with a ``when`` condition, and one group
without a condition per supply pin, whose value is the mean of the states.
INVx1_ASAP7_75t_R, for example, lists 48.99 pW with A high, 53.33 pW with A
low and 51.16 pW without a condition. The own script added the group without
a condition to the mean of the states, so every cell was counted twice. It
now takes the group without a condition alone (cell_leakage_power where a
cell has it, as the SRAM does), and a test holds the sum of the eight cells
of ``tests/cases/checks/vt_mixed.v`` to 15,862.2 pW, half of what the old
script gave.

Sign-off's figure is defined differently, and the rest of the difference
comes from that definition. Its power check weights each conditional group
by the probability of its ``when`` condition, computed from the workload's
duty cycle at each pin, and ignores the groups without a condition. Every
pin of a condition, the output included, is taken as independent of the
others. An inverter whose input is high half of the time then weights its two
states by 0.25 each, so half of its leakage is left out. The weights of the
tile's cells sum to 0.82 on average for RVT, 0.74 for LVT and 0.75 for SLVT.
This was confirmed by recomputing the tile's sign-off figure for every
instance from the run's pin activity with that rule, which matched every
instance within 1e-14 W (a one-off calculation, not kept). At the top,
sign-off's leakage also leaves out the 16 tiles, whose whole power it adds as
macro power from their own runs.

Both figures are correct under their own definitions. The script's figure
was wrong by a factor of two and is now the state-independent leakage of
the Liberty. Sign-off's is the leakage at the workload's states, with the
state probabilities taken as independent.

Figures
=======

The Vt report now gives one figure per level, with its conditions, and
quotes sign-off's figure and definition after recovery. The table lists the
own figure before and after the fix and sign-off's figure of the same
layout. Top figures contain eight SRAMs at 128.9 uW each from a
typical-only model, so they are estimates.

==============================  ============  ============  ==================
Level, layout                   Own, old      Own, fixed    Sign-off
==============================  ============  ============  ==================
Tile, after recovery            177.866 uW    88.933 uW     64.775 uW
Tile, before recovery           286.947 uW    143.473 uW    not run
Top own cells, after recovery   214.398 uW    107.199 uW    80.288 uW
Top level, after recovery       4.0914 mW     2.5613 mW     2.1479 mW
Top level, before recovery      5.8885 mW     3.4598 mW     not run
==============================  ============  ============  ==================

The top's sign-off figure of the whole level is its report's 1.1115 mW
(own cells and SRAMs) plus 16 times the tile's 64.775 uW. The reports after
recovery end as follows::

   TT leakage of the level            88.933 uW (0.0889 mW)
     ratio        sign-off / this report 0.728
   TT leakage of the level          2561.324 uW (2.5613 mW) (estimate)
     with blocks  2147.892 uW, adding each block's own sign-off leakage
     ratio        sign-off / this report 0.839

The Vt mix itself is unchanged: tile SLVT 7.4% and RVT 68.2%, top SLVT 3.0%
and RVT 91.2% after recovery. ``make checks-test`` passes, with three new
Vt cases (the sum of the test netlist, Liberty files of mixed corners, and a
sign-off report without a leakage figure).

Not checked
===========

Leakage is given at 25 C only, because the kit's TT Liberty files hold no
other temperature. The leakage of fill, decap and tap cells is unknown, since
they have no Liberty view. The SRAM's leakage rests on its typical-only
model. The report before recovery has no sign-off run to compare with.
