..
   ==========================================================================
   integration.rst -- datasheet for placing Silene-GSR in the accelerator
   ==========================================================================

==============================
Silene-GSR Integration Notes
==============================

.. sectnum::

Design
======

Silene-GSR is the Gaussian-splatting training rasterizer of the headset
3D-capture accelerator. It is delivered as one ASAP7 hard macro,
``silene_gsr``, which the accelerator places twice. The macro contains
sixteen hardened lane tiles (``gsr_lane``) and eight 256x128 SRAMs, and its
core clock runs at 900 MHz at SS. Its ports and their behaviour are
specified in the Silene-GSR Interface, and its function in the Silene-GSR
Specification.

The outline, the pins and the stream pin order were fixed at the RTL freeze
(commit ``4f8958c``). Every other layout figure in these notes comes from
the closing run of release 1.3, which rebuilt the tile and the top from a
clean clone of commit ``d72c0d4``, unless the figure names an earlier
layout. Both levels gave SIGNOFF PASS under the release bars, and every
check of ``make checks`` passed, flat timing across both levels and the
hold cell limits included. The top's clock network meets the 60 ps slew
limit, with a worst slew of 57.3 ps at SS and no pin over the limit at
SS, TT or FF. The abstract and the pins are those of release 1.2.
``make signoff`` from a clean clone of commit ``1184a6b``, whose checks add
the four-state simulation through reset, built the same layouts again, gave
SIGNOFF PASS at both levels and passed every check.

One of the project's own checks outside ``make checks`` fails on these
layouts: the Liberty views check, because at SS the views give the earliest
change of 41 stream output bits up to 13.33 ps earlier than the routed top
and ask 5.45 ps more setup of ``s_dloss_tvalid``, all on the pessimistic
side for the neighbour (section "Timing views").

Outline and pins
================

Abstract
--------

The macro's abstract is summarized below, as read from the top's LEF of the
closing run of ``d72c0d4``, equal to release 1.2's but for its header. Coordinates are in the block's own frame, from
its lower-left corner.

=====================  =======================================================
Item                   Value
=====================  =======================================================
Class                  ``BLOCK``, origin (0, 0)
Outline                685.368 x 476.280 um
Signal pins            498 (258 inputs, 240 outputs)
South edge             399 stream pins on M5, pitch 1.536 um, centres from
                       x = 37.020 to 648.348 um
West edge              99 pins on M4, pitch 0.336 um, centres from
                       y = 2.316 to 35.244 um
Signal pin shape       0.024 um wide, 0.084 um deep from the die edge
Supply pins            ``VDD`` and ``VSS``, 109 vertical M9 straps each,
                       2 um wide, from y = 1.341 to 474.939 um
=====================  =======================================================

The west pins run from south to north in the following order, each bus in
ascending bit order: ``reg_rdata``, ``reg_ack``, ``reg_req``, ``reg_we``,
``reg_addr``, ``reg_wdata``, ``cfg_rst_n``, ``cfg_clk``, ``clk``,
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. The
``clk`` pin is centred at y = 28.188 um.

Pin-order file
--------------

The stream pins stand on the south edge in the order of the pin-order file
(``pin_order.txt`` in the hand-off), which follows the pins of the
neighbouring sort-and-update engine. The file is plain text. Empty lines
and lines that begin with ``#`` are ignored, and the file opens with a
ruled banner of such lines. Every other line holds one port bit, written as
the port name with its bit index in brackets (``s_gauss_tdata[0]``), or as
the name alone for a one-bit port. The lines run from west to east, and the
file names each of the 399 stream pins exactly once and no other pin. The
floorplan places the pin of line k, counted from 0, at x = 37.020 + 1.536 k
um on the south edge.

The groups of the file are listed below from west to east. Each bus is in
ascending bit order.

====================================================  ====  ===========
Group                                                 Pins  Lines
====================================================  ====  ===========
``s_gauss_tdata``                                     128   0 to 127
``s_gauss_tuser``                                     3     128 to 130
``s_gauss_tlast``, ``s_gauss_tvalid``,                3     131 to 133
``s_gauss_tready``
``s_dloss_tdata``                                     64    134 to 197
``s_dloss_tlast``, ``s_dloss_tvalid``,                3     198 to 200
``s_dloss_tready``
``m_color_tdata``                                     64    201 to 264
``m_color_tlast``, ``m_color_tvalid``,                3     265 to 267
``m_color_tready``
``m_grad_tdata``                                      128   268 to 395
``m_grad_tlast``, ``m_grad_tvalid``,                  3     396 to 398
``m_grad_tready``
====================================================  ====  ===========

Layers and blockages
====================

The block uses every metal layer of the ASAP7 stack, as listed below. The
tiles route on M1 to M5 and the top on M2 to M7.

=======  =====================================================================
Layer    Use in the block
=======  =====================================================================
M1, M2   cell pins and supply rails, signals
M3       signals
M4       signals and clock tree, west pins
M5       signals and clock tree, south pins, supply straps of the tiles,
         the south band and the SRAMs
M6, M7   signals and clock tree (top only)
M8       horizontal supply mesh, 2 um straps
M9       vertical supply mesh, 2 um straps, which are the supply pins
=======  =====================================================================

The abstract obstructs M1 to M9 and the LVT, RVT and SLVT implant layers
over the whole outline. The parent must therefore route no signal or supply
across the block and place no cell over it. It connects to the signal pins
on the west and south edges and, from the bumps, to the M9 supply straps.

Orientation
===========

The neighbouring engine abuts the block's south edge, where the stream pins
meet the neighbour's pins face to face in the order of the pin-order file.
The register port, clock, reset and scan pins must face the parent's
routing. The effect of each orientation on the pins is given below.

===========  ============  ==========================  ============  ==========
Orientation  Stream edge   Stream order, west to east  West pins     Legal
===========  ============  ==========================  ============  ==========
N (R0)       south         as in the file              west edge     yes
FN (MY)      south         reversed                    east edge     see below
S (R180)     north         reversed                    east edge     no
FS (MX)      north         as in the file              west edge,    no
                                                       north end
W, E,        west or east  along a vertical edge       north or      no
FW, FE                                                 south edge
===========  ============  ==========================  ============  ==========

Orientations S and FS turn the streams to the north edge, away from a
neighbour on the south. A mirror about the y axis (FN) keeps the streams
on the south edge but reverses their order, so ``m_grad_tready`` comes to
the west end and the pins no longer meet the neighbour's in order. It also
moves the west pins to the east edge. FN can therefore be used only where
the neighbour is mirrored about the y axis as well, so that the pair is
mirrored as a whole, and where the block's east edge then faces the
parent's routing. The rotations by
90 degrees put the streams on a vertical edge and turn the block's cell
rows, gates and preferred routing directions across the parent's, so they
are not used.

Both instances are therefore placed in orientation N, each with its
neighbour on its south edge. The west pins lie in the lowest 36 um of the
west edge, next to the neighbour. Where the two instances stand side by
side, the parent must leave a routing channel west of the eastern
instance that reaches down to that corner, because no route can cross the
western instance.

Power
=====

Bumps and straps
----------------

Power enters from a bump array on M9. The parent must place its bumps where
the block's IR analysis placed them, as listed below in the block's frame.
The positions move with the instance's placement.

=====================  =======================================================
Item                   Value
=====================  =======================================================
``VDD`` bumps          117 pads centred at (50 i, 50 j) um, i = 1 to 13,
                       j = 1 to 9
``VSS`` bumps          126 pads centred at (25 + 50 i, 25 + 50 j) um,
                       i = 0 to 13, j = 0 to 8
Pad                    16 x 16 um, its current entering the M9 straps under it
M9 straps              vertical, 2 um wide, 6.25 um pitch for each net,
                       ``VDD`` centred at x = 3.124 + 6.25 k um and ``VSS``
                       at x = 6.248 + 6.25 k um, k = 0 to 108, two ``VDD``
                       straps under each ``VDD`` pad and three ``VSS``
                       straps under each ``VSS`` pad
M8 straps              horizontal, 2 um wide, the same pitch
=====================  =======================================================

The mesh reaches the tiles' and the band's M5 straps and the SRAMs' M4
supply pins through stacked vias. Because the mesh starts from the block's
origin, an instance in orientation N whose origin lies on the parent's
``VDD`` bump grid keeps every pad over its straps.

Static drop
-----------

The specification limits the static drop to 2% of the supply on each rail
and shares it between the levels, because their drops add: 0.5% inside a
tile and 1.5% in the top, both counted from the bumps. The two shares make
up the whole 2%, so no share of it is left for the parent. The block's
analysis takes each bump as an ideal source. Any drop in the package, the
bumps or the parent's supply ahead of them therefore lies outside the
2%, and the accelerator must hold it within a budget of its own.

The drops measured by sign-off in the closing run of ``d72c0d4`` are given
below, each on the worse of the two rails (``VDD`` at both levels). The top's analysis takes each tile at the power of its own
sign-off run and each SRAM at the power given in section "Supply power".

=====================  ============  ==========  =============================
Level                  Drop          Share       Run
=====================  ============  ==========  =============================
Tile                   0.278%        0.5%        sign-off of ``d72c0d4``
                       (1.94 mV)
Top                    0.973%        1.5%        sign-off of ``d72c0d4``
                       (6.81 mV)
Sum                    1.251%        2.0%
=====================  ============  ==========  =============================

The 0.749% between the sum and the limit is margin of these layouts, not a
budget for the parent.

Supply power
------------

The top's sign-off run in the closing run of ``d72c0d4`` reads 249.5 mW for
the workload at the SS clock period (release 1.2: 356.8 mW). The 16 tiles
count 194.6 mW of it, each at the 12.16 mW of its own sign-off run in the
same closing run. Each SRAM counts 5.55 mW, the 2.55 mW of its typical-only
Liberty view and the 3 mW (read every cycle) that the specification
assumes, so the SRAMs' share is an estimate. The top's own cells take the
remaining 10.5 mW.

Clocks
======

The two clocks are listed below. They are asynchronous to each other, and
the only crossing between them is inside the register port. The block's
constraints carry 30 ps of setup and 10 ps of hold uncertainty on each
clock on its own side, so the parent adds its own.

===========  ===========  ==============  ====================================
Clock        Functional   Scan shift      Reaches
===========  ===========  ==============  ====================================
``clk``      1.111 ns     10 ns           stream slices, sequencer, cache,
                                          SRAMs and all 16 tiles
``cfg_clk``  10 ns        10 ns           register port
===========  ===========  ==============  ====================================

The insertion delay of each clock is given below at SS and FF. As the
specification defines it, it is the mean over the registers of the clock
arrival counted from the block's clock pin, each taken midway between its
early and late arrival. The range gives the earliest and latest register.
The figures come from the project's clock network checks (``make checks``)
in the closing run of ``d72c0d4``, on sign-off's extraction of both levels,
in functional mode.

=======================  =======  ============================  ======================
Registers                Count    SS, mean (range), ps          FF, mean (range), ps
=======================  =======  ============================  ======================
``clk``, top             11,897   1,174.3 (1,117.8 to 1,335.6)  698.4 (667.2 to 796.5)
``clk``, tiles in place  157,824  1,161.6 (1,130.0 to 1,183.0)  685.4 (666.4 to 700.3)
``clk``, both levels     169,721  1,162.5 (1,117.8 to 1,335.6)  686.3 (666.4 to 796.5)
``cfg_clk``, top         78       115.5 (114.0 to 116.8)        60.3 (58.8 to 63.9)
=======================  =======  ============================  ======================

The port budgets of section "Port timing" count from the mean of the top's
registers, 1,174.3 ps at SS and 698.4 ps at FF for ``clk``.

Port timing
===========

Budgets
-------

The budgets that the block's constraints give its ports are listed below,
in ps. The streams keep their budgets in scan shift, where they carry no
data.

================================  ===========  ======  ==========  ===========
Ports                             Clock        Mode    Input       Output
                                                       max, min    max, min
================================  ===========  ======  ==========  ===========
Streams                           ``clk``      both    450, 0      450, 0
Register port                     ``cfg_clk``  both    4500, 0     4500, 0
``scan_in``, ``scan_out`` 0 to 7  ``clk``      shift   4500, 0     4500, 0
``scan_in``, ``scan_out`` 8       ``cfg_clk``  shift   4500, 0     4500, 0
================================  ===========  ======  ==========  ===========

In functional mode ``rst_n``, ``cfg_rst_n`` and the scan pins carry no
budget. Each path from or to them is bounded by one core period (1.111 ns)
with the clock latency ignored and has no hold check. ``scan_en`` and
``test_mode`` are static, at 0 in functional mode and 1 in scan shift.
Every input was timed with a ``BUFx4_ASAP7_75t_R`` driving it and every
output with a 5 fF load.

Reference point
---------------

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The hand-off SDC of each corner writes this as
``-reference_pin`` on the register clock pin nearest that mean at that
corner, which is the pin that sign-off takes when it reads that corner
alone. In functional mode, as written by ``make handoff`` on the layouts of
the closing run of ``d72c0d4``, these are:

===========  ======  ======================================================
Clock        Corner  Reference pin
===========  ======  ======================================================
``clk``      SS      ``u_reduce.g_sum[15].word_q[42]$_DFF_P_/CLK``
``clk``      TT      ``u_reduce.g_entry[2].g_beat[2].beat_q[17]$_DFF_P_/CLK``
``clk``      FF      ``u_reduce.g_entry[1].g_beat[2].beat_q[77]$_DFF_P_/CLK``
``cfg_clk``  SS      ``u_regport.host_wdata[2]$_DFFE_PP_/CLK``
``cfg_clk``  TT      ``u_regport.host_wdata[18]$_DFFE_PP_/CLK``
``cfg_clk``  FF      ``u_regport.host_wdata[27]$_DFFE_PP_/CLK``
===========  ======  ======================================================

On release 1.2 the helper took lockup latches of scan chain 8 for
``cfg_clk`` at TT and FF, since it counts latches among the registers; on
release 1.3, whose chain 8 holds 8 latches, it takes registers at every
corner. The parent's timer
must accept a pin inside the block as a reference pin, and must read each
corner with that corner's SDC.

Seen from the block's clock pin, the budgets therefore stand at the times
below, in ps after the clock edge that launches the data. An input must
arrive by the latest time and must not change before the earliest. An
output is valid by its time and does not change before the insertion
delay.

===========  ======  =========  =============  ===============  ============
Clock        Corner  Insertion  Input, latest  Input, earliest  Output valid
===========  ======  =========  =============  ===============  ============
``clk``      SS        1,174.3        1,624.3          1,174.3       1,835.3
``clk``      FF          698.4        1,148.4            698.4       1,359.4
``cfg_clk``  SS          115.5        4,615.5            115.5       5,615.5
``cfg_clk``  FF           60.3        4,560.3             60.3       5,560.3
===========  ======  =========  =============  ===============  ============

Abutting neighbour
------------------

The neighbour gets its 450 ps on each side as stated when its own stream
registers are clocked together with the block's registers, that is, one
insertion delay after the edge reaches the block's ``clk`` pin. Each
picosecond by which the neighbour's registers are clocked later than the
block's comes off the neighbour's 450 ps into the block and off the hold
margin of the streams out of it. Each picosecond earlier comes off its
450 ps out of the block and off the hold margin of the streams into it.
Note that the insertion delay falls from 1,174.3 ps at SS to 698.4 ps at
FF, so a neighbour's tree must track it at both corners, not at one. A
parent timed with the block's Liberty views needs no such correction,
because their arcs count from the clock pin (section "Timing views").

Register port
-------------

The register port takes the same form on ``cfg_clk``, with 4.5 ns on each
side. The host drives ``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata`` from ``cfg_clk`` and samples ``reg_ack`` and ``reg_rdata`` on
``cfg_clk``, under the four-phase request and acknowledge handshake of the
Silene-GSR Specification, section "Register port". The crossing to ``clk``
is made inside the block. The cycles from request to acknowledge are given
in the Silene-GSR Interface, section "Register port timing".

Resets
======

Both resets are active low. Each may be asserted and released at any time,
without regard to its clock, because each passes a two-register
synchronizer in its own domain before it is distributed synchronously.
Every register has a synchronous reset or none, so the reset's clock must
run while it is asserted. The minimum lengths are given below, from the
Silene-GSR Specification, section "Resets", where the effect of each reset
alone is specified.

===============  =====================  ======================================
Reset            Minimum length         Clears
===============  =====================  ======================================
``rst_n``        8 ``clk`` cycles       sequencer, lanes, cache tags, FIFOs,
                                        streams and register file
``cfg_rst_n``    4 ``cfg_clk`` cycles   both halves of the register port
===============  =====================  ======================================

In scan shift both reset pins are held high. They reach the registers only
through the top's synchronizers and distribution registers, which are scan
flops, so a reset pulse in test mode takes effect after three clock edges,
and in shift the scan data sets the reset state. In test mode each tile's
registers follow the tile's reset pin, which the top's distribution register
drives. The timing arcs that the Liberty
views give these pins are described in section "Timing views".

Scan
====

In scan shift ``scan_en`` and ``test_mode`` are held at 1, ``rst_n`` and
``cfg_rst_n`` at 1, and both clocks run at 10 ns (100 MHz). The block has
nine chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 shift on
``clk``, and each threads the two chains of two tiles ahead of a share of
the top's flops. Chain 8 shifts on ``cfg_clk`` and holds the top's flops on
that clock.

The chains are listed below, as traced and simulated by the project's scan
shift check (``make checks``) on the routed netlists of the closing run of
``d72c0d4``. Each tile chain holds 4,932 flops and 20 or 35 lockup latches
and shifts in phase. The chains take their flops in the order of the clock
tree, and a lockup latch, open while the clock is low, passes each hop
whose clock skew at FF needs one, and each exit from a tile, on to the next
flop in the same cycle, so a latch adds no shift cycle. The kit's scan flop has an inverting output, so the check
traces the polarity of each chain, as given in the table.

=======  ===========  =========  =========  =========  ==========  =========
Chain    Clock        Lanes      Top flops  Latches    Length      Polarity
=======  ===========  =========  =========  =========  ==========  =========
0        ``clk``      0, 1       1,487      82         21,215      inverted
1        ``clk``      2, 3       1,487      66         21,215      inverted
2        ``clk``      4, 5       1,487      54         21,215      inverted
3        ``clk``      6, 7       1,487      39         21,215      inverted
4        ``clk``      8, 9       1,487      72         21,215      inverted
5        ``clk``      10, 11     1,487      64         21,215      inverted
6        ``clk``      12, 13     1,487      50         21,215      inverted
7        ``clk``      14, 15     1,488      54         21,216      in phase
8        ``cfg_clk``  none       78         8          78          in phase
=======  ===========  =========  =========  =========  ==========  =========

A chain's length is the four tile chains it threads (4 x 4,932 = 19,728
flops) plus its top flops; its latches add no cycle. Loading one pattern while the previous one is
unloaded takes as many shift cycles as the longest chain, 21,216, which is
212.16 us at 100 MHz. Chain 8 finishes after 78 cycles, so the tester pads
it to the longest chain.

Timing views
============

Views check
-----------

The top's SS and FF Liberty views were compared with the routed top of the
closing layout of release 1.3 at each of its 496 ports other than the two
clock pins, by ``make views-compare``. Both sides use the flow's extraction
of the top, from which the views were written. The check reads input setup
and hold against ``clk`` and ``cfg_clk``, and clock-to-output at minimum
and maximum, at points of the views' tables, with both sides counted from
the edge at the clock pin. It fails beyond 5 ps. It passes at FF and fails
at SS, as given below. Over counts the arcs beyond the bound, and a
negative difference means that the view is earlier than the routed top.

======  =====  ====  ==========  =============================================
Corner  Ports  Over  Largest     Arc
======  =====  ====  ==========  =============================================
SS      496    42    -13.33 ps   ``m_color_tdata[57]`` minimum output, rising
FF      496    0     +3.36 ps    ``s_dloss_tvalid`` setup, falling
======  =====  ====  ==========  =============================================

At SS the views give the earliest change of 25 bits of ``m_color_tdata``
and 16 of ``m_grad_tdata`` up to 13.33 ps earlier than the routed top, and
ask 5.45 ps more setup of ``s_dloss_tvalid``, so a neighbour's checks
against the views are pessimistic by as much, not optimistic. Every other
arc stays within the bound. Every port carries the same arcs in the views
as in the layout. The output difference was traced on release 1.1, where
209 arcs were over at SS by up to 13.22 ps, to the stream slices' read
multiplexer cell, whose minimum-path delay the layout tool reads lower than
its own delay tables give; release 1.2 had three arcs over, and why release
1.3 has more was not traced. The path exceptions that the view writer
leaves out shape no port arc, as found on the earlier layout of
``ad7ac4b``.

Derates and reset arcs
----------------------

The views' clock-to-output arcs leave out the block's on-chip variation,
while their setup and hold arcs keep it. The parent must therefore apply
its 5% cell derates to the macro, as the top does to its tiles. Read
without them, the output arcs are optimistic by up to 101.4 ps at SS and
53.2 ps at FF (``scan_out[5]``), as found by reading the views of release
1.0 (commit ``b99b048``) without derates against its routed top.

The reset pins carry their physical setup arc, counted from the clock pin
with the synchronizer's clock latency taken off. A parent that bounds
``rst_n`` and ``cfg_rst_n`` with ``set_max_delay -ignore_clock_latency``,
as the block's own SDC does, gets a bound about 1,000 ps looser than the
block's (1,001.4 ps for ``rst_n`` and 999.6 ps for ``cfg_rst_n`` against
``clk`` at SS, on the flow's extraction of the top of release 1.0). To keep
the block's bound, the parent takes that latency off its own bound.

The TT views, the tile's views, the abstract, the shift mode and the
arcs between table points were not compared.

Leakage and Vt mix
==================

The leakage of each level is given below at TT, 0.7 V and 25 C, with
every cell counted once at the state-independent leakage of its Liberty
view. Fill, decap and tap cells have no Liberty view and count as zero. The
figures come from the Vt check (``make checks-vt``, part of ``make
checks``) in the closing run of ``d72c0d4``, on the routed layouts of both
levels after recovery and on the same run's routed layouts ahead of
recovery. The hand-off Vt report is gathered from the reports of this
check.

============================  ===============  ===============
Part                          Before recovery  After recovery
============================  ===============  ===============
Tile, each                    161.7 uW         103.5 uW
Top, own cells                78.5 uW          18.1 uW
SRAMs, 8 x 128.9 uW           1.031 mW         1.031 mW
Top level with 16 tiles       3.696 mW         2.706 mW
============================  ===============  ===============

After recovery the top level is its own 18.1 uW, 16 tiles at 103.5 uW and
8 SRAMs at 128.9 uW, 2.706 mW in all (release 1.2: 2.524 mW, with tiles at
92.0 uW). It is an estimate, because the SRAM
has a typical-only model.

Sign-off's power check gives a lower figure, because it weights each
leakage state of a cell by its probability under the workload. In the same
closing run it reads 82.3 uW for the tile and 1.047 mW for the top's own
cells and SRAMs, without the tiles.

The Vt mix of the same runs is given below as shares of the logic cells,
without tie, fill and tap cells. The specification allows at most 28% SLVT
and asks at least 35% RVT at each level after recovery.

=====  ===============  ===============
Level  Before recovery  After recovery
=====  ===============  ===============
Tile   SLVT 18.8%,      SLVT 8.3%,
       RVT 52.1%        RVT 65.4%
Top    SLVT 3.2%,       SLVT 0.4%,
       RVT 86.8%        RVT 98.6%
=====  ===============  ===============

Hand-off views
==============

``make handoff`` gathers the views below under ``build/handoff/`` from the
closing layouts without rebuilding them. It stops on a view that is missing
or older than the layout it was written from, and writes the checksums
last. ``make release`` runs ``make signoff`` under the sign-off command's
release bars and then ``make handoff``, so that one clean run gives the
release.

==============================  ==============================================
File                            Contents
==============================  ==============================================
``silene_gsr.gds``              top layout, with the 16 tiles merged and the
                                SRAMs as empty cells
``silene_gsr.lef``              abstract of the top
``silene_gsr_ss.lib``,          timing views of the top at SS (0.63 V,
``_tt.lib``, ``_ff.lib``        100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
``silene_gsr.v``                final netlist of the top
``silene_gsr.def``              final placed and routed top
``silene_gsr_SS.spef``,         sign-off's extracted parasitics of the top,
``_TT.spef``, ``_FF.spef``      one file a corner
``silene_gsr_func_ss.sdc``,     standalone constraints of the top, one file
``_tt.sdc``, ``_ff.sdc``,       a mode and corner
``silene_gsr_shift_ss.sdc``,
``_tt.sdc``, ``_ff.sdc``
``gsr_lane.gds``, ``.lef``,     layout, abstract, netlist and views of the
``.v``, ``_ss.lib``,            tile
``_tt.lib``, ``_ff.lib``
``gsr_lane_SS.spef``,           sign-off's extracted parasitics of the tile,
``_TT.spef``, ``_FF.spef``      one file a corner
``gsr_lane_func_ss.sdc``,       standalone constraints of the tile, one file
``_tt.sdc``, ``_ff.sdc``,       a mode and corner
``gsr_lane_shift_ss.sdc``,
``_tt.sdc``, ``_ff.sdc``
``pin_order.txt``               stream pin order of the south edge
``vt_leakage.rpt``              Vt mix and TT leakage of the tile and the
                                top, each before and after recovery
``SHA256SUMS``                  checksums of the files above
``checks/``                     logs and reports of the hand-off checks
==============================  ==============================================

Each standalone SDC is generated by ``scripts/handoff_sdc.tcl`` from the
level's SDC of that mode, with every value resolved on the routed layout
at its corner, in a session with that corner alone as sign-off reads it,
and says so in its first lines. It needs no file outside itself. Its port
budgets keep the reference pins of section "Port timing". Each is read
again in a fresh session on the hand-off netlist and parasitics and must
time the level as its source does within 0.5 ps. On the layouts of the
closing run of ``d72c0d4``, all twelve agree with their sources to 0.0 ps.
The first closing run of release 1.2 (``c3a6be5``) had written one SDC a
mode with all three corners loaded, so that one reference pin stood for
every corner, and the top's shift-mode SDC at FF then missed its source by
5.1 ps.
Sign-off's analysis settings are not part of an SDC, so the parent's timer
must itself remove clock reconvergence pessimism and check recovery,
removal and clock gating, as sign-off does.

Estimates
=========

The SRAM has one typical Liberty view for every corner, so the following
figures rest on it and are estimates:

- the SRAMs' leakage of 128.9 uW each, and with it the top's TT leakage of
  2.706 mW (3.696 mW before recovery) and sign-off's 1.047 mW;
- every timing figure of the top that includes an SRAM path, which the
  block's constraints derate by 10% each way instead of 5%.

The supply power of 249.5 mW and the static drop of the top take each SRAM
at 5.55 mW, the 2.55 mW of the typical-only model and the specification's
3 mW, which is an assumption rather than a figure of the model. No port arc
of the Liberty views passes through an SRAM, because every port path
starts or ends at a register of the stream slices or the register port.
