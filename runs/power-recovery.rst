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
chains hold 20 and 35 latches, and the top's nine chains 488, against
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
=====  ========  ==================================================================

Run B's top was the best of the runs, with 468 latches, 4,928 hold cells,
9,080 um2, setup +60.9 ps and hold +11.0 ps at sign-off, but it stood on
the wide tile and is not a candidate.

Results
=======

The table compares the runs' figures with release 1.2 and the targets.
Power is sign-off's at the workload. The block's total for run D adds the
16 tiles at the 12.16 mW of the tile's own run, as sign-off does when it
finds that run, to the 54.70 mW that sign-off read for the top's cells and
SRAMs, because run D's top found no tile run with its GDS and counted the
tiles at nothing. Figures that include the SRAM's power or timing are
estimates, because its model is typical only.

=====================================  ==============  ==============  ==============
Figure                                 Release 1.2     Run D           Target
=====================================  ==============  ==============  ==============
Power, whole block                     356.8 mW        249.3 mW        <= 333 mW
Power, one tile                        18.87 mW        12.16 mW        <= 17.3 mW
of it clock, sequential,               4.27, 9.27,     2.94, 5.54,     --
combinational (sign-off's split)       5.33 mW         3.68 mW
Lockup latches, one tile               802             55              <= 100
Lockup latches, top                    1,326           488             --
Cell area, one tile                    8,306 um2       8,139 um2       < 8,201 um2
Cell area, top                         9,101 um2       9,196 um2       <= 9,101 um2
Hold cells, one tile                   453             557             <= 600
Hold cells, top                        4,744           6,712           <= 8,500
Setup at SS, tile and top sign-off     +41.6, +53.8    +40.2, +32.0    >= +25 ps
Hold at FF, tile and top sign-off      +8.8, +9.2      +10.2, +9.2     >= +5 ps
Flat setup at SS, flat hold at FF      +39.2, +8.7     +40.1, -8.0     >= +20, +5 ps
=====================================  ==============  ==============  ==============

By class, the tile's clock buffers fell from 3.68 to 2.53 mW, its
flip-flops from 8.98 to 5.53 mW, its other logic from 5.31 to 3.67 mW and
its latches from 0.29 to 0.01 mW; 80.0% of its flip-flops now stand behind
a gate (``runs/power-run-d-gsr_lane.txt``; the top's is
``runs/power-run-d-silene_gsr.txt``). ``lane_grad`` fell from 7.29 to
3.51 mW and ``lane_recip`` from 1.15 to 0.68 mW, and the units that work in
both passes kept their power. The top's own cells fell from 10.6 to
10.3 mW.

Open
====

Run D is not released. The project's flat timing check fails at FF in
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
