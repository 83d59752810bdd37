19: Whole sign-off with the slice budgets from the routed top
=============================================================

Run record "Slice port budgets from the routed top" left the slice laid
out against budgets for each pin (s4), with a setup ECO by threshold
voltage in the slice and 12 ps of hold margin at the top (t11). t11 failed
the slice's sign-off on two pins of the scan enable tree, and its record
check on the csv of r15. This record takes that flow to a whole sign-off:
the scan enable tree is repaired on routed wires (t12), hold buffers come
out of the top's paths that miss setup (t12b), and ``make signoff`` runs on
a clean clone with ``--record``.

The scan enable tree on routed wires (t12)
------------------------------------------

Cause. The slice's repairs time each net under the mode's constraints. In
func and mbist ``scan_en`` is held at 0, so its tree has no slew there, and
the repair on routed wires leaves it as the clock tree stage built it. The
slew ECO (``flow/eco_slew.tcl``) times it with the ports free, but only
moves drivers to a faster flavour: on t11 it left 24 pins over its 250 ps
target, two of them over sign-off's 320 ps.

Fix. A stage after the repair on routed wires, ``scan_repaired.odb``,
repairs slew and capacitance alone on the routed slice (the router's
repair without hold repair, ``FLOW_DESIGN_REPAIR_HOOK``), in the shift
constraints with ``scan_en`` released from case analysis
(``FLOW_FREE_PORTS``). At the shift clock's 10 ns no setup repair starts.
On t12 it found 19 slew violations, resized 12 cells and put 16 buffers on
16 nets, and routed them with no router marker and no wiring fault. The
slew ECO after it swapped one driver and left no pin over 250 ps (t11: 22
drivers swapped, 20 pins over).

The slice's whole sign-off on the working checkout at ffd01dd
(``signoff run signoff/gw_slice.toml`` in a folder of its own) passed 28
checks, with electrical 19 of 19 and slack setup +9.4 ps, hold +2.0 ps. It
failed only record: wire length 612,840 um against the 593,440 um of r15's
csv, 3.3% off, since the slice is no longer r15.

The top around it (t12)
-----------------------

The top built around the t12 slice, with the flow of t11 unchanged, read
-22.8 ps at placement (func and mbist), within the -37 ps bar. The repair on
routed wires took setup from -58.8 ps to -22.1 ps in its first round and to
-16.8 ps (TNS -318.2 ps) in its third, in the flow's timing of the top
alone. Flat timing failed in func at SS by 2.9 ps::

    u_south2.u_out_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)  994.97  997.88   -2.92 (VIOLATED)

The path runs from ``hdr2_valid`` through its port buffer, a BUFx12f and
two hold buffers (``hold41124``, ``hold41125``, 35.5 ps together at SS) to
pipe 2's output clock gate, whose clock comes 162 ps before the mean of
the registers. At FF every hold path through the two buffers had 39.1 ps
of slack in flat timing, against the 21.0 ps that they add there.

Six rounds of the repair on routed wires in place of three (run t12r)
changed nothing: rounds 4 and 5 were undone, and setup stayed at -16.8 ps.
The setting went back to three.

Hold buffers out of the paths that miss setup (t12b)
----------------------------------------------------

Cause. Hold repair pads a path when it runs, at the clock tree stage and
on routed wires, and no later repair takes its buffers out, even where
the changes that came after it leave the path far more hold slack than the
padding. The setup repair's own buffer removal did not take these out.

Fix. A stage after the top's shift repair, ``flow/eco_unhold.tcl``, reads
the worst path to each endpoint under ``route(unhold_setup_margin)`` (10 ps)
of setup at SS in func, and chooses the hold buffers on it, one after the
other, while the least hold slack through each at FF, less the FF delays
of every chosen buffer on that path, stays at or above
``route(hold_margin)`` (12 ps). A second session in the shift constraints
keeps only the chosen buffers whose worst shift hold path, less the chosen
buffers on it, stays at or above the same margin. The stage removes them
one at a time, destroys the wires of the joined nets, routes them again
(incremental global route and detailed route) and extracts.

On t12: 118 endpoints under 10 ps, 300 buffers chosen in func, 202 of them
allowed in shift, 195 removed and 7 kept by the tool (RSZ-0097: a port
buffer or a constrained cell). The router left no marker. The top alone
then held 9.5 ps of shift hold in the flow's timing.

.. list-table:: Flat timing across both levels (``make check-flat``)
   :header-rows: 1

   * - Mode and corner
     - t12 setup (ps)
     - t12 hold (ps)
     - t12b setup (ps)
     - t12b hold (ps)
   * - func, SS
     - -2.9
     - +16.7
     - +2.5
     - +16.7
   * - func, FF
     - +153.0
     - +4.8
     - +171.2
     - +2.3
   * - mbist, SS and FF
     - as func
     - as func
     - as func
     - as func
   * - shift, SS
     - +5,240.6
     - +7.0
     - +5,240.6
     - +7.0
   * - shift, FF
     - +5,541.4
     - +4.8
     - +5,541.4
     - +3.0

t12b's worst setup at SS is ``u_north3.out_payload[93]``, a path without
hold buffers; its worst hold at FF is ``u_south3.skid_data[380]`` (+2.3 ps
in func, +3.0 ps in shift).

.. list-table:: Cells by layout, from the databases (fill and taps not counted)
   :header-rows: 1

   * - Layout
     - Top cells
     - Top hold buffers
     - Slice cells
     - Slice hold buffers
   * - e3 (r15)
     - 74,874
     - 17,408
     - 48,213
     - 4,832
   * - t11
     - 72,867
     - 15,422
     - 48,114
     - 5,144
   * - t12, before the hold buffer ECO
     - 75,554
     - 17,999
     - 48,142
     - 5,144
   * - t12b
     - 75,359
     - 17,804
     - 48,142
     - 5,144

t11 and t12 differ only in the slice's scan enable tree, yet the top around
t12 holds 2,577 more hold buffers: the top's layout follows small changes
in the slice's views far more than the slice's own. The hold buffers that
remain are of the classes that run record "Input port registers clocked
ahead of the mean" gives.

The first whole sign-off (8c3f666)
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of 8c3f666 with
build/ a link to an empty folder and an empty home folder, starting at
03:14. The rebuilt slice and top were t12's slice and t12b's top, DEF for
DEF. The slice passed in 687 s::

    signoff slice: passed in 687 s, SIGNOFF PASS gw_slice: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Its record check wrote the csv rather than comparing with it, as
``--record`` does. The top's run passed lock, rebuilt, size, structure,
design, equiv, rtl, bench, coverage, gatesim, mutants, placement,
crossings, electrical, parasitics, corners and grid, and failed slack
after 3,143 s::

    FAIL  slack        51 of 54 items passed, 3143 s
      fail setup/func/SS: -0.005373 ns (at least 0), u_slice0/rw_data[109]
        to u_north0.out_payload[109]$_DFF_P_/D; 2 of 27933 endpoints miss,
        by 0.005478 ns in all
      fail setup/mbist/SS: as func
      fail hold/shift/SS: -0.002953 ns (at least 0), scan_in[59] to
        u_ahb.mbist_fail[5]$_DFF_P_/SI; 1 of 27884 endpoints miss

The run was stopped after grid, with drc, lvs, power, ir, clocks, sdc,
constrained, exceptions, macros and routing not ended, to start the run
below in time.

Where the flow and sign-off part. The flow's timing of the top alone, on
the same database and the same slice views, gave these paths +21.8 ps of
setup and +22.5 ps of shift hold at SS. On the setup path the difference is
in the spine's wire: sign-off's extraction loads four BUFx2 repeaters
with 8.2, 9.8, 9.2 and 11.1 fF where the flow's gives 7.0, 7.2, 7.6 and
11.7 fF, and two of them take 12 ps more each; from the slice pin to the
register the path takes 26.9 ps more in sign-off. The shift path's
difference was not traced. There the input's minimum delay counts from a
reference register that the SDC's helper chooses in each session, the one
nearest the mean clock arrival, and a session with both corners loaded
chooses over both. Flat timing, with both
levels' netlists and the flow's parasitics, gave +2.5 ps and +7.0 ps there.

The listed ECO (t12c)
---------------------

A stage before fill, ``flow/eco_list.tcl``, applies the changes that
``flow/top/eco.txt`` lists, each with the sign-off line that it answers:
the four BUFx2 on the ``rw_data[109]`` wire and the two RVT buffers at
``u_slice3/rw_data[93]`` move to LVT (same footprint, no wire changes),
and one BUFx2 goes in ahead of ``u_ahb.mbist_fail[5]``'s scan input, placed
beside it with every other cell held, and routed with no router marker.
The layout up to that stage is the one that the first run signed off, cell
for cell, so the list names cells that exist.

.. list-table:: Flat timing of t12c (``make check-flat``)
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func and mbist, SS
     - +6.4
     - +16.7
   * - func and mbist, FF
     - +171.2
     - +2.3
   * - shift, SS
     - +5,240.6
     - +16.7
   * - shift, FF
     - +5,541.4
     - +3.0

The routing check passed on t12c: no unrouted net, router marker or wiring
fault.

The whole sign-off (3372ccf)
----------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of 3372ccf
with build/ a link to an empty folder and an empty home folder. It started
at 04:32 and ended after 11,118 s (3 h 5 min 18 s); the largest process
held 28.7 GB. A CI rehearsal of the same commit ran beside it for its
first 26 minutes. The rebuilt layouts are t12's slice and t12c's top, DEF
for DEF. The summary that ``scripts/signoff.sh`` printed::

    signoff slice: passed in 863 s, SIGNOFF PASS gw_slice: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff top: passed in 9542 s, SIGNOFF PASS ermenek_gw: 30 passed;
      not applicable: frozen, antenna, faults, record
    signoff own_checks: passed in 44 s   (Own checks: 14 of 14 passed)
    signoff scan_shift: passed in 4 s, PASSED scan-sim: every chain of
      gw_slice and ermenek_gw shifts as its chain order says
    signoff reset: passed in 1 s, PASSED reset-sim: no control output of
      gw_slice or ermenek_gw unknown after reset
    5 passed, 0 failed

With ``--record`` each level's record check wrote its 16 figures to
runs/signoff.csv instead of comparing them, so it stands as not applicable
in this run; the csv in the repository is the one this run wrote. The next
whole run without ``--record`` compares with it.

.. list-table:: Figures of the whole sign-off, against that of 77870b3
   :header-rows: 1

   * - Figure
     - 77870b3 (r15, e3)
     - 3372ccf (t12, t12c)
   * - Slice setup, SS
     - +13.7 ps
     - +9.4 ps
   * - Slice hold (worst, FF)
     - +7.0 ps
     - +2.0 ps
   * - Top setup, SS
     - +7.8 ps
     - +4.9 ps
   * - Top hold (worst: shift at FF)
     - +5.8 ps
     - +2.3 ps
   * - Flat timing, worst setup and hold
     - +11.3 ps, +8.5 ps
     - +6.4 ps, +2.3 ps
   * - Static IR drop, top alone, VDD and VSS
     - 1.68%, 1.52%
     - 1.70%, 1.49%
   * - Static IR drop, slice and top, VDD and VSS
     - 2.26%, 2.08%
     - 2.65%, 2.40%
   * - SLVT share, slice and top
     - 8.8%, 13.3%
     - 9.3%, 13.9%
   * - Placed cells, slice and top (sign-off)
     - 48,213, 74,874
     - 48,130, 75,356
   * - Power, typical corner, workload
     - 368.9 mW
     - 368.7 mW (each slice 85.08 mW)
   * - Slice wire length
     - 593,437 um
     - 612,840 um
   * - Placement slack at the top (CI's bar -37 ps)
     - -43.7 ps
     - -22.8 ps

The worst drop of the top's VDD sits at ``output2958`` (216.3, 486.3 um),
11.9 mV, in the north port region as on e3.

Outcome
-------

The slice is signed off against budgets for each pin taken from the routed
top, and the top built around it passes sign-off and flat timing: the
class of the slice budgets is closed at this commit. The top's placement
reads -22.8 ps, within CI's bar, so the two placement rows left
signoff/pending. The margins are thinner than at 77870b3 in every timing
figure: +2.0 ps of hold in the slice, +4.9 ps of setup and +2.3 ps of hold
at the top.

Weaknesses, listed:

- The listed ECO names cells of this layout. The flow repeats it exactly
  at its pinned thread count, so the names hold, but any change that moves
  the top's layout before that stage makes the list stale: the stage fails
  on a name that is gone, and a name that survives on another path would
  be swapped without a check. After such a change, sign-off's report has to
  be read again and the list written anew.
- Sign-off's extraction and the flow's parted by 26.9 ps on one spine path
  here, against the 6.3 ps that the budget margin allows for, and the
  flow's top timing and sign-off's parted by 25.5 ps on a shift hold path
  whose reference register differs. Neither was traced to its cause.
- The top holds 17,804 hold buffers by name and the one that the listed ECO
  added, against e3's 17,408.
