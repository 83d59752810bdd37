17: Placement slack at the top, at its cause
============================================

The top's placement report read -43.7 ps in t6 (TNS -197.6 ps), against
the placement bar of -37 ps that CI holds, while the routed top met setup.
This record finds why, and tries the fixes in three layouts (t7, t7b, t7c).
Each was built from 77870b3 (the flow with the clock plan of run record
"Input port registers clocked ahead of the mean" as the default) with the
changes named below, with the routed slice of r15, at 8 threads. The
placement figures come from ``flow/top/timing.tcl`` (placement parasitics
from the extraction rules, ideal clocks, slices by their timing view), the
routed ones from the flow's own extraction and from flat timing
(``make check-flat``). e3's placement is t6's, so its report is also -43.7 ps.

The worst placed paths
----------------------

The worst placed endpoints of t6 are the slice header pins of the north
slices: ``u_slice2/hdr_data[163]`` at -43.7 ps, ``u_slice2/hdr_data[32]`` at
-30.1 ps and ``u_slice2/hdr_last`` at -24.4 ps. Each runs from a south port
register of the spine (``u_south2.out_payload``) through about 460 um of
repeated wire. The placement stage's own repair had ended at -61.3 ps on
``scan_out[26]`` in its own estimate, and stopped early, taking the target to
be out of reach. It priced wires at the kit's one value per micron, so it
saw other paths than the report, which prices them from the extraction
rules.

First cause: the estimate in the placement stage
------------------------------------------------

With the extraction rules set once at the start of the placement stage, the
report read -76.0 ps (TNS -781.3 ps), worst at ``u_slice1/hdr_data[470]``.
The same placed database gives very different figures depending on the
session that times it:

.. list-table::
   :header-rows: 1

   * - Timed
     - Slack at ``u_slice1/hdr_data[470]`` (ps)
     - Capacitance of two nets of the path (fF)
   * - in the placement stage, after legalization
     - +9.1
     - 12.1 and 15.0
   * - loaded afresh, as the report does
     - -76.0
     - 18.3 and 21.7
   * - loaded afresh, after global routing
     - -65.1
     - 20.4 and 20.4

A fresh session prints that in places every signal layer along one
direction is closed (the slices' blockages on M1 to M6), and leads wires
round them; global routing agrees with it. After a timing-driven
``global_placement`` the same session read +67.2 ps at that pin, and setting
the extraction rules file again brought the fresh figure back. So the
timing-driven placement leaves the estimate on values without those
detours, and the repair behind it worked on header wires at about two
thirds of their capacitance.

Setting the rules again after the timing-driven placement gave -37.9 ps
(TNS -134.7 ps), and once more after the design repair -36.8 ps
(TNS -87.3 ps).

Second cause: repair cells pushed out of the port regions
---------------------------------------------------------

The placement stage takes every repair cell out of the port regions' groups
before legalizing, so that a repeater of a long wire is not pulled into a
region. Timed afresh, the repaired database before legalization read
-8.7 ps (TNS -13.9 ps, ``u_slice1/hdr_valid`` +42.5 ps), and after it -36.8 ps
(``u_slice1/hdr_valid`` -36.8 ps). The legalizer keeps every cell out of a
region but its group's, so the released cells inside a region moved out of
it: ``rebuffer7111`` on that path moved 13.7 um north, out of the south port
region, and every stage behind it slowed. All 1,582 repair cells of that
run lay inside their regions. With the cells inside a region kept in its
group, and only those outside released, the placement reads -15.4 ps
(TNS -32.9 ps).

Routed results
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Changes on 77870b3
     - Placement (ps)
     - Repair on routed wires: setup, hold (ps)
     - Pins over the 250 ps slew target after the ECO
     - Flat timing, func at SS (ps)
     - Top cells
     - Hold buffers
   * - e3
     - none (t6's placement)
     - -43.7
     - +10.1, +8.5
     - 8
     - +11.3
     - 74,878
     - 17,408
   * - t7
     - rules set again in the placement stage, region rule, and 20 ps of
       setup margin in the repair on routed wires
     - -15.4
     - +21.1, +8.5
     - 163
     - +0.0
     - 73,618
     - 18,588
   * - t7b
     - t7, with the rules also in the top's clock tree stage
     - -15.4
     - not read
     - 251
     - -38.6
     - not counted
     - not counted
   * - t7c
     - the region rule alone
     - -23.9
     - +11.0, +8.6
     - 8
     - -31.4
     - 76,192
     - 17,793

t7 with the routed repair's margin at 10 ps, as in e3, read -6.6 ps in flat
timing at ``u_north1.u_skid_gate.u_icg/ENA``, where the top alone read
+4.1 ps: flat timing counts the chip's input budgets from the mean over
every register, the slices' too, 479.2 ps at SS on that path against
468.4 ps for the spine's registers alone. A margin of 20 ps brought flat
timing to +0.0 ps there; the path from ``rw1_ready`` carries two hold
buffers, which the setup repair cannot remove.

t7's slew misses are nets from the slices' tied ``rw_data`` pins to the
north port registers, which carry no timed path: ``u_slice3/rw_data[161]``
drives 260 um of wire (41.2 fF) to ``u_north3`` unbuffered, where e3 has a
repair buffer on it. The clock tree stage, which prices wires at the kit's
values, inserted 1,370 buffers in t7 against 13 in e3, and the repair on
routed wires found 326 slew misses against 184. With the rules in the clock
tree stage too (t7b), 251 pins stayed over the target.

t7c keeps the flow's estimates as they were and fixes only the region rule.
Its placement meets the bar and its slew is as e3's, but flat timing fails
at the same clock gate enable (-31.4 ps, three hold buffers on
``rw1_ready``, the gate's clock 153.6 ps before the reference) and at four
south port registers (-16.4 ps at worst).

The slice's side
----------------

Each placed header path ends in the slice's timing view, whose setup time at
the pin carries the slice's own path behind it: at ``u_slice2/hdr_data[163]``
the slice leaves the spine 450.0 ps. A slice laid out against budgets taken
pin by pin from the routed top (s4, run record "Slice port budgets from the
routed top") leaves the spine more, and the top's placement, with the flow
unchanged, then reads -2.8 ps (t8b), and -10.5 ps with a buffer on each net
from a tied slice output (t9).

Outcome
-------

All three causes are real, and each fix works at placement. None of the routed
layouts is as good as e3, the layout that the flow builds, so the
flow keeps its placement stage as it was, and both placement slack rows
stay in signoff/pending with the causes above. The first layout that
meets the bar and passes flat timing is t11, with the slice s4 and its
ECO; its slice failed sign-off's slew limit on two pins (run record "Slice
port budgets from the routed top").
