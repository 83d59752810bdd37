16: Whole sign-off with the clock plan as the default
=====================================================

Commit 77870b3 makes the clock plan for the top's input port registers
(run record "Input port registers clocked ahead of the mean") the default:
``PORT_SKEW ?= 1``. ``make signoff`` was run on a clean clone of 77870b3
beside the working checkout, with build/ a link to an empty folder and an
empty home folder. It rebuilt both levels from synthesis to GDS, proved the
final netlists equal to the RTL, and ran the whole sign-off of each level,
the own checks and the two simulations.

The rebuilt slice is r15 and the rebuilt top is e3: the top's final DEF is
byte for byte the one that the e3 run wrote from 4a0351d with
``PORT_SKEW=1``.

The run
-------

It started at 21:34:54 and ended at 00:21:34 (2 h 46 min 40 s; the largest
process held 28.8 GB). The summary that ``scripts/signoff.sh`` prints::

    signoff slice: passed in 583 s, SIGNOFF PASS gw_slice: 29 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults
    signoff top: passed in 8973 s, SIGNOFF PASS ermenek_gw: 31 passed;
      not applicable: frozen, antenna, faults
    signoff own_checks: passed in 44 s   (Own checks: 14 of 14 passed)
    signoff scan_shift: passed in 4 s, PASSED scan-sim: every chain of
      gw_slice and ermenek_gw shifts as its chain order says
    signoff reset: passed in 1 s, PASSED reset-sim: no control output of
      gw_slice or ermenek_gw unknown after reset
    5 passed, 0 failed

The run was not made with ``--release``. The lock check compared the
project with the locked files (2 of 2). The record check found every
recorded figure within its bound of the csv of release 1.0;
``runs/signoff.csv`` now holds this run's figures, written by
``scripts/signoff_csv.py`` from the two reports.

Lines of the top's run, in the order the checks ended (the first ten, all
passed within 391 s, left out)::

    PASS  mutants      2 of 2 items passed, 607 s
    PASS  crossings    12 of 12 items passed, 1706 s
    PASS  drc          3 of 3 items passed, 1929 s
    PASS  power        5 of 5 items passed, 2525 s
    PASS  lvs          7 of 7 items passed, 2871 s
    PASS  placement    4 of 4 items passed, 2891 s
    PASS  parasitics   3 of 3 items passed, 3308 s
    PASS  electrical   19 of 19 items passed, 3310 s
    PASS  slack        54 of 54 items passed, 3310 s
    PASS  corners      14 of 14 items passed, 3310 s
    PASS  grid         7 of 7 items passed, 3963 s
    PASS  clocks       21 of 21 items passed, 7492 s
    PASS  exceptions   3 of 3 items passed, 7492 s
    PASS  constrained  26 of 26 items passed, 7492 s
    PASS  sdc          31 of 31 items passed, 7498 s
    PASS  macros       7 of 7 items passed, 7503 s
    PASS  ir           2 of 2 items passed, 7974 s
    PASS  routing      6 of 6 items passed, 8957 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

Before and after
----------------

The top of release 1.0 (t6, sign-off of the release run) against e3 (this
run). The slice is r15 in both, so its figures are the release's.

.. list-table::
   :header-rows: 1

   * - Figure
     - t6
     - e3
   * - hold buffers at the top (flow's count)
     - 20,308
     - 17,408
   * - top cells as placed
     - 77,218
     - 74,874
   * - top cell area
     - 10,030.1 um2
     - 9,831.4 um2
   * - setup slack, worst mode, SS
     - +2.6 ps
     - +7.8 ps
   * - hold slack, worst mode and corner
     - +6.4 ps (FF)
     - +5.8 ps (FF)
   * - shift hold at SS
     - +9.0 ps
     - +27.1 ps
   * - clock skew, port skew
     - 77.9 ps, 62.5 ps
     - 86.5 ps, 68.9 ps
   * - worst clock pin slew (TT)
     - 38.2 ps
     - 41.8 ps
   * - static IR drop, top alone, VDD and VSS
     - 1.49%, 1.35%
     - 1.68%, 1.52%
   * - IR drop of slice and top together (own check)
     - 2.08%, 1.92%
     - 2.26%, 2.08%
   * - power, workload, TT
     - 368.5 mW
     - 368.9 mW
   * - flat timing, func at SS (own check)
     - +2.7 ps
     - +11.3 ps
   * - wire length at the top
     - 1,954,777 um
     - 1,961,775 um

The worst drop of both rails now lies at the clock plan's delay buffers in
the north port region (VDD 11.8 mV at ``port_skew_692``, 216.3 um,
486.3 um; VSS 10.6 mV at ``port_skew_699``). Both stay within the top's 2% and the sum within 3%.

What stays open
---------------

The hold buffers that remain are explained by class in run record "Input
port registers clocked ahead of the mean": the window of 37 ps allows the
input port registers one buffer's delay ahead of the mean, and the clock
gates and the registers behind them keep their place. The placement slack
rows and the slice budgets are the subject of run records "Placement slack
at the top, at its cause" and "Slice port budgets from the routed top".
