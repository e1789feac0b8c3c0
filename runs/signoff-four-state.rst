..
   ==========================================================================
   signoff-four-state.rst -- make signoff with the four-state check
   ==========================================================================

==========================================
Sign-off run with the four-state check
==========================================

.. sectnum::

Run
===

The requirements list a short four-state simulation, in which no control
output is unknown after reset, among the project's own scripts that
``make signoff`` runs. The script (``scripts/sim_four_state.sh``, the
``xcheck`` case from unknown register and memory contents through both
resets) existed, but no target called it, so ``make signoff`` of release
1.3 did not run it. Commit ``1184a6b`` adds it to ``make checks`` as
``checks-four-state``, so its failure fails ``make signoff``, and to
``make ci``. The same commit corrects two comments of the shift-mode SDCs
and changes no constraint, RTL or layout script.

``make signoff`` ran in a fresh clone of ``1184a6b`` beside the project's
checkout, with an empty build folder and an empty ``HOME``, on 8 threads,
from 08:54 to 12:48 (234 minutes), and ended with exit code 0. It rebuilt
both levels to GDS, ran the sign-off command on the tile and then on the
top, without ``--release``, and then every own check. The run took far
longer than release 1.3's closing run (86 minutes, with the hand-off
included): the top's sign-off alone ran from 10:21 to about 12:28. Scratch
simulations and a CI run shared the machine for part of the time; the
cause of the rest was not traced.

=====  ========  ==========================================================
Step   Level     Result
=====  ========  ==========================================================
1      tile      SIGNOFF PASS, 28 checks, lock check included
2      top       SIGNOFF PASS, 30 checks, lock and record checks included
3      both      own checks: every one passes, the four-state simulation
                 among them
=====  ========  ==========================================================

Both levels came out byte for byte as release 1.3: final DEF sha256
``6491c9af`` for the tile and ``87369818`` for the top. Every sign-off
figure equals release 1.3's (``release-1.3.rst``): setup at SS +40.2 and
+47.7 ps, hold at FF +10.2 and +13.2 ps, workload power 12.16 and
249.5 mW (estimate), static drop 0.28% and 0.97%, cell area 8,139 and
9,143 um2.

Own checks
==========

===================================  =====================================
Check                                Result
===================================  =====================================
Scan shift                           pass, tile 2 x 4,932 flops through
                                     20 and 35 lockup latches, every top
                                     chain
Vt mix and leakage                   pass, tile SLVT 8.3%, RVT 65.4%, top
                                     SLVT 0.4%, RVT 98.6%
Clock networks, SS, TT, FF, 2 modes  pass, worst 57.3 ps at the top, 0
                                     pins over 60 ps
Clock networks, flat                 skew 217.8 ps, insertion 1162.5 ps
                                     at SS
Cache read latency                   pass, 3 cycles
Flat timing, functional mode         pass, +22.3 ps setup at SS, +10.2 ps
                                     hold at FF
Flat timing, shift mode              pass, +924.3 ps setup at SS,
                                     +10.2 ps hold at FF
Floorplans of the routed levels      pass, 0 failures at either level
Hold repair cells                    pass, 557 a tile, 6,327 at the top
Four-state simulation                pass, no unknown ``tvalid``,
                                     ``tready``, ``tlast`` or ``reg_ack``
                                     after reset
===================================  =====================================

The four-state check's report, ``build/checks/silene_gsr/four_state/four_state.txt``:

::

    Four-state run of the xcheck case on the RTL, both resets applied
    simulator exit code 0, bench verdict 'BENCH PASS'
    test xcheck, PIXELS 8: 14 records, 128 loss beats, 128 colour beats, 18 gradient beats, 0 long gradient stalls, 3346 cycles
    four-state: PASS, no unknown control output after reset

The check was seen to fail before the run. With both resets held off
(``--skip-reset``) the bench reports ``control output unknown: color valid
x last 0, grad valid x last x, ready x x`` from 80 ns on and fails, and without the simulator on the path the script fails with exit
127. ``make checks-test`` carries both cases. Run on this build after
``make signoff``, it ended with exit code 0: every good input passed and
every bad input failed for its stated reason, the two four-state cases
among them.

What was not run
================

The Liberty views check (``make views-compare``) and ``make handoff`` were
not run on this build, because they read the same layouts as release 1.3,
whose records they keep. The four-state simulation runs on the RTL only,
not on a netlist.
