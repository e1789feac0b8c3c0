..
   ==========================================================================
   hold-recovery.rst -- hold cells of both levels cut at their causes
   ==========================================================================

==============================================
Release 1.2: hold cells cut at their causes
==============================================

.. sectnum::

Starting point
==============

Release 1.1 (commit ``a706e63``) carries 21,334 hold cells in the top and
1,838 in each tile, counted by ``scripts/hold_cells.py`` on the closing
netlists. They are listed below by class, the class being the first of scan,
SRAM, tile, port and register that an endpoint behind the cell has.

==============================  ==========  ==========
Class                           Top         One tile
==============================  ==========  ==========
Scan input                      9,235       1,514
Register data pins alone        10,084      324
SRAM inputs                     1,008       --
Tile functional inputs          468         --
Output ports                    539         0
Total                           21,334      1,838
==============================  ==========  ==========

The scan cells sit on hops between clock gates: 9,087 of the top's on hops
whose launch and capture part above their nearest clock gate, and 1,132 of
the tile's, with 269 more on hops below one gate.

The runs below were made from the stage that changed to GDS on 8 threads,
in build folders of their own, 4 to 5 minutes a level. Settings not named
are those of the row above or of commit ``2c17931``. Unless a run names a
tile, the top read the tile views of release 1.1. Sign-off was run with
``--only slack,electrical`` on the layouts named. The flow's figures are
its own extraction of the final layout.

The stream input path of the restitched top
===========================================

The restitch of release 1.1's records was never taken further because
sign-off read setup of -19.2 ps on the stream inputs of a restitched top.
Commit ``a018e19`` was rebuilt with ``SCAN_RESTITCH`` 1 and its tile views
to find why. The flow ended at -2.5 ps (an internal path of ``u_pixio``),
and sign-off failed 43 stream input endpoints:

::

    fail setup/func/SS: -0.049408 ns, s_gauss_tdata[19] to u_gauss_skid.entry_b_data[19]$_DFF_P_/D;
         43 of 30794 endpoints miss

    1.1734 ^ scan_lockup_745/CLK (DLLx1_ASAP7_75t_R)       reference pin of the input budget
    1.6234 v input external delay
    1.8290 v hold139429/Y (HB4xp67_ASAP7_75t_R)
    1.9473 v hold139430/Y (HB4xp67_ASAP7_75t_R)
    2.0093 v hold153753/Y (HB2xp67_ASAP7_75t_R)
    2.0635 v hold153312/Y (HB2xp67_ASAP7_75t_R)
    2.1197 v hold153561/Y (HB2xp67_ASAP7_75t_R)
    2.1228 ^ u_gauss_skid.entry_b_data[19]$_DFF_P_/CLK     capture, early
   -0.0494   slack (VIOLATED)

Two things moved the stream inputs with the scan order, and neither is on
the functional path itself.

- The port budgets count from the register nearest the registers' mean
  clock arrival. Sign-off's helper counts every register, lockup latches
  included, and took ``scan_lockup_745`` as the reference at SS. The flow's
  timer takes edge-triggered registers alone. Which register is nearest the
  mean changes with every change of the clock network's loads, and the
  restitch adds 1,104 latch loads to its leaves.
- The layout of ``a018e19`` repaired hold on the placement and global route
  estimates, with padding, against a reference chosen before any wire was in
  the timer, and gave each of the 256 Gaussian input endpoints 3.5 hold
  cells on average (896 cells). The five above add 490 ps at SS.

Read in the flow's timer with each extraction, the stream slices of that
layout stood 2.7 ps ahead of the top registers' mean on the flow's wires
and 14.4 ps ahead on sign-off's, where release 1.1 aims them 25 ps behind.
The balance order then in the flow, which balanced the slices after the
top's registers, let the lag fall through.

Release 1.1 already cured both at their cause for the flat timing check
(``silene_gsr-flat.rst``): the slices are balanced first, and the SDC is
read again once the wires are in the timer. This job adds the third: hold
is repaired once, on extracted wires, and only where an end misses its
margin, so the stream inputs get the cells that the routed wires need. On
the restitched top of run 4 below, the slices stand 32.3 ps behind the mean
on the flow's extraction and 23.9 ps on sign-off's, the 256 Gaussian
inputs carry 703 cells, and sign-off reads +31.5 ps of setup with none of
the 43 endpoints near it. Sign-off took a flip-flop as its reference
there, but it may take a latch on another layout, so the latch as a
reference stays listed below.

Hold repair padding
===================

Run 1 below took the restitch and the repair on extracted wires alone, and
still ended with 10,451 hold cells. Its routed repair round found 2,736
ends that missed the 12 ps margin and inserted 10,416 cells, 3.8 an end.
The round was repeated on the same database with probes:

::

    Found 2736 endpoints with hold violations.
    Inserted 10416 hold buffers.

    end through g_lane[3].u_lane/sum_data[40]   before +11.9 ps   after +64.4 ps (two cells)
    end through g_lane[5].u_lane/sum_data[7]    before -15.1 ps   after +86.3 ps

The end through ``sum_data[40]`` missed the margin by 0.1 ps and was left
52 ps past it. The repair tool pads ends that meet the margin narrowly and
aims repaired ends past it. Asked to repair the ends that miss, up to the
margin, and nothing else, the same round inserted 3,467 cells, and the worst
end kept +12.2 ps. The option lies in ``tools/`` and is chosen by
``HOLD_REPAIR_PAD``.

Runs of the top
===============

The runs of the top are listed below, with the hold cells counted on the
final netlist and the flow's final slacks.

=====  ===================================  ======  =======  =======  ========
Run    Change                               Hold    Setup    Hold     Sign-off
                                            cells   SS, ps   FF, ps   setup /
                                                                      hold, ps
=====  ===================================  ======  =======  =======  ========
1      restitch, hold on routed wires       10,451  +68.3    +14.0    +53.1 /
       alone (with padding), margin 12                                -4.6
2      run 1, tree skew bound 30 ps, tree   11,117  +50.5    +12.0    --
       builder still timing-driven
3      run 1, missed ends only              3,459   +29.2    +12.0    +31.5 /
                                                                      -0.5
4      run 3, margin 25                     11,255  +2.8     +23.3    --
5      run 3, margin 18                     4,066   +3.5     +17.8    --
6      run 5, hold repair keeps 30 ps of    4,069   +32.6    +17.8    --
       setup
7      release 1.2 tile and flow, no skew   5,280   +17.9    +17.5    --
       bound
8      run 7, tree skew bound 30 ps,        3,525   +41.2    +16.5    +52.8 /
       built without the data paths                                   +3.4
9      run 8, margin 22                     6,425   +40.1    +20.6    -- /
                                            round                     +7.2
10     run 9, slices' tree without the      6,567   +39.2    +15.9    +31.2 /
       bound                                                          +2.5
11     run 10, tiles' arcs derated 0.90     7,122   +39.3    +15.2    +29.8 /
       early in the routed hold repair                                +5.9
=====  ===================================  ======  =======  =======  ========

Run 9 gives the routed round's count of inserted cells. Run 1 missed hold at
sign-off on one end, ``u_dloss_skid.main_valid`` to
``u_pixio.load_we``, which the flow read at +14.0 ps. Run 3 missed on one
end and left 23 under +5 ps, all launched by the stream slices or a tile
and captured deep in the top's register tree:

::

    fail hold/func/FF: -0.0005 ns, u_gauss_skid.entry_a_data[4]$_DFF_P_/QN to u_bcast.root_rec[4]$_DFF_P_/D

                                   sign-off   flow
    launch clock, entry_a_data[4]  579.5      574.0 ps
    capture clock, root_rec[4]     690.3      671.0 ps
    slack                          -0.5       +13.9 ps

Sign-off's extraction reads the ten levels of the top's register tree below
``clk_top_root`` about 3% slower than the flow's, while the slices' branch,
mostly delay cells, moves less. The routed margin went to 18 ps for that
gap of up to 12.5 ps. A margin of 25 ps put cells on 9,983 ends and left
+2.8 ps of setup (run 4). At 18 ps, the repair put a delay cell on a net
that the path from ``u_gauss_skid.read_ptr`` to ``u_cache.hit_entry`` shares
and left it +3.5 ps (run 5). The hold repair keeps 30 ps of setup on every
path that it delays since run 6.

With the release 1.2 tile, the top's tree builder spent skew on setup and
spread the top's registers over 262 ps at SS (run 7). Bounded to 30 ps
and built without regard to the data paths, the trees spread over 125 ps,
and the hold cells, setup and hold all gained (run 8). Run 2 had bounded the
skew alone, with padding, and gained nothing.

Sign-off of run 8 passed setup at +52.8 ps but left 74 ends under +10 ps
of hold at FF, all of them the tiles' ``sum_data`` into ``u_reduce``, the
worst at +3.4 ps, against +18 ps in the flow. At a 22 ps margin (run 9)
they read +7.2 ps. Run 8 also failed sign-off's port register skew at SS:

::

    fail port_skew/func/SS/clk: 0.064877 ns (at most 0.05555),
         u_grad_skid.read_ptr$_DFF_P_/CLK at 1.134, mean 1.069; 3 of 775 port registers over

The bound had been set on the slices' tree too, which it spread over 82 ps
at SS against 53 ps. The slices' tree is built without it since run 10,
where it spreads them over 26 ps.

Run 10 still left one end at +2.5 ps at sign-off, a tile's sum into
``u_reduce.g_sum[15]``. The tiles' arcs come from their Liberty views and
their clock from the H-tree, while the capture lies deep in the top's tree,
so these paths carry the whole gap. In run 11 the routed hold repair alone
derates the tiles' arcs early by 0.90 instead of the SDC's 0.95, about
9 ps at FF on a sum, and the worst end reads +5.9 ps. Setup is timed late
and does not see this derate.

The margin is paid on every end. At 22 ps, 2,389 scan hops on one clock
leaf take a hold cell each, where at 18 ps two did (run 10 against run 8).
The flow-versus-sign-off gap lies on paths whose launch and capture part
high in the tree, and none on a hop within one leaf, so a margin that
follows the unshared clock path, such as a larger late derate on the clock
network in the routed repair alone, would spare those cells. Runs 12 to 15
below try it.

Runs 12 to 15: a margin on the unshared clock path
--------------------------------------------------

Sign-off's extraction reads the top's register tree about 5% later than the
flow's below ``clk_top_root``: on the worst tile sum of run 11 the capturing
clock gate ``u_reduce.g_sum[15].u_sum_gate`` is reached at 654.5 ps at FF
on sign-off's SPEF and at 627.4 ps on the flow's, in the same timing
session, and the end reads +5.87 and +15.24 ps. A hop within one clock leaf
shares all of its clock path but the last wire and loses nothing. In a
hold check a late derate falls on the capture clock, and clock
reconvergence pessimism removal returns its share of the common path, so a
late derate on the clock network alone charges each end for its unshared
capture path only. Runs 12 to 15 rebuild run 11's top from its global
route with the routed hold margin at 12 ps, as the tile keeps, and the
clock network derated late in the hold repair alone
(``ROUTE_CLOCK_LATE_DERATE``); the SDC's derates stand everywhere else.

Each run was judged without sign-off first, on an extraction made as
sign-off makes it (OpenROAD's extractor, the kit's rules and via
resistances, from the run's DEF), timed at FF and SS in the layout tool
with the functional SDC. On run 11's layout that extraction gave the same
counts of nets, segments and coupling capacitors as sign-off's, and the same
worst hold at FF, +5.87 ps against sign-off's +5.9 ps.

=====  ================================  ======  ========  ==========  ==========
Run    Change against run 11             Hold    Inserted  Hold FF,    Setup SS,
                                         cells   routed    sign-off's  sign-off's
                                                           extraction  extraction
=====  ================================  ======  ========  ==========  ==========
11     margin 22 ps, tiles' arcs 0.90    7,122   7,023     +5.87 ps    +37.8 ps
12     margin 12, clock late 1.10,       5,682   5,583     +15.99 ps   +54.1 ps
       tiles' arcs at the SDC's 0.95
13     margin 12, clock late 1.075,      4,174   4,075     +5.54 ps    +57.6 ps
       tiles' arcs 0.95
14     margin 8, clock late 1.10,        4,913   4,814     +7.13 ps    +58.5 ps
       tiles' arcs 0.95
15     margin 12, clock late 1.075,      4,744   4,645     +9.17 ps    +54.1 ps
       tiles' arcs 0.90
=====  ================================  ======  ========  ==========  ==========

The setup figures of this table are not sign-off's: sign-off's worst setup
at SS lies on a stream port, whose budget counts from a reference pin that
this session chose before the parasitics were read, and read 29.8 ps on
run 11.

In every run the scan hops within one leaf took no hold cell, and six hold
cells were left on scan inputs, against 2,395 in run 11. Run 12's derate
charged the register data paths more than the gap (4,742 cells on them,
against 4,149) and left hold at +16 ps. At 1.075 (run 13) the tiles' sums
into the reduction tree again set the worst end, at +5.54 ps, as in runs 8
to 10; their launch clock runs through the H-tree and the tile's view,
which the extractions read alike, so the gap on them is smaller than the
derate charges, and they still need the tiles' early derate of run 11.
With it (run 15) the worst end at FF reads +9.17 ps, the next a stream
output at +11.1 ps, and 4,744 hold cells stand. Run 15's settings became
the flow's defaults at ``d04b9a3``.


The top's register arrivals are listed below by module, on the flow's
extraction at SS, for release 1.1 and run 11. The spread lies in the gated
subtrees of the cache, the pixel path, the reduction tree and the
broadcast.

================  ======  ============================  ============================
Module            Flops   Release 1.1, p10 to p90, ps   Run 11, p10 to p90, ps
================  ======  ============================  ============================
``u_reduce``      5,671   1,039.7 to 1,102.3 (62.6)     1,013.7 to 1,053.6 (39.9)
``u_pixio``       2,809   1,041.4 to 1,091.1 (49.7)     1,013.1 to 1,054.8 (41.7)
``u_cache``       1,611   1,038.0 to 1,115.1 (77.1)     1,015.5 to 1,063.1 (47.6)
``u_bcast``       745     1,042.4 to 1,076.1 (33.7)     1,013.5 to 1,084.9 (71.4)
stream slices     766     1,092.9 to 1,119.1 (26.2)     1,044.1 to 1,065.7 (21.6)
``u_seq``         183     1,040.4 to 1,088.4 (48.0)     1,011.3 to 1,048.3 (37.0)
================  ======  ============================  ============================

Runs of the tile
================

The tile's runs are listed below, with the tile's own sign-off where it ran.

=====  ===================================  ======  =======  =======  ========
Run    Change                               Hold    Setup    Hold     Sign-off
                                            cells   SS, ps   FF, ps   setup /
                                                                      hold, ps
=====  ===================================  ======  =======  =======  ========
T1     restitch, hold on routed wires       1,166   +15.8    +14.4    --
       alone (with padding), margin 12
T2     T1, port reference re-read on the    449     +15.9    +11.1    --
       routed wires, missed ends only
T3     T2, repairs keep 10 ps of setup      453     +35.2    +11.2    +41.6 /
                                                                      +8.8
=====  ===================================  ======  =======  =======  ========

The restitch puts 802 lockup latches into each tile, at 306 and 496
changes of leaf on its two chains, where the chains stitched by place
changed leaf 2,814 and 2,935 times. The tile's stages read the SDC before
any wire was in the timer, as the top's did before release 1.1, so the port
budgets counted from a register chosen on ideal wires. Release 1.1's thin
tile hold of +2.7 ps at sign-off lies on such a port (``lane_row[1]``).
Since T2 the routed round reads the SDC again on the extracted wires before
it repairs. The latches' legalization left the tile's setup repairs at
+15.9 ps, so the repairs keep 10 ps in hand (T3).

Release 1.2 figures
===================

The closing run of release 1.2 (``release-1.2.rst``) rebuilt run 15's top
and run T3's tile byte for byte from a clean checkout of ``e3a7d7e``. An
earlier closing run at ``1f027b2`` (and one at ``c3a6be5``) had rebuilt run
11's top with the same tile. The hold cells are listed below by class
against release 1.1, with the sign-off figures of each run.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          Top, 1.1    Top, run    Top, 1.2    Tile, 1.1   Tile, 1.2
                                            11
==============================  ==========  ==========  ==========  ==========  ==========
Scan input                      9,235       2,395       6           1,514       153
Register data pins alone        10,084      4,149       4,222       324         300
SRAM inputs                     1,008       376         366         --          --
Tile functional inputs          468         140         92          --          --
Output ports                    539         62          58          0           0
Hold cells in all               21,334      7,122       4,744       1,838       453
Lockup latches                  0           1,326       1,326       0           802
Setup at SS, sign-off           +34.9 ps    +29.8 ps    +53.8 ps    +30.0 ps    +41.6 ps
Hold at FF, sign-off            +11.9 ps    +5.9 ps     +9.2 ps     +2.7 ps     +8.8 ps
Power at the workload           351.2 mW    356.9 mW    356.8 mW    18.5 mW     18.9 mW
Cell area                       10,107 um2  9,272 um2   9,101 um2   8,201 um2   8,306 um2
Skew, insertion at SS           132.1,      142.7,      142.4,      23.7,       25.1,
                                1,083.9 ps  1,052.4 ps  1,052.4 ps  156.6 ps    157.5 ps
Skew, insertion at FF           92.3,       106.4,      106.2,      16.6,       16.5,
                                646.1 ps    627.2 ps    627.2 ps    101.4 ps    102.0 ps
==============================  ==========  ==========  ==========  ==========  ==========

The tile's power rises by 0.35 mW: its 802 latches toggle with the flops
that drive them in functional mode, as the hold cells did, and load the
clock tree, where 1,385 fewer hold cells leave. The top with its tiles rises
by 5.6 mW, 5.5 mW of it in the tiles. The top's own cell area falls by
10.0%. Against run 11, release 1.2's top has 2,378 fewer hold cells, and its
setup at SS rises by 24 ps. Sign-off's worst setup path of run 11 ran from
the stream input ``s_dloss_tvalid`` to ``u_pixio.port_left[8]`` through a
57 ps hold cell (``HB2xp67``); in release 1.2 that path is not among
sign-off's fifteen worst, and the worst, at +53.8 ps, runs between two
registers of ``u_pixio``. The top's
register skew on sign-off's extraction rose from 132.1 to 142.4 ps at SS,
although the middle 80% of every module lies closer, because the earliest
and latest registers, in ``u_cache`` and ``u_pixio``, moved apart. Power
and SRAM paths rest on the typical-only SRAM model and are estimates.

Not done and open
=================

- Sign-off's port budget helper may take a lockup latch as the reference
  register, as it did on the rebuild of ``a018e19``. On the closing layout
  of release 1.2 it took flip-flops for ``clk``, and a latch of chain 8 for
  ``cfg_clk`` at FF, which failed the hand-off SDC check
  (``release-1.2.rst``). The project's SDC takes the helper as given.
- The gap between the flow's and sign-off's extraction on the top's register
  tree is covered by the routed repair's late clock derate and 12 ps margin
  (runs 12 to 15), not removed. Its cause lies in
  the extraction, not in how the flow reads it. Sign-off's notes warn that a
  flow which reads one SPEF into a session with several corners may time
  the fast corner off. On the closing layout of release 1.2, read in the
  layout tool, the path from tile 15 into ``u_reduce.g_sum[15]`` gives
  +15.24 ps of hold at FF with the flow's SPEF read once into the two-corner
  session, read once a corner, or read at FF alone. Sign-off's FF SPEF in
  the same session gives +5.87 ps, with the capturing clock gate reached
  27 ps later (654.5 against 627.4 ps). Sign-off extracts with OpenROAD's
  extractor and the same rules file and via resistances below M9; the two SPEFs
  differ in how the capacitance is split, sign-off's holding about 11% less
  total and 27% more coupling capacitance (median over the nets). The flow
  extracts with the layout tool, and a correction for that difference was
  not built.
- The top's register spread of 125 ps at SS remains in the gated subtrees of
  ``u_cache``, ``u_pixio`` and ``u_reduce``. A tree with lower partings for
  the tiles' boundary registers was not built.
- Runs 2 to 6 were not taken to sign-off. Figures on paths into or out of
  the SRAMs rest on its typical-only model and are estimates.
