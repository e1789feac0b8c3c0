..
   ==========================================================================
   integration.rst -- notes for placing Silene-GSR in the accelerator
   ==========================================================================

==============================
Silene-GSR Integration Notes
==============================

.. sectnum::

Deliverables
============

The block is delivered as a hard macro for ASAP7. The accelerator places it
twice. The views below are built by ``make handoff`` from a clean checkout and
are written under ``build/handoff/``.

=========================  ==================================================
View                       Contents
=========================  ==================================================
``silene_gsr.gds``         layout, tiles and cells as instances
``silene_gsr.lef``         abstract with pins, obstructions and supply pins
``silene_gsr_ss.lib``      timing model at SS, 0.63 V, 100 C
``silene_gsr_tt.lib``      timing model at TT
``silene_gsr_ff.lib``      timing model at FF
``silene_gsr.v``           final gate netlist
``silene_gsr.def``         final placed and routed design
``silene_gsr.func.sdc``    functional-mode constraints of the block
``silene_gsr.shift.sdc``   scan-shift constraints of the block
``silene_gsr_SS.spef``     extracted parasitics, one file a corner
``gsr_lane.*``             GDS, netlist, LEF and Liberty views of the tile
``pin_order.txt``          order of the stream pins on the south edge
``vt_leakage.rpt``         Vt mix and TT leakage of each level, before and
                           after recovery
=========================  ==================================================

Placement
=========

The block abuts the sort-and-update engine along its south edge, where all
four streams leave in the order of the pin-order file. The register port,
both clocks, both resets and the scan pins are on the west edge. The block
uses M1 to M7 for signals and M8 and M9 for its supply mesh, so the
accelerator's routing may cross it only on layers above M9.

Power
=====

VDD and VSS enter through bumps on M9 on the grid of the specification
(section "Power"). The block's own static drop is held to 1.5% of the supply in
the top and 0.5% inside each tile, so the package and the accelerator's grid
must keep their share of the 2% budget at the bumps.

Clocks and resets
=================

``clk`` must be delivered at 1.111 ns with at most 30 ps of setup uncertainty
and 10 ps of hold uncertainty at the pin. ``cfg_clk`` runs at 10 ns and is
asynchronous to ``clk``. Each reset may be asserted and released at any time,
asynchronously, but must stay low for its minimum length (specification,
section "Resets"). The streams' budgets are 450 ps for input and output delay
against ``clk``, and the register port's are 4.5 ns against ``cfg_clk``.

Test
====

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. Chains 0 to 7 shift on ``clk`` and chain 8 on ``cfg_clk``. The chain
lengths are given in the scan report of the release. ASAP7's scan flop has an
inverting output, so a chain inverts its data an odd or even number of times,
as the report states for each chain.
