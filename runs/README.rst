..
   ==========================================================================
   README.rst -- layout runs and their main figures
   ==========================================================================

====
Runs
====

Each run has a record ``runs/NAME.rst``. Slacks are at SS in ns, cells are
the placed instances, and area is the cell area in um2. The rows of
``silene_gsr-clock`` give the flow's own extraction for runs 1 and 3 and
sign-off's for runs 5 and 6. The ``close`` rows are ``make signoff`` or
``make release`` from a clean checkout; their records are
``silene_gsr-clock.rst``, ``release-1.0.rst``, ``release-1.1.rst``,
``release-1.2.rst``, ``release-1.3.rst`` and ``signoff-four-state.rst``; close-4 and close-5 built the same layouts, and
close-4's hand-off SDC check missed; close-6 and close-7 built run 15 of
``hold-recovery.rst``, and close-6's top failed the record check alone,
on its setup slack, before the record was renewed; close-8 built run M of
``power-recovery.rst``, and its first start stopped at the tile's power
check when the simulator's build ran out of memory beside other runs;
close-9 is ``make signoff`` with the four-state check among the own checks,
and built release 1.3's layouts again. The runs 12 to 15 of
``hold-recovery.rst`` were judged on an extraction made as sign-off's and
have no row here. The ``silene_gsr-flat``
rows give the flow's own extraction for run 1 and sign-off's for runs 3
and 4; run 4 is a whole sign-off run with ``--record``, whose levels check
failed only because it read the tile's sign-off from another build. The
``hold-recovery`` rows (``hold-recovery.rst``) give sign-off's figures, from
runs with ``--only`` of the checks named there; ``a018e19`` is the rebuild
of that commit with the scan restitch switched on, and the other runs were
made with settings given on make's command line. Their cells and area come
from sign-off's placement check where it ran. The ``gsr_lane-scan-order``
row is run 2 of ``gsr_lane-scan-order.rst``, with sign-off's slack check
and the cell area summed from its DEF. The ``power-recovery`` rows
(``power-recovery.rst``) were built on the branch ``power-rtl``, which
became release 1.3; run A's tile read 12.49 mW at sign-off's
power check and was not timed, and run B's cells and area are the flow's. Runs E and F give the flow's own
extraction, and their changes were taken back. Runs G to M were made with
settings of commit ``6ad8d20`` on make's command line; their cells and area
are the flow's final report, the slacks of H, J, K and L the flow's own
extraction, and those of G, I and M sign-off's.

=========================  =======  ========  ===============  =======  =====  ========  ========  =====  ======  ======
Run                        Commit   Level     Stage reached    WNS      TNS    Hold WNS  Overflow  DRC    Cells   Area
=========================  =======  ========  ===============  =======  =====  ========  ========  =====  ======  ======
gsr_lane-first-placement   d5d5865  gsr_lane  detailed place   +0.029   0.000  +0.027    --        --     68812   11374
gsr_lane-routed            2c9716e  gsr_lane  sign-off slack   +0.033   0.000  +0.005    0         --     --      --
gsr_lane-routed            0d3b4a3  gsr_lane  full sign-off    +0.036   0.000  +0.007    0         0      51594   8213
silene_gsr-first-place     5cc7196  top       detailed place   +0.047   0.000  +0.028    --        --     61717   8631
gsr_lane-routed            71332fa  gsr_lane  sign-off PASS    +0.036   0.000  +0.007    0         0      51594   8213
silene_gsr-trial           c231015  top       trial sign-off   -0.206   1.449  -0.065    --        --     64870   9327
silene_gsr-first-route     9715a69  top       GDS, part run    -0.087   --     +0.007    0         --     --      --
silene_gsr-signoff         2c907c2  top       sign-off FAIL    +0.048   0.000  -0.001    0         0      --      9949
silene_gsr-signoff         99b69a1  gsr_lane  sign-off PASS    +0.036   0.000  +0.007    0         0      51594   8213
silene_gsr-signoff         ad7ac4b  top       sign-off PASS    +0.047   0.000  +0.007    0         0      61929   10082
silene_gsr-signoff         8d003d1  top       GDS, clock try   +0.004   0.000  +0.013    0         --     --      --
silene_gsr-signoff         8d003d1  top       GDS, clock try   -0.049   0.094  +0.014    0         --     --      --
silene_gsr-signoff         8d003d1  top       slack, clk try   -0.004   0.004  +0.012    0         --     --      --
silene_gsr-clock run 1     --       top       GDS, clock try   +0.010   0.000  +0.013    0         --     71503   --
silene_gsr-clock run 3     --       top       GDS, clock try   +0.007   0.000  +0.011    0         --     88924   --
silene_gsr-clock run 5     9024f89  top       slack, clocks    +0.024   0.000  +0.012    0         --     69665   --
silene_gsr-clock run 6     088a5bc  top       slack, electr.   +0.021   0.000  +0.012    0         --     69712   10115
close-1                    088a5bc  gsr_lane  sign-off PASS    +0.030   0.000  +0.003    0         0      49846   8201
close-1                    088a5bc  top       stopped (disk)   --       --     --        --        --     --      --
close-2 (release 1.0)      b99b048  gsr_lane  sign-off PASS    +0.030   0.000  +0.003    0         0      49846   8201
close-2 (release 1.0)      b99b048  top       sign-off PASS    +0.021   0.000  +0.012    0         0      69712   10115
silene_gsr-flat run 1      --       top       GDS, flat try    +0.011   0.000  +0.011    0         --     70379   --
silene_gsr-flat run 3      --       top       slack, electr.   +0.005   0.000  +0.012    0         --     70476   --
silene_gsr-flat run 4      92d0410  top       sign-off record  +0.035   0.000  +0.012    0         0      70474   10107
close-3 (release 1.1)      a706e63  gsr_lane  sign-off PASS    +0.030   0.000  +0.003    0         0      49846   8201
close-3 (release 1.1)      a706e63  top       sign-off PASS    +0.035   0.000  +0.012    0         0      70474   10107
hold-recovery a018e19      a018e19  top       slack FAIL       -0.049   0.728  +0.013    0         --     --      --
hold-recovery run 1        --       top       slack            +0.053   0.000  -0.005    0         --     --      --
hold-recovery run 3        --       top       slack            +0.031   0.000  -0.001    0         --     --      --
hold-recovery run T3       --       gsr_lane  sign-off record  +0.042   0.000  +0.009    0         --     49655   8306
hold-recovery run 8        --       top       clocks FAIL      +0.053   0.000  +0.003    0         --     52630   8996
hold-recovery run 10       --       top       sign-off record  +0.031   0.000  +0.003    0         --     55721   9224
hold-recovery run 11       --       top       slack            +0.030   0.000  +0.006    0         --     --      --
close-4 (release 1.2)      c3a6be5  gsr_lane  sign-off PASS    +0.042   0.000  +0.009    0         0      49655   8306
close-4 (release 1.2)      c3a6be5  top       sign-off PASS    +0.030   0.000  +0.006    0         0      56276   9272
close-5 (release 1.2)      1f027b2  gsr_lane  sign-off PASS    +0.042   0.000  +0.009    0         0      49655   8306
close-5 (release 1.2)      1f027b2  top       sign-off PASS    +0.030   0.000  +0.006    0         0      56276   9272
close-6                    d04b9a3  gsr_lane  sign-off PASS    +0.042   0.000  +0.009    0         0      49655   8306
close-6                    d04b9a3  top       FAIL (record)    +0.054   0.000  +0.009    0         0      53898   9101
close-7 (release 1.2)      e3a7d7e  gsr_lane  sign-off PASS    +0.042   0.000  +0.009    0         0      49655   8306
close-7 (release 1.2)      e3a7d7e  top       sign-off PASS    +0.054   0.000  +0.009    0         0      53898   9101
gsr_lane-scan-order run 2  e2425b9  gsr_lane  sign-off slack   +0.043   0.000  +0.010    --        --     48677   8137
power-recovery A           bcc5310  gsr_lane  sign-off power   --       --     --        --        --     --      --
power-recovery B           e32553b  gsr_lane  sign-off slack   +0.043   0.000  +0.009    --        --     --      --
power-recovery B           e32553b  top       sign-off slack   +0.061   0.000  +0.011    --        --     53691   9080
power-recovery C           ec83304  gsr_lane  sign-off slack   +0.040   0.000  +0.010    --        --     --      --
power-recovery C           ec83304  top       slack FAIL       +0.061   0.000  -0.039    --        --     --      --
power-recovery D           a3239f1  gsr_lane  sign-off record  +0.040   0.000  +0.010    0         --     49009   8139
power-recovery D           a3239f1  top       sign-off record  +0.032   0.000  +0.009    0         --     55855   9196
power-recovery E           --       top       GDS, flow        +0.015   0.000  +0.013    0         --     --      9200
power-recovery F           --       top       GDS, flow        -0.010   0.020  +0.013    0         --     --      --
power-recovery G           6ad8d20  top       sign-off slack   +0.056   0.000  +0.013    0         --     55898   9210
power-recovery H           6ad8d20  top       GDS, flow        +0.043   0.000  +0.013    0         --     55898   9210
power-recovery I           6ad8d20  top       sign-off record  +0.050   0.000  +0.013    0         --     55303   9131
power-recovery J           6ad8d20  top       GDS, flow        +0.034   0.000  +0.013    0         --     55357   9203
power-recovery K           6ad8d20  top       GDS, flow        +0.039   0.000  +0.014    0         --     57597   9257
power-recovery L           6ad8d20  top       GDS, flow        +0.040   0.000  +0.007    0         --     55928   9162
power-recovery M           6ad8d20  top       sign-off slack   +0.048   0.000  +0.013    0         --     55429   9143
close-8 first start        d72c0d4  gsr_lane  FAIL (memory)    --       --     --        --        --     --      --
close-8 (release 1.3)      d72c0d4  gsr_lane  sign-off PASS    +0.040   0.000  +0.010    0         0      49009   8139
close-8 (release 1.3)      d72c0d4  top       sign-off PASS    +0.048   0.000  +0.013    0         0      55429   9143
close-9                    1184a6b  gsr_lane  sign-off PASS    +0.040   0.000  +0.010    0         0      49009   8139
close-9                    1184a6b  top       sign-off PASS    +0.048   0.000  +0.013    0         0      55429   9143
=========================  =======  ========  ===============  =======  =====  ========  ========  =====  ======  ======
