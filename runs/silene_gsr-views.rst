..
   ==========================================================================
   silene_gsr-views.rst -- top Liberty views against the routed top
   ==========================================================================

=========================================
silene_gsr: Liberty views against layout
=========================================

.. sectnum::

Run
===

The SS and FF Liberty views of the top (``build/silene_gsr/views``) were
compared, port by port, with the routed top's own timing. The layout is the
signed-off top of commit ``ad7ac4b`` (``final.odb`` 85bd4193, ``final.v``,
``final.spef`` b99b5678), the same files from which the views were written.
The check is ``make views-compare`` with ``scripts/views.mk`` at commit
``3896c8e``, and ``make views-compare-test`` for the bad input. Each corner
takes about 3 min on 4 threads.

Each view's write step had logged that it leaves out path exceptions given
with ``-through`` or ``-to``, so that the model may be too tight. This had
not been tested.

Method
======

Two timing sessions are run at each corner, one after the other.

The model session loads the view alone, as one instance in a wrapper, with
propagated clocks at the core period. Input arcs are read with zero slew on
data and clock, which is the first point of every constraint table.
Outputs are read with zero clock slew at two loads, the pin's own
capacitance and 46.08 fF in all, which are points of every delay table. No
figure is interpolated.

The routed session reads the netlist, the flow's SPEF, the kit, SRAM and
tile Liberty of the corner and the functional SDC, set as when the views
were written (scan enable free, no driving cell, tree built). Clock
uncertainty is set to zero, because a model arc carries none and the parent
adds its own. An input requirement is the data delay from the port plus the
check, less the capturing register's clock latency. It counts from the
clock edge at the clock port, as a model arc does, so the register at the
mean arrival that the SDC's port delays refer to drops out. An output
figure is the arrival at the port less the launching edge. Inputs that the
SDC leaves without a delay on one side (``scan_en``, ``test_mode``, the
resets, the late side of ``scan_in``) get a zero delay there.

The model's delay arcs leave out the block's 5% on-chip variation, while
its setup and hold arcs keep it. A parent puts its own cell derates on the
model, as the top does on the tiles, so the model session applies the SDC's
0.95 and 1.05 cell derates. Checks are not derated.

A difference above 5 ps fails. Both readings sit on table points, so no
interpolation enters, and what remains is the two timers' delay
calculation on the same parasitics and the model's rounding to 0.01 ps.
The routed session runs in OpenROAD, the model was written by the layout
tool, so the two readings are independent.

Results
=======

The SS comparison is given below. Arcs count every port, check, clock,
edge and load. Exc counts the arcs whose worst end lies under a
``set_max_delay -ignore_clock_latency`` exception. Over counts arcs beyond
the bound.

=================  =====  =====  ====  ====  =========  =========================================
Class              Ports  Arcs   Exc   Over  Largest    Arc
=================  =====  =====  ====  ====  =========  =========================================
Stream inputs      201    740    0     0     +3.25 ps   ``s_dloss_tvalid`` setup, fall, ``clk``
Stream outputs     198    1584   0     0     -2.14 ps   ``m_color_tdata[51]`` min, fall, 46.08 fF
Register inputs    42     160    0     0     -0.08 ps   ``reg_wdata[18]`` hold, fall, ``cfg_clk``
Register outputs   33     264    0     0     +0.41 ps   ``reg_rdata[26]`` max, rise, 46.08 fF
Resets             2      6      6     0     -0.27 ps   ``rst_n`` setup, fall, ``clk``
Scan and test      11     44     22    0     -0.79 ps   ``scan_en`` setup, fall, ``clk``
Scan outputs       9      72     0     0     +1.86 ps   ``scan_out[6]`` max, fall, 46.08 fF
=================  =====  =====  ====  ====  =========  =========================================

The FF comparison is given below.

=================  =====  =====  ====  ====  =========  =========================================
Class              Ports  Arcs   Exc   Over  Largest    Arc
=================  =====  =====  ====  ====  =========  =========================================
Stream inputs      201    740    0     0     +2.08 ps   ``s_dloss_tvalid`` setup, fall, ``clk``
Stream outputs     198    1584   0     0     -2.10 ps   ``m_grad_tdata[78]`` min, fall, 46.08 fF
Register inputs    42     160    0     0     +0.04 ps   ``reg_addr[2]`` setup, rise, ``cfg_clk``
Register outputs   33     264    0     0     +0.41 ps   ``reg_rdata[13]`` max, fall, 46.08 fF
Resets             2      6      6     0     -0.12 ps   ``rst_n`` setup, rise, ``clk``
Scan and test      11     44     22    0     +0.17 ps   ``scan_en`` setup, fall, ``clk``
Scan outputs       9      72     0     0     -1.69 ps   ``scan_out[6]`` min, fall, 46.08 fF
=================  =====  =====  ====  ====  =========  =========================================

The largest difference is +3.25 ps at SS (``s_dloss_tvalid`` setup, data
falling) and -2.10 ps at FF. All 496 ports are in both, with the same
arcs: no arc is missing from the model and none is extra. Both corners
pass (``VIEWS PASS``). Ports without arcs on both sides are ``test_mode``
(held by case analysis), ``reg_addr[1:0]`` and 16 bits of
``s_dloss_tdata``, which reach no register.

The bad input is a copy of the SS view with the setup arc of
``m_color_tready`` made 20 ps looser at its first table point. It fails:

::

    FAULT m_color_tready setup rise against clk: model -348.18 ps, routed top -327.98 ps
    VIEWS FAIL: 1 faults

Findings
========

The exceptions that the write step leaves out do not reach any port arc.
The top's ``-to`` exceptions are the two clock crossings and the bound on
``scan_out``. No input path crosses between the clocks at the ports (the
register port reaches only ``cfg_clk`` registers), and a bound on an output
shapes its check, not its clock-to-output delay. The views were therefore
left as they are, and ``flow/silene_gsr/views.tcl`` was not changed.

The model's clock-to-output arcs carry no on-chip variation. Read without
the parent's derates, they are short of the routed top by up to 74.8 ps on
the late side (``scan_out[3]`` at SS, 43.7 ps at FF) and long by up to
73.6 ps on the early side (``scan_out[6]`` at SS, 43.4 ps at FF). The parent
must put its 5% cell derates on the macro, as the top does on its tiles.

The resets are bounded in the SDC by one core period with
``-ignore_clock_latency``. A Liberty arc cannot leave the latency out, so
the model's setup arc of ``rst_n`` and ``cfg_rst_n`` counts from the clock
pin with the synchronizer's latency taken off, which is the physical
requirement and is what the table above compares. A parent that carries
the same exception on these pins gets a bound looser by that latency (at
SS 752.7 ps for ``rst_n`` and 748.0 ps for ``cfg_rst_n`` against ``clk``).
The block's own bound on them has about 1,000 ps of slack.

Release 1.0 layout
==================

On the closing layout of commit ``b99b048`` the same check failed at both
corners, on the minimum clock-to-output arcs of ``m_color_tdata`` and
``m_grad_tdata`` alone:

::

    stream outputs      198  1584     0   484     -12.90  m_grad_tdata[3] output_min rise against clk at load 46.08
    FAULT m_grad_tdata[3] output_min rise against clk at load own: model 1250.87 ps, routed top 1261.97 ps

At FF 19 arcs were over, up to -6.9 ps. Every other arc stayed within
4.6 ps.

The routed top was then read a second time with the layout tool's own timer
(``VIEWS_FLAT_TIMER``), the one that wrote the model. Its stream outputs
came within 3.17 ps of the model at SS, none over. Its input requirements
missed both sides by up to 1,028 ps, because the script's searches of the
inputs are written for OpenROAD, and they were not used.

On the minimum path of ``m_grad_tdata[3]`` the two timers differ at one
cell, the slice's two-entry read multiplexer, and at the buffer behind it
through the slew:

========================================  ==========  ===========
Stage                                     OpenROAD    Layout tool
========================================  ==========  ===========
``_29373_`` OAI22x1, B1 fall to Y rise    17.62 ps    8.45 ps
Slew at Y                                 21.76 ps    16.96 ps
``rebuffer133020`` BUFx2                  46.36 ps    44.75 ps
Arrival at the port                       1261.97 ps  1250.96 ps
========================================  ==========  ===========

Every clock and data stage before the multiplexer agrees within 0.2 ps.
Both timers' delay reports (``report_dcalc``) for that cell give 20.1 to
21.3 ps for the arc from B1 falling to Y rising at this load and slew, one
figure for each of its four timing groups (three under a ``when``
condition). The layout tool's 8.45 ps on the path therefore does not come
from its own table lookup, and what it does come from was not found. The
model carries the layout tool's figure, so it is early on these arcs, which
is the pessimistic side for a parent's hold check. The bound of the check,
which rests on the two timers computing the same delays, does not hold for
this cell.

A model written by OpenROAD's own ``write_timing_model`` from the same
netlist, parasitics and SDC was compared as well. It missed the routed top
in every class, by up to 195 ps (``scan_en`` setup) and 166 ps
(``m_grad_tdata[113]`` minimum clock-to-output), so it was not taken
further, and the views stay as the layout tool writes them.

Layout of 1f027b2
=================

On the layout of the closing run of ``1f027b2`` (the build of the closing
run of ``c3a6be5``, whose routed top is the same) the check
was run again with ``make views-compare`` (about 4 minutes on 4 threads).
FF passed, with its largest difference -2.80 ps (``m_grad_tdata[4]``
minimum clock-to-output). SS failed on one arc of 2,870:

::

    stream outputs      198  1584     0     1      -5.29  m_grad_tdata[24] output_min rise against clk at load 46.08
    FAULT m_grad_tdata[24] output_min rise against clk at load 46.08: model 1313.60 ps, routed top 1318.89 ps
    VIEWS FAIL: 1 faults

Every other arc at SS stayed within 4.59 ps (``m_grad_tdata[40]``). The minimum
path of ``m_grad_tdata[24]`` runs from ``u_grad_skid.entry_a_data[24]``
through the slice's OAI22x1 read multiplexer (``_29386_``), the cell that
the layout tool's timer reads short on release 1.1 (above). The fault is of
the same kind and lies on the same side, pessimistic for a parent's hold
check; it is 0.29 ps over the bound, where release 1.1's views were up to
13.2 ps early on 208 output arcs, with 209 arcs over in all. It stays
listed in ``signoff/pending``.

Release 1.2 layout
==================

With the routed hold margin on the unshared clock path (``d04b9a3``), the
check was run on the layout of run 15 of ``hold-recovery.rst``, which the
closing run of release 1.2 (``e3a7d7e``) rebuilt byte for byte. FF passed, with its largest difference
+3.62 ps (``m_grad_tready`` hold). SS failed on three arcs of 2,870:

::

    stream inputs       201   740     0     2      +8.18  m_grad_tready hold rise against clk
    stream outputs      198  1584     0     1      -5.16  m_grad_tdata[24] output_min rise against clk at load 46.08
    FAULT m_grad_tready hold fall against clk: model 855.28 ps, routed top 847.21 ps
    FAULT m_grad_tready hold rise against clk: model 871.95 ps, routed top 863.77 ps
    FAULT m_grad_tdata[24] output_min rise against clk at load 46.08: model 1313.29 ps, routed top 1318.45 ps
    VIEWS FAIL: 3 faults

Every other arc lay within 4.59 ps. The views ask 8.2 ps more hold on
``m_grad_tready`` than the routed top needs, which is the pessimistic side
for the neighbour. Its minimum path runs from the port through one hold
cell, an OA21x2, two slew buffers, an inverter and an AO33x2 into
``u_grad_skid.read_ptr``. The hold cell (an HB3xp67 right behind the
port) is new in this layout: on that of ``1f027b2`` the port's minimum path
runs through no hold cell, into ``u_grad_skid.spare_valid``. Which stage the
layout tool's timer reads short was not traced.

Release 1.3
===========

The check ran on the closing layout of release 1.3 (``d72c0d4``), in the
clone of its closing run after ``make release``. FF passed, with its
largest difference +3.36 ps (``s_dloss_tvalid`` setup). SS failed on 42 arcs
of 2,870:

::

    stream inputs       201   740     0     1      +5.45  s_dloss_tvalid setup rise against clk
    stream outputs      198  1584     0    41     -13.33  m_color_tdata[57] output_min rise against clk at load 46.08
    FAULT s_dloss_tvalid setup rise against clk: model -674.98 ps, routed top -680.43 ps
    FAULT m_color_tdata[57] output_min rise against clk at load 46.08: model 1459.91 ps, routed top 1473.24 ps
    VIEWS FAIL: 42 faults

The 41 output arcs are minimum clock-to-output of 25 bits of
``m_color_tdata`` and 16 of ``m_grad_tdata``, where the views give the
earliest change up to 13.33 ps earlier than the routed top, and the input
arc asks 5.45 ps more setup of ``s_dloss_tvalid``; all lie on the
pessimistic side for the neighbour. The register port, the resets, the scan
pins and every arc at FF lie within the bound. Release 1.1's layout had 209
arcs over at SS by up to 13.2 ps, traced to the stream slices' read
multiplexer; why release 1.3's top has more than release 1.2's, whose port
branch and slices are built the same way, was not traced.

Not checked
===========

- The TT view, the abstract and the tile views.
- Arcs between table points: other slews and loads, and the tables'
  interpolation.
- The clock pins' own arcs (insertion delay, pulse width, period).
- The sign-off extraction: both readings use the flow's ``final.spef``,
  from which the views were written.
- The shift mode, whose constraints the views do not follow.
