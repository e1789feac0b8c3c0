..
   ==========================================================================
   silene_gsr-flat.rst -- flat timing across both levels closed
   ==========================================================================

===================================================
silene_gsr: flat timing across both levels
===================================================

.. sectnum::

Starting point
==============

The closing run of release 1.0 (commit ``b99b048``) passed sign-off at both
levels, but the own flat timing check (``make checks-flat``), which reads
both netlists with the tiles' own parasitics on each of the 16 instances,
failed in functional mode:

::

    setup           -22.3         -454.4     (SS, m_grad_tdata[85] from u_grad_skid.read_ptr)
    hold             -2.7           -5.1     (FF, u_pixio.port_left[0] from s_dloss_tvalid)

Sign-off, which times the tiles by their Liberty views, read +21.4 ps and
+11.8 ps. Shift mode passed. One attempt had been made before: the slices'
tree at the registers' mean (``CTS_PORT_LAG`` 0) read -31.0 ps against
-30.7 ps on the flow's extraction, with hold at FF met.

The runs below were made in a build folder of their own from commit
``6596121``, each from the stage that changed to GDS in 1 to 4 minutes on 8
threads. Flat figures are on the flow's own extraction unless sign-off's is
named. The flow's extraction reads the flat outputs about 9 ps worse than
sign-off's.

Causes
======

Three causes were found in the closing layout.

- The port budgets count from the register nearest the mean clock arrival,
  which the SDC finds at the moment it is read. Every stage behind the tree
  read the SDC before any wire was estimated or extracted, so the flow
  repaired the stream ports against another register than sign-off. Read
  the same way on the closing layout, the flow's reference register
  (``u_cache.g_sram[0].data_q[0]``) stood about 30 ps behind the registers'
  mean at FF and 8 ps ahead at SS, where sign-off's stands on the mean at
  each corner. Output hold at FF looked 30 ps harder to the flow than to
  sign-off, and the output paths took about 260 ps (SS) of hold cells.
- Read flat, the port budgets count from the mean over every register of
  both levels, which is the tiles' (157,000 of 169,000 registers). The top's
  registers stood 22.8 ps (SS) and 10.1 ps (FF) behind the tiles' registers
  on the routed closing layout, so the flat reference came that much ahead
  of the top's. The tree stage had balanced the top's registers against the
  tiles while the 766 stream slice registers, which the registers' mean
  counts, were still about 270 ps early on their own branch. Their delay
  chain, added next, moved the mean 17 ps behind the target, and
  legalizing the stacked delay cells moved it again.
- The stream paths kept hold cells beyond their need: on the routed layout
  of run 3 the inputs' and outputs' hold slack was 34 to 41 ps at FF and up
  to 177 ps at SS (``s_gauss_tdata[8]`` into ``u_gauss_skid.entry_b_data[8]``,
  +97.6 ps at FF), while their setup was the worst of the design. The routed
  repair round only looked at setup under its 10 ps margin.

A reference register in the tiles also shares less of the clock tree with
the stream slices than one in the top (CRPR 43.1 ps against 54.1 ps at SS
on one path), so the flat outputs read about 24 ps worse than the top alone
even with both levels balanced.

Fixes
=====

- Each stage behind the tree reads the SDC again once the wires are
  estimated or extracted (``port_reference`` in ``flow/silene_gsr/load.tcl``)
  and then loads the parasitics again, because the timer applies an output
  load set after them only once they are read anew.
- The tree stage balances the stream slices first, against the mean of the
  other registers, and then the top's registers against the tiles. Every
  balance round is legalized before it is timed.
- The routed repair round keeps 40 ps of setup in hand
  (``ROUTE_SETUP_MARGIN``). It resized hold cells on the stream paths, and
  the cell count stayed the same.

Runs
====

The table lists the runs. Offset is the mean clock arrival of the top's
registers less that of the tiles' registers (tile pins plus the tile's
Liberty insertion delay), on the flow's extraction.

====  ===================================  ==========  =========  =======  =============  =============
Run   Change                               Flat setup  Flat hold  Flow     Offset         Sign-off
                                           SS ps       FF ps      setup    SS / FF ps     setup / hold
====  ===================================  ==========  =========  =======  =============  =============
0     closing layout of ``b99b048``        -30.7       --         +19.2    +22.8 / +10.1  +21.4 / +11.8
1     SDC read again behind the wires      -17.1       +10.9      +10.6    +21.6 / +9.7   --
2     balance rounds legalized             --          --         +12.4    +22.6 / +10.2  --
3     stream slices balanced first         -8.9        +10.9      +12.0    +2.1 / +0.4    +4.6 / +11.9
4     routed round keeps 40 ps of setup    +16.3       +10.9      +38.4    +1.9 / +0.2    +34.9 / +11.9
====  ===================================  ==========  =========  =======  =============  =============

Run 2 showed that legalizing each round alone did not move the offset: the
balance loop read -1.5 ps, and the slices' chain added afterwards put the
top's registers 22.6 ps behind again. In run 3 the slices stand 33 ps behind
the registers' mean at SS and 10 ps ahead at FF (``CTS_PORT_LAG`` 25 ps,
unchanged), against 3 ps and 26 ps in run 0.

Sign-off's setup fell to +4.6 ps in run 3, at ``s_gauss_tdata[8]`` into
``u_gauss_skid.entry_b_data[8]``, whose path held 400 ps (SS) of hold cells
with 97.6 ps of hold slack at FF. Run 4 took that back:

::

    PASS  slack        36 of 36 items passed, 794 s
    figures: period_ns=1.111 setup_slack_ns=0.034907 hold_slack_ns=0.011922

The own flat check on sign-off's extraction of run 4 (``make checks-flat``
with ``CHECKS_SPEF_PATTERN`` at that run's parasitics and the tile's):

=======  ======  ==============  =============
Mode     Corner  Setup WNS (ps)  Hold WNS (ps)
=======  ======  ==============  =============
func     SS      +25.5           +18.8
func     FF      +290.5          +10.6
shift    SS      +894.5          +18.8
shift    FF      +1012.2         +10.6
=======  ======  ==============  =============

The own clock check of run 4 on the flow's extraction read no clock pin over
the 60 ps limit at SS and FF in functional mode and at SS in shift mode
(16,297 pins).

Hold cells
==========

``scripts/hold_cells.py`` on the final netlist of run 4, against the closing
layout:

=====================  ==============  =======
Class                  Closing layout  Run 4
=====================  ==============  =======
Scan inputs            9,409           9,235
Register data alone    9,808           10,084
SRAM inputs            554             1,008
Tile inputs            115             468
Output ports           901             539
Total                  20,787          21,334
=====================  ==============  =======

The SRAM and tile classes grew because the top's registers now launch about
20 ps earlier against the tiles and the SRAMs, which lead the tiles, than
in the closing layout. The output class fell with the reference register.

Not done
========

- The top's clock insertion delay, about 1,070 ps at SS, was not cut. Most
  hold cells on the stream inputs pay for the 5% derate on it, which the
  timer does not take back between an input's reference register and the
  capturing register.
- ``CTS_PORT_LAG`` was left at 25 ps.
- The tree still balances against the tile's Liberty insertion delay,
  which is its longest clock path, not its mean. Read flat on sign-off's
  extraction of the release 1.1 layout, the tiles' registers come 12.6 ps
  ahead of that target (``release-1.1.rst``).
