26: Release 1.1
===============

Release 1.1 is commit 8b25c97. Its layouts are those of runs t19 (slice)
and t21 (top), byte for byte. Its RTL is that of 7dabe86, with the command
crossing's mend (run record "A table command between two AHB-Lite resets,
and the top rebuilt around the mend").

A clean rebuild
---------------

A clean clone of 798b4f8, with build/ a link to an empty folder and an
empty home folder, ran ``make slice-gds top-gds top-views slice-equiv
top-equiv THREADS=8`` from 19:00:58 to 19:19:11. Both levels were
synthesized, laid out to GDS and proven equal to the RTL in 18 minutes.
The slice's and the top's ``synth.v``, ``final.odb``, ``final.def``,
``final.v`` and ``final.gds``, and the slice's abstract and three timing
views, have the same SHA-256 as those of t19 and t21 in the working build
folder. The two SPEF files differ only in their ``*DATE`` line.

The release run at 798b4f8
--------------------------

``make release`` then ran in that clone (started 19:20:09). Nothing was
built again. The summary that ``scripts/signoff.sh`` printed::

    signoff slice: passed in 595 s, SIGNOFF PASS gw_slice: 29 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults
    signoff top: passed in 8160 s, SIGNOFF PASS ermenek_gw: 31 passed;
      not applicable: frozen, antenna, faults
    signoff own_checks: passed in 72 s   (Own checks: 14 of 14 passed)
    signoff scan_shift: passed, PASSED scan-sim: every chain of gw_slice
      and ermenek_gw shifts as its chain order says
    signoff reset: passed, PASSED reset-sim: no control output of
      gw_slice or ermenek_gw unknown after reset
    5 passed, 0 failed

This is the top's SIGNOFF PASS in one whole run after the slice's at the
current RTL, under the release bars. Both reports say ``"release": true``
with nothing left out, and every figure equals that of the ``--record``
runs of t21 and of the slice at this RTL in ``runs/signoff.csv``, to that
file's rounding (the record check passed 18 of 18 at the top).

``make handoff`` then failed::

    PASSED read_back_gw_slice: layout, scan chain order, 3 corners and 3 modes
    FAILED read_back_ermenek_gw: parasitics build/handoff/ermenek_gw/ermenek_gw_slow.spef:
      1 drivers without parasitics, 0 in part
    release: FAILED

The driver is the port ``ahb_htrans[0]``. The AHB-Lite target reads only
``htrans[1]``, since it answers SEQ and NONSEQ alike, and sign-off's
configuration lists the bit as unread. Its net has no load and no wire, so
the extraction writes no net for it. In release 1.0 the same read-back
passed; that layout's build is gone, so why it had a net then was not
looked into. 8b25c97 makes the read-back name each unannotated driver and count
its loads: it fails on a driver with a load, or on one partly annotated,
and names a driver without a load in its log. ``make handoff-broken`` has a
new broken copy, the slice's parasitics with one loaded net left out, on
which the read-back fails with ``1 drivers with a load without parasitics
(bist_addr[0])``. No file that the layout or sign-off reads changed.

The release run at 8b25c97
--------------------------

``git pull`` brought the clone to 8b25c97, and ``make release`` ran again
from 21:56:34 to 00:27:58, with nothing built again::

    signoff slice: passed in 639 s, SIGNOFF PASS gw_slice: 29 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults
    signoff top: passed in 8317 s, SIGNOFF PASS ermenek_gw: 31 passed;
      not applicable: frozen, antenna, faults
    signoff own_checks: passed in 74 s   (Own checks: 14 of 14 passed)
    signoff scan_shift: passed in 9 s
    signoff reset: passed in 1 s
    5 passed, 0 failed
    PASSED read_back_gw_slice: layout, scan chain order, 3 corners and 3 modes
    PASSED read_back_ermenek_gw: layout, scan chain order, 3 corners and 3 modes
    Hand-off views are in build/handoff, each read back
    release: passed

The hand-off views written at 798b4f8 were up to date, so only their
read-back ran again. Its log names ``ahb_htrans[0]`` at each corner as a
driver without a load and without a net. Both reports say ``"release":
true`` with nothing left out, and their figures equal those of the run at
798b4f8.

Figures
-------

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - gw_slice
     - ermenek_gw
   * - Verdict
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (31 checks)
   * - Setup / hold slack
     - +12.1 / +2.6 ps
     - +10.0 / +12.0 ps
   * - Static IR drop, VDD / VSS
     - 0.95% / 0.92%
     - 1.55% / 1.41%
   * - Power, typical, workload
     - 85.07 mW
     - 366.6 mW
   * - Placed cells
     - 46,053
     - 63,426
   * - Synthesized cells
     - 35,169
     - 31,865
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
   * - Sign-off time at 798b4f8, at 8b25c97
     - 595 s, 639 s
     - 8,160 s, 8,317 s

The own checks read as on t21: utilization 63.9%, SLVT 10.0% and 15.6%,
the sum of both levels' drop VDD 2.50% and VSS 2.33%, flat timing setup
+11.0 ps at SS and hold +2.6 ps at FF at worst, chains of at most 1,149
flops, and no unrouted net at either level.

What was not run
----------------

- The two release runs used the clone's build folder, made from empty by
  the same flow at 798b4f8, and not an empty one each. The home folder was
  empty before the rebuild; by the second run it held the synthesis tool's
  state folder of the first.
- No CI rehearsal ran for 8b25c97. CI does not build the hand-off views.
