..
   ==========================================================================
   silene_gsr-clock.rst -- the top's clock network closed to its slew limit
   ==========================================================================

=====================================================
silene_gsr: clock network to the 60 ps slew limit
=====================================================

.. sectnum::

Starting point
==============

The signed-off top of commit ``ad7ac4b`` had 417 of its 15,201 clock network
pins over the 60 ps slew limit at SS in the own clock check (154 at TT, 87
at FF), worst 152.2 ps at the SRAM column node. Four attempts had missed
(``silene_gsr-signoff.rst``). The runs below were made in a build folder of
their own, from synthesis to GDS, with the stream slices of commit
``a2e7895`` from the third run on and the tile rebuilt under the SDC of
commit ``215d594``. Each took about 7 minutes on 8 threads. Figures are the
flow's own, on its final extraction, unless a sign-off run is named.

Causes
======

Three causes were found in the logs of the first run.

- The tree builder took its slew aim from the Liberty limit (320 ps), because
  the SDC gave no clock limit. With ``set_max_transition -clock_path 60`` in
  the SDC it aims at 46.2 ps at the registers, and with ``-max_slew 40`` at
  40 ps:

  ::

      [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew
      of 40.0 ps at the registers (-max_slew and -load_ratio) ...
      [INFO CTS-0901]  Latency 599.2 - 639.3 ps, skew 40.1 ps, largest slew at
      a register 42.9 ps, wire 53436 um

- The hand-built legs of the H-tree and the SRAM branch ran 80 to 160 um
  without a repeater. Each leg now has repeaters at equal steps of at most
  75 um, placed at mirrored points, which the specification derives from the
  wire's resistance and capacitance on M4 to M7.
- The stream slices' registers, which the port budgets count from, sat
  behind clock gates whose enables came from the ports. A port register
  branch of its own was tried first as a binary tree along the south band.
  The slices' registers do not stand in the band (the gradient slice's stand
  at y = 105 to 160 um), so that tree left a spread of 353 ps over them. The
  branch is now a tree that the tree builder builds in a second run from a
  node at the centre of the slices' clock pins, joined afterwards to the
  root of the top's tree and delayed as one.

Runs
====

The table lists the runs that decided something.

====  ===========================================  =======  ======  ========  =========  ===============================
Run   Change                                       Setup    Hold    Clock     Cells      Port registers against the mean
                                                   SS ps    FF ps   worst ps  top        SS / FF ps
====  ===========================================  =======  ======  ========  =========  ===============================
1     builder aims at the SDC, port tree by the    +10.3    +12.9   56.8      71,503     -22..+48 / -35..+10
      builder, frozen stream slices
2     new stream slices, rebuilt tile              +11.5    +12.2   58.1      69,266     -37..+10 / -39..-12
3     repair aims 40 ps (20 under the limit)       +7.4     +10.7   81.5,     88,924     not kept
                                                                    11 over
4     port tree from the slices' centre, repair    +13.1    +12.5   54.9      72,103     -46..+4 / -50..-27
      aims 45 ps
5     port tree 25 ps behind the mean at SS        +19.1    +12.7   49.9      69,665     -18..+33 / -35..-12
6     slew repair behind the routed hold repair    +19.2    +12.7   49.9      69,712     as run 5
====  ===========================================  =======  ======  ========  =========  ===============================

In the first run the worst path at global route ran from ``m_grad_tready``
to the enable of ``u_grad_skid.u_main_gate`` (-36.6 ps before the routed
repair). The stream slices of commit ``a2e7895`` take their gate enables
from registered state, and from the second run on no gate enable path is
among the worst.

The third run asked the repair for 40 ps in place of 45 ps. It split 225
nets in the first round in place of 143, three nets stayed over after eight
rounds, the register spread rose to 370 ps and hold repair added 19,000
cells, so 45 ps stayed.

The port registers' tree came out 25 to 41 ps ahead of the registers' mean
in run 4, more at FF than at SS, because its delay cells scale down more
from SS to FF than the tree. Run 5 aims it 25 ps behind the mean at SS.

Sign-off subset on run 5
========================

``signoff run signoff/silene_gsr.toml --only parasitics,slack,electrical,clocks``
on run 5 (20 minutes):

::

    PASS  slack        36 of 36 items passed, 828 s
    FAIL  electrical   1 of 13 items passed, 825 s
          fail slew/func/SS: 51 pins over; worst u_reduce.g_sum[6].word_q[79]$_DFF_P_/D
          0.7713 ns (at most 0.32), hold163244/Y 0.7605 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed, 1212 s
    figures: period_ns=1.111 setup_slack_ns=0.023996 hold_slack_ns=0.012066

The 51 pins sat behind delay cells that the routed hold repair had put
beside their driver, at y = 451 um, ahead of registers of the reduction
tree in the south band. The routed stage now repeats its slew and load
repair after hold repair (run 6), and the flow's own electrical report of
run 6 is clean.

Sign-off on run 6
=================

Run 6 is the layout of commit ``088a5bc``; the closing run rebuilt the tile
byte for byte the same from a clean checkout. Sign-off's subsets on run 6:

::

    PASS  electrical   13 of 13 items passed, 700 s
    PASS  slack        36 of 36 items passed, 898 s
    figures: ... setup_slack_ns=0.021376 hold_slack_ns=0.011804 ...

The own clock check on sign-off's extraction of run 6 (``make
checks-clock-silene_gsr-*`` with ``CHECKS_SPEF_PATTERN`` at that run's
parasitics):

=======  ================  ============  ==========
Corner   Pins over 60 ps   Worst slew    Pins read
=======  ================  ============  ==========
SS       0                 51.4 ps       16,289
TT       0                 45.6 ps       16,289
FF       0                 44.3 ps       16,289
=======  ================  ============  ==========

Shift mode reads the same at SS. The signed-off top read 417, 154 and 87
pins over, worst 152.2 ps.

Hold cells
==========

Run 5 holds 20,787 hold cells, counted by ``scripts/hold_cells.py``, against
17,784 on the signed-off top: 9,409 on scan hops (8,413), 9,808 on register
data alone (7,334), 554 into the SRAMs (1,750), 115 into the tiles (282) and
901 into output ports (5). The wider register spread behind the slew repair
(136 ps against 45 ps) costs data paths and scan hops. The port registers
stand 12 to 35 ps ahead of the mean at FF, from which the output ports' hold
budget counts, which explains the cells on output paths. The SRAM inputs
need 1,196 fewer, which was not traced. The restitch of the scan chains by
clock leaf (``silene_gsr-hold.rst``) is not in these runs.
