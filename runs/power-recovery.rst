..
   ==========================================================================
   power-recovery.rst -- workload power cut at its causes, release 1.3
   ==========================================================================

=================================================
Release 1.3: workload power cut at its causes
=================================================

.. sectnum::

Where the power goes in release 1.2
===================================

Release 1.2 (commit ``e3a7d7e``) reads 356.8 mW at the workload, of which
the sixteen tiles take 301.9 mW at 18.87 mW each. The tables below come
from sign-off's power table of instances and its activity annotation on
the closing run of release 1.2, read by ``make power-breakdown``
(``scripts/power_breakdown.py``). Logic that no unit names is charged to
the unit of the registers that its outputs feed. The full reports are
``runs/power-1.2-gsr_lane.txt`` and ``runs/power-1.2-silene_gsr.txt``.

Sign-off splits the tile's 18.87 mW into 12.15 mW internal, 6.64 mW
switching and 0.07 mW leakage, or 4.27 mW clock, 9.27 mW sequential and
5.33 mW combinational. By unit and by cell class it reads as follows.

=======================  ======  ========  =====
Unit                     Cells   mW        Share
=======================  ======  ========  =====
``lane_grad``            26,784  7.287     38.6%
Clock tree buffers       477     3.676     19.5%
``gsr_lane`` own         3,449   2.118     11.2%
``lane_alpha``           4,642   1.366     7.2%
``lane_blend``           3,468   1.315     7.0%
``lane_accum``           4,090   1.243     6.6%
``lane_recip``           2,972   1.154     6.1%
``lane_pixstate``        2,805   0.375     2.0%
Lockup latches           802     0.289     1.5%
=======================  ======  ========  =====

=======================  ======  ========  =====
Cell class               Cells   mW        Share
=======================  ======  ========  =====
Clock buffers            477     3.676     19.5%
Clock gates              431     0.594     3.1%
Flip-flops               9,812   8.982     47.6%
Lockup latches           802     0.289     1.5%
Hold cells               453     0.013     0.1%
Other logic              37,680  5.313     28.2%
=======================  ======  ========  =====

Of the tile's 9,812 flip-flops, 4,009 (40.9%) stand behind a clock gate:
all of ``lane_pixstate``, half of the tile's own (the item relays and
copies), 27.8% of ``lane_grad`` and 27.3% of ``lane_alpha``, and none of
``lane_blend``, ``lane_accum`` and ``lane_recip``. The gates' enables show
how the workload runs: items arrive in 9.4% of the cycles (the relays'
gates), so the lane holds a valid pixel in about 75% of them (0.754 for
the pixel selects), and backward Gaussians are 48% of the items (0.045 for
the gates of the finished sums). The gates of the lane sums in
``lane_grad`` (``shape_total``, ``color_total``) open in 75% of the cycles,
forward items included. The largest ungated groups are the gradient stage's
pipelines and the 28-stage delay line of the Gaussian value
(``gauss_pipe``, 476 flip-flops, 0.68 mW), all clocked in every cycle.

The top's own cells take 10.6 mW, and sign-off adds each tile at its own
run and each SRAM at the 3 mW of the limits. Its flip-flops are 95.2% gated
already. The largest items are the SRAMs' clock pins (8 x 2.42 mW internal
power in the SRAM's typical-only model, an estimate, in every cycle) and
the top's clock tree (2,091 buffers, 6.9 mW).

=======================================  ========
Part of the block                        mW
=======================================  ========
16 tiles at 18.866 mW                    301.854
8 SRAMs, fixed by the limits             24.000
8 SRAMs, Liberty (clock pin, leakage)    20.384
Top clock tree                           6.884
Top logic, registers, latches, holds     3.720
Total                                    356.843
=======================================  ========

Changes
=======

Gradient stage behind a clock gate
----------------------------------

The reciprocal, the gradient stage and the delay lines that feed it serve
backward Gaussians alone, 48% of the items, yet were clocked in every cycle
and computed on forward items and empty slots. One clock gate in the tile
(``u_backward_gate``) now drives their 3,887 registers, enabled while a
backward Gaussian's pixel is anywhere in the lane's control pipeline or
the gradient stage's. Each of those registers takes its data from stages
that the same window covers, and the lane sums and beats load only for
backward Gaussians, so the lane's ports carry the same values while
``sum_valid`` is high. The gate is
enabled in 36.9% of the workload's cycles. A tile of this RTL routed with
release 1.2's flow read 12.49 mW at sign-off, against 18.87 mW. The lane's
bench cases at 8, 12 and 16 pixels, the top's bench (13 of 13 runs at 8
and 16 pixels), coverage and mutants (29 of 30 and 19 of 20 caught at the
lane, 29 of 30 and 18 of 20 at the top) passed on the changed RTL, and the
placed netlist was proved equal to it. No proof compares the changed lane
with the frozen one.

The other candidates of part 1 were not taken. The tile's remaining
ungated units (``lane_alpha``, ``lane_blend``, ``lane_accum``, 3.7 mW)
work in both passes and idle only in the 25% of cycles without a valid
pixel, and the top's SRAM clock pins would need a gate on the SRAM clock,
whose early arrival the SRAM's input hold relies on. Neither was built.

Lockup latches where skew needs them
------------------------------------

Each chain of both levels now takes its clock leaves in the order of the
built tree, and a lockup latch stands only where a hop's skew at FF, with
the 5% derate on both unshared clock paths, exceeds 6 ps, or where a top
chain leaves a tile (``runs/gsr_lane-scan-order.rst``). On release 1.2's tile this took the latches from 802 to
43 with 453 hold cells as before. On the final tile of release 1.3 the
chains hold 20 and 35 latches, and the top's nine chains 489 (488 on run D), against
1,326.

Outline
-------

The tile's floorplan sized its core from the netlist, which at freeze gave
the frozen outline. The 52 registers of the backward pipelines took it one
step wider, to 147.744 um, and the top's die to 687.096 um, which the
outline goal of the limits refuses. The core is now fixed at its frozen
size (144.72 x 97.2 um), and the placed scan netlist fills 57.85% of it.

Top hold at the stream counter
------------------------------

With the new tile the top's routed hold repair left four ends at
``u_pixio.port_left[3]`` to ``[6]`` under margin, and sign-off failed them
at SS, TT and FF:

::

    fail hold/func/FF: -0.039388 ns (at least 0), s_dloss_tvalid to
         u_pixio.port_left[3]$_DFF_P_/D; 4 of 30101 endpoints miss

The counter's clock arrives 83 ps after the port budgets' reference
register at FF, behind three leaf buffers in a row, and its data shares the
borrow chain of the decrement with a path from ``u_seq.idle_timer`` whose
setup slack at SS is 90 to 200 ps. The repair buffers a net at its driver,
where the later ends of the chain have too little setup, and stopped at
-35.3 ps. Two scripted fixes failed first: hold cells on the last input pin
of the path whose setup slack covered the need (5 cells, setup at SS
-38.7 ps on ``port_left[1]``), and hold cells at the data pins in the
repair's own timing, whose late clock derate reads setup short (4 cells,
``port_left[6]`` left at -7.5 ps). The route stage now adds hold cells at
the data pins of the ends under margin in the SDC's own timing, the slowest
cell whose delay, doubled for SS, fits the setup slack less the 30 ps keep:
six cells, hold at FF +11.0 ps and setup at SS +41.2 ps in the flow.

Runs
====

The runs were made in build folders of their own on 4 to 8 threads, each
level to GDS in 3 to 5 minutes, and judged by sign-off with ``--only`` of
the checks named. The power of a tile is sign-off's, with the workload's
activity. The commits are on the branch ``power-rtl``, which has not
replaced release 1.2 on main. The tree-order restitch and the tile's fixed
outline are on main as settings (``SCAN_RESTITCH_ORDER``, ``CORE_WIDTH``
and ``CORE_HEIGHT``), with release 1.2 keeping the band order; both levels
of release 1.2 rebuilt with them from the floorplan on give its closing
run's final DEFs (sha256 ``5af87907`` and ``0dc0dc6f``).

=====  ========  ==================================================================
Run    Commit    What ran
=====  ========  ==================================================================
A      bcc5310   tile with the backward clock gate, release 1.2's flow; sign-off
                 power, function checks of both levels
B      e32553b   tile with the gate and the tree-order chains, top with the
                 tree-order chains; sign-off slack, electrical and clocks at both
                 levels, power and area of the tile (its die had grown to
                 147.744 um, see section 2.3)
C      ec83304   as B with the frozen outline; sign-off slack at both levels
D      a3239f1   as C with the hold cells at data pins; sign-off size, placement,
                 routing, power, slack, constrained, exceptions and goals at both
                 levels with ``--record``, and the project's own checks
E      --        as D with ends launched by input ports aimed at 30 ps in the
                 data-pin step; the top's flow to GDS only
F      --        as D with the registers that stream inputs reach through logic
                 alone on the slices' clock branch; the top's flow to GDS only
G      6ad8d20   as D with those registers on a leaf of their own beside the
                 slices' nearest ungated leaf, placed after both trees are built
                 (``CTS_PORT_FED_INPUTS``; ``CTS_GATE_LATE`` none); sign-off
                 slack, electrical; the flat checks and the clock check
H      6ad8d20   as G with ``CTS_TILE_LEAD`` 10; the top's flow to GDS only
I      6ad8d20   as G with ``CTS_GATE_LATE`` 15 on the built tree; sign-off
                 slack, electrical, then size, placement, routing, power, slack,
                 constrained, exceptions, clocks and electrical with
                 ``--record`` beside a tile run of lvs and power; the own checks
J      6ad8d20   as G with ``CTS_GATE_LATE`` 15 behind the clock slew repair,
                 within 100 um (``CTS_GATE_HOIST_STAGE slew``,
                 ``CTS_GATE_HOIST_SPAN 100``); the top's flow to GDS only
K      6ad8d20   as G with ``FLOW_TILE_IDEAL_LATENCY`` 1; the top's flow only
L      6ad8d20   as J with ``FLOW_TILE_IDEAL_LATENCY`` 1; the top's flow only
M      6ad8d20   as I with the routed clock slew buffers
                 (``ROUTE_CLOCK_SLEW_MARGIN`` 5); sign-off slack, electrical,
                 clocks, structure, equivalence, crossings, corners, parasitics
                 at both levels; the flat, clock, scan, cache, floorplan and
                 hold checks
=====  ========  ==================================================================

Runs G to L left out the routed clock slew buffers, which came with run M;
with ``ROUTE_CLOCK_SLEW_MARGIN`` at -1000, a target above any slew, the
committed flow leaves them out too. Run I's flow was rebuilt at 8 threads
from the committed files to the same final DEF as at 7 (sha256
``194692a9``), and run G's likewise (``45c073f0``).

Run D's open items
==================

Run D was not released; the section "The top's clock tree for release 1.3"
takes its two open items up. The project's flat timing check fails at FF in
functional mode, by -8.0 ps at ``u_pixio.port_left[8]`` (also ``[6]`` at
-5.6 and ``[2]`` at -4.2 ps), against the flat port budgets, whose
reference is a tile register about 110 ps ahead of the counter's capture
clock. The counter's clock is the same late branch that failed sign-off in
run C, and the data-pin hold cells are bounded by its setup slack at SS
(78 ps at ``port_left[8]``). The top's cell area is 95 um2 over its
target, from 1,968 more hold cells than release 1.2, most of them on the
tiles' sums and colours into ``u_reduce`` and ``u_pixio``. The backward
gate's subtree deepened the tile's tree: its view's insertion at FF rose
from 107.2 to 137.5 ps and its outputs' clock-to-output (``pix_data``,
``sum_data``) from 175 and 179 ps to 214 and 218 ps. The top balances its
registers to the view's insertion, and its registers' mean arrival at FF
came 2.4 ps after the tiles' registers, against 5.9 ps before them in
release 1.2. Why the hold cells on the tiles' outputs grew by so much more
than these shifts was not traced.

Four fixes of the counter's hold were tried. The route stage's repair
alone left it at -39.4 ps at sign-off (run C). Hold cells at its data pins
in the SDC's timing (run D) pass sign-off's hold at +9.2 ps but leave the
flat reading at -8.0 ps. A third run (E) aimed the ends that input ports launch
at 30 ps in the same step, for the flat budgets' earlier reference: 49
cells, of which 8 on the counter and 41 on the register port's inputs, and
the flow then read setup at SS of +14.8 ps at ``port_left[6]`` and +15.1 ps
at ``port_left[3]``, under the +25 ps target, because the cells' delay at
SS ran above twice the FF figure that the step assumed. That change was
taken back. The counter needs a clock nearer the port budgets' reference,
and its setup slack then needs its long path from ``u_seq.idle_timer``
shortened. A fourth run (F) put the registers that a stream input reaches
through logic alone (the nine bits of ``port_left``) into the slices'
clock branch, which the tree balances to the port budgets' reference: the
counter then needed no hold cells and the flow read hold at FF of
+12.6 ps, but the rebuilt tree left setup at SS of -10.2 ps at
``u_color_skid.entry_a_data[0]`` and +10.3 ps at ``u_cache.sram_address``,
and was not taken further. The top's tree moves as a whole with each such
change, so the counter's window and the top's balance to the tiles (which
also decides the hold cells on the tiles' outputs) need to be settled
together in the clock tree stage; that was not built.

The top's mutant run on the changed RTL left three survivors: a constant
bit of the stored loss word, ``valid_pipe[9]`` stuck at 1 in the pixel
sweep of ``lane_grad`` (the sweep reloads at each item's first pixel, and
the gated clock of that stage stops between backward items), and the port
register ``group_held`` of one lane loading when no command arrives. The
testbench is locked for this job, so no test was added for them.

Not run on run D: the whole sign-off of either level, IR drop, DRC, the
function checks on the final netlists, the hand-off, and sign-off's own
block power with the tiles counted (a run of the top's power check beside a
tile run that includes the GDS gives it).

The top's clock tree for release 1.3
====================================

Run D's flat hold miss at ``u_pixio.port_left`` came from the clock that the
top's tree gave the counter. Its data comes from the input port
``s_dloss_tvalid`` through the slice's handshake and the decrement, so its
setup and hold count from the port budgets' reference register, with the
5% derate on both clock paths and no common path to take back (about 117 ps
at SS and 70 ps at FF on these paths). On the top's tree the counter sat
behind three leaf buffers in a row, 57 ps before the slices' branch at SS
and 30 ps after it at FF, so that the hold cells that FF asked for used up
the setup at SS (+20.6 ps at ``port_left[3]`` in the flow's timing of run
D), and read flat, against a tile register 12 to 15 ps earlier than the
top's reference, the hold missed. The registers that a stream input reaches
through logic alone outside the slices are exactly the nine bits of
``port_left`` (387 ends from the stream inputs, 378 of them in the slices).
Run G hangs them on a leaf buffer of their own, fed beside the slices'
nearest leaf that no clock gate drives (16 um away), once both trees are
built, so that neither tree is built again (run F rebuilt the slices' tree
with them and moved setup elsewhere). The paths from the counter keep 564 ps
of setup at SS. Sign-off then read setup +56.2 ps and hold +12.9 ps at the
top, and the flat checks hold +10.2 ps at FF and setup +21.2 ps at SS.

Run G's top had 9,210 um2 of cells. Against release 1.2 (9,101 um2) it had
200 um2 more hold cells, 171 um2 more rebuffer and slew cells, 183 um2 less
in lockup latches and 66 um2 less clock tree. The hold cells sat on the
tiles' outputs into ``u_pixio`` (2,133 cell-endpoints against 1,207) and
``u_reduce`` (1,884 against 1,234), mostly two an end where release 1.2
had one. On the path from ``g_lane[1]`` ``pix_data[48]`` the capturing
register's clock gate came at 745 ps at FF against the top's mean of
685 ps, behind 18 stages; the tree builder times a gate's clock pin as it
times a register's, so the gate's registers come a gate and a subtree
later, and 101 gates' registers stood more than 15 ps after the mean at SS
on the built tree. Run I takes each of those gates' clock from the net
ahead of its driver, once, on the built tree: the hold cells fell from
6,756 to 6,205 and the cell area to 9,131 um2. Run J did the same behind
the clock slew repair and within 100 um of the driver ahead: 184 gates
moved, some registers went later (spread at SS 128 to 161 ps), and the
area stayed at 9,203 um2.

The rebuffer cells came from the repair before the tree, where the clocks
are ideal but a tile's arcs count its own insertion (211.6 ps at SS,
against 164.6 ps in release 1.2): 7,544 rebuffer cells against 6,634. Run
K gave the tiles' clock pins the negative of that insertion as ideal
latency before the tree; the paths into the tiles then lost the insertion
that had hidden them, the repair added 9,436 rebuffer cells, and the area
rose to 9,257 um2 (run L, with run J's gates, 9,162 um2). Run H aimed the
top's registers 10 ps ahead of the view's insertion, at the tile registers'
mean; the balance moves a branch by whole delay cells and stopped on the
same 49, and the final report gave the same figures as run G's.

The project's clock check then failed run I (and run G) on two clock pins
at SS, 64.5 and 60.8 ps at ``clkbuf_2_3__f__15653_/A`` and
``clkbuf_7_10_0_clk_top_root_y/A`` against the 60 ps limit, while
sign-off's clock check passed. Both are tree nets of 80 and 90 um over the
tiles, where only M6 and M7 are free, routed as stairs of short M6 and M7
pieces; the placement estimate read them at 33.6 and 43.6 ps, the flow's
extraction at 58.6 and 61.5 ps. Run M gives each clock pin within 5 ps of
the limit on the routed, extracted layout a buffer half way from its driver
(five pins), which the repair round routes; the worst clock pin then read
57.3 ps at SS, and sign-off setup +47.7 ps and hold +13.2 ps, flat setup at
SS +22.3 ps and hold at FF +10.2 ps, with 6,327 hold cells and 9,143 um2.

=====  =======  ======  =====  ========  ========  =====  ======  ==========
Run    Area     Hold    Gates  Setup SS  Hold FF   Flat   Flat    Clock pins
       um2      cells   moved  sign-off  sign-off  setup  hold    over 60 ps
=====  =======  ======  =====  ========  ========  =====  ======  ==========
D      9,196    6,712   --     +32.0     +9.2      +40.1  -8.0    not run
G      9,210    6,756   0      +56.2     +12.9     +21.2  +10.2   2
H      9,210    6,756   0      --        --        --     --      --
I      9,131    6,205   101    +50.1     +13.4     +27.2  +10.2   2
J      9,203    6,348   184    --        --        --     --      --
K      9,257    --      0      --        --        --     --      --
L      9,162    --      184    --        --        --     --      --
M      9,143    6,327   101    +47.7     +13.2     +22.3  +10.2   0
=====  =======  ======  =====  ========  ========  =====  ======  ==========

Area is the flow's final report (sign-off's size check read the same
9,130.8 um2 on run I); hold cells are ``checks-hold``'s count or, for run J,
the repair logs' sum; slack is in ps.

Run B's top was the best of the runs, with 468 latches, 4,928 hold cells,
9,080 um2, setup +60.9 ps and hold +11.0 ps at sign-off, but it stood on
the wide tile and is not a candidate.

Results
=======

The table compares release 1.3's closing run (``release-1.3.rst``, commit
``d72c0d4``) with release 1.2, run D and the targets. Power is sign-off's
at the workload, with each tile at its own run and each SRAM at its
typical-only model plus 3 mW, so the block's figures are estimates. Run D's
block figure adds the 16 tiles at the 12.16 mW of the tile's own run to the
54.70 mW that its top's run read, because that run found no tile run with
its GDS; release 1.3's top run counted the tiles itself.

=====================================  ==============  ==============  ==============  ==============
Figure                                 Release 1.2     Run D           Release 1.3     Target
=====================================  ==============  ==============  ==============  ==============
Power, whole block                     356.8 mW        249.3 mW        249.5 mW        <= 333 mW
Power, one tile                        18.87 mW        12.16 mW        12.16 mW        <= 17.3 mW
of it clock, sequential,               4.27, 9.27,     2.94, 5.54,     2.94, 5.54,     --
combinational (sign-off's split)       5.33 mW         3.68 mW         3.68 mW
Power, the top's own cells             10.6 mW         10.3 mW         10.5 mW         --
Lockup latches, one tile               802             55              55              <= 100
Lockup latches, top                    1,326           488             489             --
Cell area, one tile                    8,306 um2       8,139 um2       8,139 um2       < 8,201 um2
Cell area, top                         9,101 um2       9,196 um2       9,143 um2       <= 9,101 um2
Hold cells, one tile                   453             557             557             <= 600
Hold cells, top                        4,744           6,712           6,327           <= 8,500
Setup at SS, tile and top sign-off     +41.6, +53.8    +40.2, +32.0    +40.2, +47.7    >= +25 ps
Hold at FF, tile and top sign-off      +8.8, +9.2      +10.2, +9.2     +10.2, +13.2    >= +5 ps
Flat setup at SS, flat hold at FF      +39.2, +8.7     +40.1, -8.0     +22.3, +10.2    >= +20, +5 ps
=====================================  ==============  ==============  ==============  ==============

Every target is met but the top's cell area, 42 um2 over. The other
targets of the specification stay met at release 1.3 (README, "Targets and
results"): throughput, cache latency, Vt mix (tile SLVT 8.3% and RVT
65.4%, top 0.4% and 98.6%), clock slew at every pin (worst 57.3 ps at the
top), the outline goals, pins and layers, and IR drop (0.28% tile, 0.97%
top). Leakage at TT after recovery is 103.5 uW a tile and 2.71 mW for the
whole top with its SRAMs (release 1.2: 92.0 uW and 2.52 mW), an estimate.

By class, the tile's clock buffers fell from 3.68 to 2.53 mW, its
flip-flops from 8.98 to 5.53 mW, its other logic from 5.31 to 3.67 mW and
its latches from 0.29 to 0.01 mW; 80.0% of its flip-flops now stand behind
a gate. ``lane_grad`` fell from 7.29 to 3.51 mW and ``lane_recip`` from
1.15 to 0.68 mW, and the units that work in both passes kept their power.
The release 1.3 tile is run D's, so its breakdown is
``runs/power-run-d-gsr_lane.txt``; the top's is
``runs/power-1.3-silene_gsr.txt``, where the clock buffers take 6.79 mW
(6.57 mW in run D), the hold cells 0.19 mW and the lockup latches
0.05 mW of the top's own 10.48 mW.

Open
====

- The top's cell area, 9,143 um2 against 9,101 um2 (``signoff/pending``),
  with the four attempts of section "The top's clock tree for release
  1.3" (runs I, J, K and L); the best, run I's move of the late gates, is
  kept.
- The top's register skew at SS rose from 142.4 to 217.8 ps: the routed
  clock slew buffers and the move of the late gates left the latest
  registers later. No limit binds it and flat timing passes, but it was not
  brought back.
- The Liberty views check fails at SS on 42 arcs of 2,870 (three on release
  1.2), all on the pessimistic side for the neighbour
  (``silene_gsr-views.rst``).
- Flat setup at SS is +22.3 ps, on a lockup latch's half-cycle hop into
  ``u_reduce.g_sum[3]``; its cause was not traced.
- The top's mutant run on the changed RTL left three survivors: a constant
  bit of the stored loss word, ``valid_pipe[9]`` stuck at 1 in the pixel
  sweep of ``lane_grad`` (the sweep reloads at each item's first pixel, and
  the gated clock of that stage stops between backward items), and the port
  register ``group_held`` of one lane loading when no command arrives. The
  testbench is locked for this job, so no test was added.
