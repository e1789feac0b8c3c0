..
   ==========================================================================
   silene_gsr-hold.rst -- hold cells of the top, their causes and fixes
   ==========================================================================

===================================
silene_gsr: hold cells of the top
===================================

.. sectnum::

Runs
====

The signed-off top of commit ``ad7ac4b`` holds 17,784 cells that hold
repair inserted, 29% of its placed cells, and the tile holds 2,270. This
record sorts them by the endpoints that they delay, traces each class to its
clock arrivals, and gives the result of rebuilding the top from its placed
database with the proposed changes.

Hold cells are the instances named ``hold<N>``, which is the name that
``repair_timing -hold`` gives every buffer it inserts. They are the kit's
delay cells of ``HOLD_CELLS`` (12,432) and plain buffers (5,352), two of
them since swapped to another threshold by recovery. The 72 delay cells
named ``input``, ``load_slew`` or ``output`` are buffers of the electrical
repair that were sized to a delay cell, and are not counted. The earlier
figure of 17,856 in ``silene_gsr-signoff.rst`` counted them.

The following were run, each in its own session with 4 threads:

- ``scripts/hold_cells.py`` on the final netlists of both levels and on
  every rebuilt top (commit ``e7857c4``);
- timing sessions of the signed-off top with its netlist, sign-off's SS and
  FF extraction and the functional SDC of ``ad7ac4b`` (scan enable left
  free, as in the flow), one corner a session, and of the tile with its own;
- the top's flow from ``7_place.odb`` or ``8_1_cts.odb`` through the routed
  repair (stages 8_1 to 9_2, scripts and settings of ``ad7ac4b``, restitch
  of commit ``5915ec4``), in a build folder of its own. The unchanged flow
  rebuilt the signed-off layout exactly (17,784 hold cells, routed setup
  +54.4 ps and hold +11.7 ps), so every difference below comes from the
  change named. With the SDC of commit ``215d594``, which adds the clock
  slew limit, the same unchanged flow ends with 18,365 hold cells and
  +2.7 ps of routed setup, so that SDC was not used here.

The count of one level is made as below (top; the tile takes its own
netlist and no ``--block`` or ``--macro``). A netlist without hold cells, a
cell without a view, a truncated netlist and a hold cell that is not a
buffer each made it fail.

::

    python3 scripts/hold_cells.py --netlist build/silene_gsr/final.v --top silene_gsr \
      --liberty KIT_LIBS_FF... --liberty fakeram_256x128.lib --liberty gsr_lane_ff.lib \
      --block gsr_lane --macro fakeram_256x128 --report hold_cells.txt --endpoints endpoints.tsv

Classes
=======

A cell takes the first class that any endpoint behind it has, in the order
scan, SRAM, tile, port, register. Every hold cell sits in a chain of
repeaters right ahead of its endpoints, so tracing through logic gives the
same classes. The classes of both levels are listed below.

=====================================  ==========  ======  ==========  ======
Class                                  Top         Share   Tile        Share
=====================================  ==========  ======  ==========  ======
Scan input (flop SI, tile scan_in)     8,413       47.3%   1,822       80.3%
Register data pins alone               7,334       41.2%   448         19.7%
SRAM inputs                            1,750       9.8%    --          --
Tile functional inputs                 282         1.6%    --          --
Output ports                           5           0.0%    0           0.0%
Total                                  17,784              2,270
=====================================  ==========  ======  ==========  ======

The SRAM figure differs from the 1,229 given before, which came from a count
without a written definition. Of the register class, the paths from the
tiles' ``sum_data`` and ``pix_data`` outputs into ``u_reduce`` and
``u_pixio`` carry 2,768 and 2,706 cells, paths between top registers 2,244
and paths from the stream inputs 867 (a cell shared by several endpoints
counts on each).

The flow inserted about 6,700 of the cells behind the tree, 7,200 on the
global route estimate and 3,900 on the extracted routed wires. At sign-off
FF the endpoints that carry hold cells have a median hold slack of 33 ps
(scan), 51 ps (register), 59 ps (SRAM) and 61 ps (tile inputs), against the
12 ps that the routed repair keeps, and FF binds at every one of them.

Causes
======

Scan
----

The top's 11,971 scan flops hang on 864 clock leaves under 318 clock gates,
but the chains were stitched by place before the tree, so they change leaf
6,093 times. The scan hops of the top are listed below by where the clocks
of launch and capture part: at the same leaf buffer, below the same clock
gate, or higher up.

=================  =======  ===============  ==========
Relation           Hops     With hold cells  Hold cells
=================  =======  ===============  ==========
Same leaf          5,869    1                1
Same gate          700      143              171
Other gate         5,393    5,148            8,213
Tile or port       41       11               28
=================  =======  ===============  ==========

The mean clock arrivals do not differ much. At FF, capture minus launch is
+0.4 ps on average over the hops with hold cells (10% to 90%: -13.2 to
+13.8 ps) and within 0.2 ps on the same leaf. The cost is the derate on the
unshared clock path. Below the point where two gates part, each side has a tree of its own,
which the check takes 5% early on one side and 5% late on the other. A
typical hop at sign-off FF reads (about 90 ps of own tree on each side):

::

    475.5 ^ u_reduce.g_entry[9].g_beat[1].beat_q[91]$_DFF_P_/CLK   launch, early
    511.9 v u_reduce.g_entry[9].g_beat[1].beat_q[91]$_DFF_P_/QN
    548.5 v u_reduce.g_entry[9].g_beat[0].beat_q[59]$_DFF_P_/SI    after hold146709, hold154828
    548.1 ^ u_reduce.g_entry[9].g_beat[0].beat_q[59]$_DFF_P_/CLK   capture, late
     10.0   clock uncertainty
    -55.9   clock reconvergence pessimism
      9.0   library hold time
     37.4   slack (MET)

The two clock pins are 72.6 ps apart in the check, of which the common
path gives back 55.9 ps. The remaining 16.7 ps, the 10 ps uncertainty, the
9 ps hold time and the 12 ps margin exceed the 36 ps clock-to-output delay,
so each hop across gates takes one or two delay cells. On one leaf the
shared path leaves no skew, and clock-to-output covers the rest.

The tile shows the same pattern on its own chains: 3,975 hops across gates
take 1,351 cells, 1,827 hops below one gate take 404 and 4,008 hops on one
leaf take 65.

Tile boundary
-------------

The table below compares the clock arrivals across the boundary, as the
mean of early and late. The tile side is the tile pin's arrival plus the
tile's own arrival at its boundary registers (``pix_data`` and
``sum_data`` launched at 114.6 and 115.2 ps at FF, 175.3 and 174.3 ps at
SS, ``cache_rdata`` captured at 112.5 and 169.1 ps). The Liberty view gives
98.0 to 119.7 ps at FF and 148.2 to 179.4 ps at SS, the extremes over all
9,812 registers with the early derate on the smaller figure.

==========================================  ========  ========  ==========
Capture minus launch, mean of endpoints     SS        FF        Hold cells
==========================================  ========  ========  ==========
Tile ``pix_data`` to ``u_pixio``            +5.0 ps   +2.9 ps   2,706
Tile ``sum_data`` to ``u_reduce``           +7.4 ps   -4.3 ps   2,768
``u_cache`` to tile ``cache_rdata``         +10.0 ps  +7.7 ps   282
Top registers against tile registers        +2.7 ps   -3.3 ps   --
==========================================  ========  ========  ==========

The top's registers are balanced to the tile's within 3.3 ps at both
corners, so balancing them to the tile's insertion at FF would move them by
3.3 ps, a sixth of one delay cell. That helps the 241 tile input endpoints
and costs the 1,867 tile output endpoints, so no saving is expected; it was
not run. The cause is again the unshared clock path. The tile's clock and
the top's tree part at ``clk_htree_centre``, 170 to 194 ps from the port at
FF, so the common path gives back only 24.5 ps:

::

    382.1 ^ g_lane[3].u_lane/clk                        tile pin, early
    553.0 v g_lane[3].u_lane/pix_data[48]               tile arc, minimum
    621.1 v u_pixio.g_pix[3].word_q[48]$_DFF_P_/D       after three hold cells
    579.9 ^ u_pixio.g_pix[3].word_q[48]$_DFF_P_/CLK     capture, late
    -24.5   clock reconvergence pessimism
     51.9   slack (MET)

SRAM inputs
-----------

The SRAM cells stand on the write data (``wd_in``, 1,502 cells), address
(``addr_in``, 247), enable (8) and write (5) pins. These are launched by
top registers, ``u_pixio.g_pix[*].word_q`` and ``u_cache.sram_address``,
not by the tile registers that the lead is set against. At FF their clocks
arrive only 34.4 ps (``wd_in``) and 24.7 ps (``addr_in``) after the SRAM
clock, with 10% of them under 27.4 and 16.3 ps. The SRAM model asks 50 ps
of hold at every corner (one typical view, so this is an estimate), and the
SRAM branch parts from the registers' tree at the centre node as well:

::

    481.9 ^ u_pixio.g_pix[11].word_q[6]$_DFF_P_/CLK      launch, early
    525.7 v u_pixio.g_pix[11].word_q[6]$_DFF_P_/QN
    615.7 ^ u_cache.g_sram[5].u_sram.u_ram/wd_in[70]     after three hold cells
    514.5 ^ u_cache.g_sram[5].u_sram.u_ram/clk           capture, late
    -24.5   clock reconvergence pessimism
     50.0   library hold time
     65.7   slack (MET)

In the check the SRAM clock comes 8 ps after the launch once the common
path is given back, so the 65 ps lead at SS, 43 ps at FF, is spent on the
derate of the two branches, and the 50 ps hold and the margin remain.

A longer lead cannot help either, because the SRAM model's clock-to-output
(218 ps, 196 ps with the 10% early derate) does not shrink at SS as the
tree does. Every picosecond of lead that the write pins need at FF is 1.65
times longer at SS, where it comes off the hold of the read data into
``u_cache.g_sram[*].data_q``. The flow was rebuilt from ``7_place.odb``
with longer leads; the result is listed below (routed, flow's figures).

=================================  ============  ============  ============
``CTS_SRAM_LEAD``                  60            90            120
=================================  ============  ============  ============
SRAM clock, SS and FF (tree)       788, 455      742, 432      719, 421
Hold cells on SRAM inputs          1,750         859           370
Hold cells on SRAM read data       0             742           995
Hold cells in all                  17,784        18,638        18,569
Routed setup, hold                 +54.4, +11.7  +12.1, +13.4  +30.4, +13.1
=================================  ============  ============  ============

SRAM input setup at SS has 458 ps or more to give, so the lead is bounded by
the read side alone. The fix is a tree in which the SRAMs and the registers
that launch into them and capture from them part low, at the SRAM column
node, so that the common path gives back the branch's derate. By estimate, with
about 5 ps of unshared derate, a lead of 60 ps then clears the write pins at
FF and the read pins at SS. This was not tried.

Fixes
=====

Scan restitch after the tree
----------------------------

``flow/silene_gsr/8_1b_restitch.tcl`` (``8_0_restitch.tcl`` at first) runs on the tree stage's database. Each
chain keeps its flops and its tile ends, and takes them clock leaf by clock
leaf, leaves in bands of 30 um and flops nearest first. Where the chain
changes leaf, or leaves a tile, a lockup latch (``DLLx1_ASAP7_75t_R``, open
while the clock is low) clocked from the launching side's leaf goes in. A
hop longer than 150 um gets no latch, since its wire covers the skew, and
behind a latch the flow's at-speed timing would give it half a period. A
first version latched every leaf change and lost 166 ps of setup on such
hops. The synchronizers keep their second stage right behind the first.

The restitch was run on a copy of the signed-off ``8_1_cts.odb``, and the
repair behind the tree, global route and routed repair followed with
unchanged settings. Its 9 chains keep 11,971 flops, each exactly once, and
their leaf changes fall from 6,093 to 1,131. There are 1,095 latches, 8 of
them where a chain leaves its tile, and 44 long hops without one. The flow's
own figures are compared below.

=================================  ============  ============
Figure                             As stitched   Restitched
=================================  ============  ============
Hold cells behind the tree (8_2)   6,679         2,718
of them on scan hops               4,018         3
Hold cells routed (9_2)            17,784        9,638
of them on scan hops               8,413         14
on register data alone             7,334         7,619
on SRAM inputs                     1,750         1,770
on tile inputs                     282           224
Lockup latches                     0             1,095
Hold at FF after 8_2, routed       +10.0, +11.7  +11.9, +17.0
Setup at SS after 8_2, routed      -15.2, +54.4  -19.1, +8.0
=================================  ============  ============

The scan class goes, and with it 8,146 cells (46%). The worst setup after
the tree is the same path in both (``m_grad_tready`` to the gradient skid's
clock gate). The routed setup of the restitched top is held by the stream
input ``u_grad_skid.main_data[20]$_DFF_P_/D`` (-17.8 ps ahead of the routed
repair, +2.0 ps after it, +8.0 ps on the final extraction), not by a scan
path. That path was not traced further. The other rebuilds in this record end
between +12.1 and +68.1 ps of routed setup, with no change near the stream
inputs.

Hold repair on the global route estimate
----------------------------------------

The routed repair finds far less to do than the repair on the global route
estimate expects. Rebuilt from the same ``8_2_repair.odb`` databases with
``GRT_HOLD_MARGIN=-1000``, which leaves the global route stage's hold
repair nothing to do, the routed repair alone kept the 12 ps margin, as
listed below.

=================================  ===========  ===========
Figure                             As stitched  Restitched
=================================  ===========  ===========
Hold cells routed                  12,630       5,120
Routed setup at SS                 +68.1 ps     +6.2 ps
Routed hold at FF                  +13.6 ps     +16.9 ps
=================================  ===========  ===========

Both together take the top from 17,784 to 5,120 hold cells (-71%). The
proposal is to drop ``repair_timing -hold`` from ``9_1_grt.tcl``; its setup
repair stays.

Not done
========

- Sign-off was not run on any rebuilt top. The routed repair keeps 12 ps
  because sign-off once read a scan path 9 ps worse than the flow; with
  fewer cells that gap must be checked again at FF.
- The project's own checks do not yet pass a lockup latch. On the
  restitched routed DEF the floorplan check fails (1,095 latches counted as
  plain flops, and every chain stops at its first latch), and the scan shift
  simulation stops on a latch ("no model here"), so neither was run to a
  result. Both must learn the latch before the restitch can join the flow.
  Equivalence, with the scan enable held low, is not affected.
- The restitch was not run on the tile, whose 1,755 scan hold cells on hops
  that change leaf are the same case.
- A tree in which the SRAMs, or the top's boundary registers and their
  tiles, part lower was not built, so its saving is not measured.
- The stream input path that holds the restitched top's routed setup was
  not traced.
- Figures for SRAM paths rest on the typical-only SRAM model and are
  estimates.

Restitch on the new clock tree
==============================

The top's clock tree was rebuilt to meet its slew limit
(``silene_gsr-clock.rst``), and the closing layout of commit ``b99b048``
holds 20,787 hold cells: 9,409 on scan hops, 9,808 on register data alone,
554 into the SRAMs, 115 into the tiles and 901 into output ports. Its wider
register spread (136 ps against 45 ps at SS) costs data paths and scan hops,
and its port registers, 12 to 35 ps ahead of the mean at FF, cost the output
ports' hold.

The restitch then joined the flow as stage ``8_1b_restitch``, and the
scan shift and floorplan checks learned to follow chains through the
lockup latches. Two faults of the first restitch were found on the way. It
moved the functional loads that repair had hung on a chain's port buffer to
the new chain end, which broke equivalence in 131 registers, and its first
fix handed the scan_out ports back to the old last flops, which the own
scan check caught (equivalence does not compare scan_out). The committed
script walks back from each scan_out port to find the chain's repeaters and
gives the real functional loads a buffer of their own.

The table gives the hold cells of the rebuilt top, counted by
``scripts/hold_cells.py``, with the flow's own final setup and hold.

=======================  ==========  ==============  =================  ==========
Class                    Closing     Restitch        Restitch, no hold  Restitch,
                         layout                      repair at global   fixed
                                                     route
=======================  ==========  ==============  =================  ==========
Scan input               9,409       21              18                 11
Register data alone      9,808       10,509          7,729              7,813
SRAM inputs              554         345             377                324
Tile inputs              115         48              55                 45
Output ports             901         263             110                70
Total                    20,787      11,186          8,289              8,263
Flow setup SS / hold FF  +19.2 /     +17.8 /         +28.6 / +13.1 ps   +11.7 /
                         +12.7 ps    +15.4 ps                           +12.3 ps
=======================  ==========  ==============  =================  ==========

The middle two columns still carried the port buffer fault, so their
counts are close but not exact. On the last layout the own scan shift check
passed on all nine chains through 1,104 latches, the floorplan check passed
and the own clock check read 53.0 ps worst at SS on the flow's extraction.
Sign-off's structure, equivalence, rtl and crossing checks passed on it.
Sign-off's timing was run only on the layout one step earlier, whose logic
is the same but for the scan_out fault:

::

    FAIL  slack: setup -19.2 ps at SS in func mode, s_gauss_tdata[5] ->
          u_gauss_skid.entry_a_data[5], 24 endpoints; hold +4.6 ps
    FAIL  electrical: 12 pins over the slew limit at SS (worst 676 ps at
          u_reduce.g_sum[6].word_q[69]/D), 2 over capacitance, on hold cells

The electrical miss is the one that the routed stage's second slew repair
now cures on the closing layout. The flow read +34.4 ps of setup on that
layout, so sign-off read the stream input paths some 50 ps worse; the
cause was not traced. The stage therefore stays off
(``SCAN_RESTITCH := 0``), and the closing layout was built without it. A
rebuild of commit ``b99b048``'s flow with the stage in the make file and
switched off gave the closing layout byte for byte.
