..
   ==========================================================================
   silene_gsr-signoff.rst -- top sign-off runs to SIGNOFF PASS
   ==========================================================================

==================================
silene_gsr: sign-off of the top
==================================

.. sectnum::

Runs
====

Two complete runs of ``make silene_gsr-signoff`` judged the routed top, and
one complete run of ``make gsr_lane-signoff`` judged the tile in between.
Each top run took 54 to 57 minutes on 8 to 10 threads, and the tile run
26 minutes on 4. The excerpts are ``silene_gsr-signoff-first.txt``,
``silene_gsr-signoff.txt`` and ``gsr_lane-signoff.txt``.

The runs are listed below.

=====  ========  =========  =============================================
Run    Level     Commit     Verdict
=====  ========  =========  =============================================
1      top       2c907c2    FAIL: crossings, slack (hold at FF), levels
2      tile      99b69a1    PASS
3      top       ad7ac4b    PASS
=====  ========  =========  =============================================

Run 1 and its fixes
===================

Run 1 was the first to complete on the top. Equivalence with the RTL and
with the synthesized netlist passed, as did drc, lvs, IR drop and setup.
Three checks failed.

::

    fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[4]
         (asynchronous) to g_lane[8].u_lane.scan_in[0] (clk)
    fail hold/func/FF: -0.001429 ns, u_reduce.g_sum[10].word_q[38]/QN to
         u_reduce.g_sum[3].word_q[52]/SI; 1 of 29567 endpoints miss
    fail gsr_lane: build/signoff/gsr_lane/report.json says PASS, but changed
         since: rtl/top/gsr_reset_sync.sv, rtl/top/silene_gsr.sv

Each chain now enters its two tiles first, so in functional mode a scan
input reaches a tile pin where it had reached a top register's scan input.
The tile's view cannot show that the pin feeds only a scan input, which
``scan_en`` deselects, so the crossing is listed as static with that
reason.

The hold path is a scan hop between two registers of the reduction tree.
The flow's own extraction gave it +7.6 ps and sign-off -1.4 ps. The routed
repair round now keeps 12 ps of hold in hand, where it kept 2 ps, and the
flow then reads +11.7 ps at FF.

The tile's passing run was older than two top RTL files that its bench
reads: the top's reset synchronizers lost their test-mode bypass, and a
comment in ``silene_gsr.sv`` changed. The tile itself was unchanged and was
signed off again as run 2.

Ahead of run 1 the following changes had been made, each from a line of the
unfinished run before it (``silene_gsr-first-route.rst``).

=====================================  ====================  ====================
Change                                 Before                After
=====================================  ====================  ====================
Tile views with ``test_mode`` at 0     rst setup 545 ps      8 to 88 ps
Reset paths into the tiles (SS)        -86.8 ps              met
Chains enter their tiles first         8 tile pins differ    equiv, rtl pass
Recovery keeps the worst setup slack   55.3 to 39.8 ps       55.3 ps
IR fed at the bumps (committed)        no sources given      1.474 %
=====================================  ====================  ====================

The recovery also keeps the worst hold slack since run 1. It then makes
1,332 swaps instead of 8,279, for 0.5 ps of hold, and the top's TT leakage
after recovery is 4.09 mW rather than 3.91 mW.

Run 3
=====

Run 3 passes every check in both modes at SS, TT and FF. Its main figures
are given below.

==================================  ============================================
Figure                              Value
==================================  ============================================
Setup at SS                         +47.1 ps, ``m_grad_tready`` to the gradient
                                    slice's clock gate enable
Hold at FF                          +7.1 ps
Clock latency, skew (SS)            854 ps mean, 82 ps at the top's registers
Clock pin slew at TT                37.1 ps
Power (workload, SS period)         350.6 mW, 342.9 mW of it in the tiles
                                    (18.66 mW each) and SRAMs (3 mW each)
Static IR drop                      1.474 % (10.3 mV), limit 1.5 %
Hold cells in the top               17,856 (12,504 delay cells, 5,352
                                    buffers): 8,405 on nets that also reach
                                    a scan input, 7,928 on data paths alone,
                                    1,229 on paths into the SRAMs and 294
                                    into tiles or ports
Cells                               24,824 synthesized, 61,929 placed;
                                    745,525 over both levels
Die                                 685.368 x 476.280 um
==================================  ============================================

The SRAM clock pins lead the tile registers by 65 ps at SS but only 43 ps
at FF (flow arrivals, ``final_arrivals.txt``), and 1,229 hold cells stand on
paths into the SRAMs. The lead has not spared the hold buffers that
finding R9 of the design review expected it to save. This was not pursued
further.

The mutant run left two survivors. Survivor 5 inverts bit 52 of the padding
of a loss word as it is stored in a lane's pixel state. That bit is written
only by a loss write and never read back, since the loss is read from bits
47:0 and the colour sums that share the register are cleared at every
forward header. Survivor 95 stores a lane's group flag one cycle late. The
flag is first read ``PIXELS`` cycles after its command, and the sequencer
spaces commands at least that far apart while the broadcast holds the flag,
so no port shows it. Both were applied to a copy of the RTL and passed every
run of the bench.

Own checks
==========

``make checks`` ran on the layouts of run 2 and run 3, with their extracted
parasitics. Every check but the clock network check of the top passed.

=====================  ===================================================
Check                  Result
=====================  ===================================================
Scan shift             tile: 2 chains of 4,906 flops; top: 9 chains of
                       78 to 21,112 flops, tiles as models of their chains
Flat timing            setup +29.9 ps (SS), hold +7.0 ps (FF), both modes
Cache read latency     3 cycles, limit 4
Vt mix, top            SLVT 3.0 %, RVT 91.2 % (before 3.6 %, 89.6 %)
Floorplan, routed top  98 items pass: tile array, channels, SRAM places and
                       orientation, pin sides and order, chains, layers
Clock networks, tile   worst 47.8 ps (SS), limit 60 ps
Clock networks, top    417 of 15,201 pins over 60 ps at SS, 154 at TT,
                       87 at FF
=====================  ===================================================

The flat timing check first failed on 257 drivers without parasitics. They
were unconnected full-adder carry outputs and unread input ports, whose nets
have no load. The check now passes them by, and still fails a layout whose
loaded nets lack parasitics.

At the time of this run ``make checks`` read the clock networks at SS and
FF, and the TT figure above was read once by hand with the same script, on
sign-off's TT extraction. The check now reads SS, TT and FF in both modes
(commit ``20e177f``) and gave the same counts on this layout. The worst pin reads 146.3 ps there against 152.2 ps at SS,
so the long wires, not the cells, set the worst of these slews.

The top's clock network is over the check's limit in three places at SS:
the SRAM column nodes (152.2 and 142.0 ps), the 16 H-tree leaf inputs (97
to 106 ps) and about 390 pins in the tree builder's subtrees behind the top's
clock gates. Sign-off's own bound, 60 ps at TT at register clock pins, is
met at 37.1 ps. One attempt put a row node between each quarter node and its
leaves, repeaters every 75 um along the trunk and the SRAM branch, a leaf
buffer at each SRAM pin, and a 45 ps slew bound on the tree builder. It
cleared every hand-placed pin, but 397 pins of the builder's subtrees
stayed over (worst 106.7 ps). The tile clock arrival rose from 670 to 809 ps
at SS, and the flow's setup slack fell from 55 ps to +2.8 ps on the stream
input ports. The attempt was not kept. A second attempt asked the tree
builder for clusters of at most 40 um and a buffer every 60 um of long wire.
The builder could not keep the buffer distance (it reported cells up to
156 um apart), 529 pins ended over the limit and setup fell to +19.4 ps, so
it was not kept either. The miss stands in ``signoff/pending``.

The 417 pins lie on 112 nets of the routed top, read from its database.
The H-tree quarter nets carry 382 um of wire to their four leaves and the
SRAM branch nets 220 to 320 um. Fifty nets are the roots of the subtrees
behind the top's clock gates, whose registers stand along the south band,
so each root runs about 150 um east to west with 3 to 7 loads and 180 to
210 um of wire. Only 5 of the 112 nets have less than 100 um of wire.

The trunk and H-tree nets carry a rule of twice the width and spacing, but
the router wrote every segment of them as a taper, at minimum width. The
extracted M7 run of the trunk reads 12.5 ohm/um, the layer's minimum-width
value, so a wider rule does not help these wires as the router stands.

Third attempt: a repeater on each slow clock net
------------------------------------------------

The third attempt kept the first one's hand-placed changes (row nodes,
repeaters every 75 um on trunk and SRAM branch, SRAM leaf buffers) without
the tree builder's slew bound, and added a repair after the tree is built.
In rounds over every net of ``clk`` from the port, a net whose loads read
more than 45 ps in the placement estimate first got the kit's largest clock
buffer as driver (the large clock buffers share one input capacitance, so
the stage ahead does not change). A net still over had its loads split in
two along the longer side, each half behind a buffer at its centre, or a
repeater half way to a single load. On the 417 pins of the signed-off top
the placement estimate read 7.6 ps under extraction on average, and every
one of them above 40 ps, which set the 45 ps aim. Four rounds sized 149
drivers and added 269 buffers, and no net was left over.

The slew came within reach, but the clock tree lost its balance. The spread
of register arrivals after the tree rose from 45 to 202 ps, and the mean
register latency by about 260 ps. A variant put 1,138 delay buffers ahead of
early leaves and clock gates, up to the 90th percentile of the leaf
arrivals, and brought the spread back to 112 ps. The figures below are the
flow's own, on its final extraction, from runs of commit ``8d003d1`` with
the attempt applied (not committed).

The table compares the signed-off top with the attempt and its variant, all
read on the flow's own extraction (sign-off's read 417 pins and 152.2 ps on
the signed-off top).

=============================  ===========  ===========  ==============
Figure                         Signed off   Attempt 3    With balance
=============================  ===========  ===========  ==============
Clock pins over 60 ps (SS)     390          2            2
Worst clock pin slew           141.0 ps     63.2 ps      63.8 ps
Register arrival spread, CTS   45.2 ps      201.8 ps     111.8 ps
Worst setup, flow (SS)         +54.4 ps     +4.0 ps      -49.2 ps
Worst hold, flow (FF)          +11.7 ps     +13.4 ps     +13.7 ps
=============================  ===========  ===========  ==============

The worst paths of the variant run from ``m_grad_tready`` to the enables of
``u_grad_skid.u_main_gate`` and ``u_grad_skid.u_spare_gate`` (-36.3 and
-31.0 ps in a single-corner check). The gradient skid's registers stand
along 185 um of the south edge beside their pins, so the subtree behind each
of its clock gates is deep, and the gate's clock arrives about 400 ps ahead of
the mean register arrival that the port budgets count from. Every buffer
that the repair adds in that subtree, and every delay buffer that raises
the other registers, comes off this path. The attempt was not kept. The
next fix is a copy of each of these clock gates for each group of its
registers, so that each subtree stays shallow, followed by the same repair.
A span rule in place of the slew aim (split every net wider than 80 um)
added 548 buffers, left 14 pins over and a spread of 240 ps, and was
dropped for the same reason.

Fourth attempt: clock gate copies ahead of the repair
-----------------------------------------------------

The fourth attempt took the cause above head on. Before the tree is built,
every clock gate whose registers spread over more than 150 um got a copy
for each 150 um, with the same clock, enable and test enable, driving the
registers of its stretch from their centre: 41 copies, for the stream
skids, the SRAM data registers, the reduction tree's beat registers and two
merge rows. The repair of the third attempt followed, without the delay
padding. Sign-off's equivalence, RTL, structure and crossing checks passed
on the result, and its clock check failed on port register skew. The tree
builder's own option for copying clock gates made 936 copies and gained
nothing on timing, so it was dropped.

The copies brought the clock gate enables back to +56 ps and more (in a
single-corner check), and the slew repair needed 177 buffers in place of
269. The worst paths moved to the stream inputs. The skid register of the
worst one was clocked 107 ps ahead of the port budgets' reference register
at SS and 110 ps behind it at FF, so hold repair at FF put about 440 ps of
hold buffers (at SS) on its input path, against 230 ps on the signed-off
top. The table gives sign-off's figures (``--only
slack,electrical`` and the own clock check on its extraction) for the run
of commit ``8d003d1`` with the attempt applied (not committed).

=============================  ============  ==========================
Figure                         Signed off    Attempt 4
=============================  ============  ==========================
Clock pins over 60 ps, SS      417           2 (69.7 ps)
Clock pins over 60 ps, FF      87            0 (59.7 ps)
Setup, SS                      +47.1 ps      -3.6 ps, one input path
Hold, FF                       +7.1 ps       +11.6 ps
Slew and capacitance           pass          one hold buffer over
Port register skew, SS         27.2 ps       59.8 ps (limit 55.6), 14 over
=============================  ============  ==========================

The one slew and capacitance miss is a hold buffer that legalization put
150 um from the one that it drives. A variant that sized every clock buffer
whose loads read over 35 ps, dropped the wide rule (whose estimate read the
trunk too fast) and gave the route stage's setup repair a 10 ps margin still
left 2 pins over (63.9 ps) and the flow's setup at +3.2 ps. Four attempts
have now traded the slew limit against the port and clock gate paths, and
the miss stays listed with the signed-off figures.

Release run from a clean checkout
=================================

``make signoff`` ran in a fresh clone of commit ``7a23f1c`` with an empty
build folder, in 94 minutes. It rebuilt both levels to GDS, and the routed
DEF of each level came out byte for byte as the one signed off above. Both
levels gave SIGNOFF PASS (tile 27 checks, top 30, with the record of each
compared and within its bars). The own checks then passed but for the top's
clock network, as listed, and the target stopped there. Cache latency, flat
timing and the floorplan check were run by hand in the same clone and
passed. ``make signoff`` now runs every own check before it fails.

