15: Release 1.0
===============

Release 1.0 is commit 858a7d0. Its layouts are those of runs r15 (slice)
and t6 (top): the release build's GDS files have the same SHA-256 as the
hand-off views written from r15 and t6 in the working build folder.

The run
-------

``make release`` was run in a clean clone of 858a7d0 beside the project's
other checkouts, with build/ a link to an empty folder and an empty home
folder. The target builds both levels from synthesis to GDS, proves the
final netlists equal to the RTL, runs sign-off's whole run of each level
with ``--release`` (every check, nothing open), the project's own checks,
the scan shift and reset simulations, and then ``make handoff``.

It started at 16:51:56 and passed at 19:44:03 (2 h 52 min wall clock; the
largest process held 26.9 GB). Both levels were rebuilt from synthesis to
GDS and proved equal to the RTL in about 8 minutes, and the slice's GDS and
the top's GDS came out with the same SHA-256 as r15's and t6's. The
summary that ``scripts/signoff.sh`` prints::

    signoff slice: passed in 733 s, SIGNOFF PASS gw_slice: 29 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults
    signoff top: passed in 8975 s, SIGNOFF PASS ermenek_gw: 31 passed;
      not applicable: frozen, antenna, faults
    signoff own_checks: passed in 38 s   (Own checks: 14 of 14 passed)
    signoff scan_shift: passed in 3 s, PASSED scan-sim: every chain of
      gw_slice and ermenek_gw shifts as its chain order says
    signoff reset: passed in 1 s, PASSED reset-sim: no control output of
      gw_slice or ermenek_gw unknown after reset
    5 passed, 0 failed
    Hand-off views are in build/handoff, each read back
    release: passed

Both runs were made with ``--release``, and both reports say so
(``"release": true``, nothing left out). The lock check compared the
project with the locked files (2 of 2 at each level), and the record check
found every recorded figure within its bound of ``runs/signoff.csv``. The
csv written again from the two reports equals the committed file.

Lines of the top's run, in the order the checks ended::

    PASS  mutants      2 of 2 items passed, 668 s
    PASS  lvs          7 of 7 items passed, 1316 s
    PASS  drc          3 of 3 items passed, 1691 s
    PASS  ir           2 of 2 items passed, 3761 s
    PASS  slack        54 of 54 items passed, 4543 s
    PASS  clocks       21 of 21 items passed, 8124 s
    PASS  sdc          31 of 31 items passed, 8131 s
    PASS  routing      6 of 6 items passed, 8959 s
    PASS  record       18 of 18 items passed, 0 s

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - gw_slice
     - ermenek_gw
   * - Verdict
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (31 checks)
   * - Setup / hold slack
     - +13.7 / +7.0 ps
     - +2.6 / +6.4 ps
   * - Static IR drop, VDD
     - 0.58% (4.09 mV)
     - 1.49% (10.4 mV)
   * - Power, typical, workload
     - 85.16 mW
     - 368.5 mW
   * - Placed cells
     - 48,213
     - 77,218
   * - Synthesized cells
     - 35,308
     - 31,851
   * - Die area
     - 28,434 um2
     - 231,305 um2
   * - Bench: header to rewrite, packet interval, MBIST
     - 15, 3, 5,162 cycles
     - 15, 3, 5,162 cycles
   * - Mutants killed (all modules, control)
     - 100%, 95%
     - 90%, 95%
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - Sign-off time
     - 733 s
     - 8,975 s

The own checks read as on t6: utilization 65.2%, SLVT 8.8% and 12.4%, the
sum of both levels' drop VDD 2.08% and VSS 1.92%, flat timing setup +2.7 ps
at SS and hold +8.4 ps at worst, chains of at most 1,149 flops, and no
unrouted net at either level.

Attempts before it
------------------

Two earlier release runs failed in sign-off's record check, which a release
holds strictly, and each failure was mended at its cause:

* A slice release run on the working build at 6918c7b read
  ``runs/signoff.csv must have the columns name, figure and value``: the
  file began with a comment line. The comment went (98361ad).
* A release run in a clean clone of 98361ad failed the slice's record check
  with ``3 recorded figures were not measured: ir_drop_mv, ir_drop_pct,
  placed_cells``. Sign-off measures those figures but does not record them,
  and the csv listed them. ``scripts/signoff_csv.py`` now takes the figures
  that the checks mark as recorded, and the rows went (858a7d0). The top's
  run in that clone was stopped, as it would have failed the same way.

After the release
-----------------

The commits after 858a7d0 add the top's clock plan for the input port
registers as an option (``make PORT_SKEW=1``, run record "Input port
registers clocked ahead of the mean"). Without the option the flow builds
the release layout: at 115c3be the working build rebuilt both levels from
the clock tree on, and the final DEF and GDS of the top and the slice had
the same SHA-256 as the release build's.
