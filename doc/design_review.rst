..
   ==========================================================================
   design_review.rst -- review findings and the tests that cover them
   ==========================================================================

=========================
Silene-GSR Design Review
=========================

.. sectnum::

Findings
========

The architecture plan was reviewed against the requirements before design work
started. Each finding below names its failing case, its severity, the change
that was made, and the test or run that covers it. Test names are the runs of
the top-level testbench (``+test=NAME``) or the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 26 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three Gaussians clamped at alpha 0.99 on one pixel. With a 16-bit
       transmittance the third is still blended, T rounds to 0 and every
       recovered T of the pixel is 0.
     - serious
     - An item that would take T below 0.0001 is not blended and the pixel
       ends. T is u1.24.
     - ``precision`` run (three clamped Gaussians, a pixel ending exactly at
       the threshold); ``model/check_float.py`` against floating point.
   * - R2
     - Stepping T back across a frozen group by dividing by its merged
       transmittance needs a reciprocal of up to 10,000.
     - serious
     - The cache word holds T ahead of the group and the colour the group
       added. The backward pass keeps B in absolute form and takes T from
       the cache, with no division.
     - ``groups`` run (dense clamped group, Gaussians in front of it).
   * - R3
     - Nine 32-bit gradients do not fit one 128-bit beat.
     - serious
     - One record of three beats, ``tlast`` on the third.
     - ``fields`` run, every field of every record, at ``PIXELS`` 8 and 16
       (``tests/run_model_compare.sh``).
   * - R4
     - A 17th group or a fifth group in one set overwrites an entry, and the
       backward pass uses another group's words without a flag.
     - serious
     - Four ways per set, allocation in arrival order, no replacement, overflow
       blended as Gaussians, sticky error bits and flagged records.
     - ``groups`` run (full set, 16 groups, fifth group, end without begin,
       begin inside a group, pass ending inside a group, backward miss).
   * - R5
     - ``m_grad_tready`` low for 100 cycles at ``PIXELS`` = 8 overruns the
       output slice, because the lanes cannot stall.
     - serious
     - Items are issued against credits from output FIFOs sized for every
       record in flight plus one.
     - ``backpressure`` run at ``PIXELS`` 8 and 16.
   * - R6
     - ``rst_n`` falls just after the core raised ``reg_ack``. The access is
       repeated and later reads return stale data.
     - serious
     - Both halves of the register port are reset by ``cfg_rst_n``. No access
       starts while the register file is in reset, and a raised acknowledge
       holds until ``reg_req`` falls.
     - ``resets`` run (``rst_n`` in each core cycle of a read and a write,
       ``cfg_rst_n`` in each ``cfg_clk`` cycle).
   * - R7
     - One scan input and output cannot carry full scan without mixing clocks.
     - serious
     - Nine chains at the top, two per tile.
     - Scan shift simulation (``make checks-scan``): both tile chains of 4,906
       flops pass on the routed tile. Chain count and clock are held by the
       floorplan check in CI.
   * - R8
     - A floorplan sized at 58% before the scan flop swap lands at 62 to 65%.
     - serious
     - Utilization is measured on the placed scan netlist before the clock
       tree.
     - Floorplan check of the placed tile in CI (57.55% on the routed run).
   * - R9
     - SRAM data inputs from nearby lane registers miss the 50 ps SRAM hold at
       FF, needing two hold buffers a bit.
     - minor
     - SRAM clock pins are clocked about 60 ps ahead of the tile registers.
     - Hold at FF in the sign-off run of ``silene_gsr``: +7.1 ps at commit
       ``ad7ac4b``. The hold cell count is in the run record.

Second review
=============

Four further cases were found by reading the plan. Each is listed below with
its disposition.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Case
     - Disposition
     - Covered by
   * - S1
     - With 20 fraction bits, a run of faint Gaussians leaves T unchanged in
       the forward pass but raises it by one LSB per item in the backward
       pass.
     - T is u1.24, so the smallest accepted alpha moves T near the threshold
       by at least 6 LSB. The bound against floating point is stated in the
       specification.
     - ``precision`` run (120 faint Gaussians near the threshold);
       ``model/check_float.py`` (faint run).
   * - S2
     - A group ID that occurs twice in one pass has no defined cache
       behaviour.
     - A begin whose ID is already allocated in the pass is an overflow.
     - ``groups`` run (repeated ID).
   * - S3
     - Group errors in the forward pass never flag the gradient records that
       they corrupt, and a pass ending inside a group leaves a valid tag on
       stale words.
     - A tag is valid only after its group end wrote the entry, and any error
       of a forward pass flags every gradient record of the next backward
       pass.
     - ``groups`` run (pass ending inside a group, then the backward pass).
   * - S4
     - The top's IR-drop analysis has no load for the sixteen tiles.
     - Each tile is loaded with its own run's power in the top's IR analysis.
     - IR drop of ``silene_gsr`` in the sign-off run, which loads each tile
       with the power of its own run: 1.474 % with 18.66 mW a tile at commit
       ``ad7ac4b``.
