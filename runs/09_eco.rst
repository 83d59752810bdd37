09: Slew ECO, shift hold at the top, and the time of CI
=======================================================

Runs r15 (slice, flow at b5b508d) and t5 (top, flow at 6be84c2).

The slice's slow net
--------------------

Run r14 failed sign-off's electrical check on one net, ``net1608``, driven
by ``rebuffer1608`` (INVx1, RVT): nine pins at 331 to 333 ps of slew at SS
against 320 ps. The flow's repairs had read that net "within 250 ps". The
net belongs to the scan enable's buffer tree: it drives eight inverters
that feed ``SE`` pins. In func and mbist ``scan_en`` is held at 0 by case
analysis, and the layout tool's timer gives a constant net no slew at all
(0 ps at ``rebuffer1608/Y``), so no repair could see it. Sign-off's timer
gives every net its slew, whatever the mode.

The parasitics were not the cause. The same timer, on sign-off's database,
read 330.5 ps with sign-off's SPEF and 338.6 ps with the flow's own; the
net's wire capacitance is 5.6 fF in one and 6.1 fF in the other.

The fix is a stage of its own on the routed database (``flow/eco_slew.tcl``,
between the repair on routed wires and fill). It times the level on
extracted wires with every input port free of case analysis, and moves the
driver of each net over the repairs' 250 ps target to the next faster
threshold voltage (RVT to LVT to SLVT). The flavours share one footprint
and pin layout, so no cell moves and no wire changes. On the slice it
swapped 15 drivers in two rounds; the worst slew in the flow's timing fell
from 340.4 to 257.6 ps, and flow slack stayed at +10.4 ps setup and
+9.0 ps hold.

Run r15, the whole sign-off of the slice on that layout::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    figures: setup_slack_ns=0.013656 hold_slack_ns=0.007033 power_mw=85.158
      synth_cells=35308 die_area_um2=28434 timed_endpoints=66857
    SIGNOFF PASS gw_slice: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

The pending row for the slew is removed. The same layout passed the whole
sign-off again at cff7b2c, with the bench that catches more mutants
(bench 15 of 15, gatesim 24 of 24, mutants and coverage passing), in
14 minutes.

The top on the new slice
------------------------

The slice's new views changed the top's inputs, so the top was built again
from placement (t5). Its slew ECO swapped 19 drivers, mostly kept port
buffers on outputs. Six output ports stay over the flow's 250 ps target in
the flow's own timing (``scan_out[8]`` 325.4 ps, ``ahb_hrdata[20]``
278.5 ps, four more under 266 ps), with SLVT buffers already; sign-off's
electrical check judges them against 320 ps.

Flat timing across both levels (``make own-checks``) then failed in shift
at SS::

    Startpoint: scan_in[59] (input port clocked by scan_clk)
    Endpoint: u_ahb.mbist_fail[2]$_DFF_P_ (scan_clk)
    509.2  clock network delay (propagated), input external delay 0
    594.2  rebuffer7145/Y (BUFx2_ASAP7_75t_R)
    597.9  u_ahb.mbist_fail[2]$_DFF_P_/SI, arrival
    607.2  required (capture clock 593.8, uncertainty 8.0, hold 5.4)
    -9.4   slack (VIOLATED)

This is the bus clock's scan chain, whose clock comes through the nine
delay buffers that balance the shift trees. Its hold was repaired at
placement with a 15 ps margin, and no repair after routing looked at
shift. The top now has a stage after the routed repair that repairs shift
hold on extracted wires.

The first form of that stage ran the whole routed repair under the shift
constraints. Shift timing shows slew limits that func does not, and the
repair put 274 buffers on those nets; after fill, func setup was
-48.8 ps (TNS -1,255 ps). The stage now repairs hold alone (a hook that
skips the limit repair): the flow read -5.9 ps of shift hold on routed
wires, put in four hold buffers, and ended at +8.0 ps. After fill, func
setup is +10.6 ps and hold +9.0 ps, as before the stage.

Flat timing on t5, worst of each mode and corner::

    func  SS  setup +11.3 ps  hold +29.3 ps
    func  FF  setup +179.7 ps hold +8.9 ps
    mbist SS  setup +11.3 ps  hold +29.3 ps
    mbist FF  setup +179.7 ps hold +8.9 ps
    shift SS  setup +5.2 ns   hold +9.5 ps
    shift FF  setup +5.5 ns   hold +8.9 ps

The whole sign-off of t5 (flow at 6be84c2, bench at cff7b2c) took
3 h 9 min alone on the machine. It passed 29 checks, levels and goals
among them, and failed one, the static IR drop (setup +5.0 ps and hold
+2.3 ps in sign-off's figures)::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  sdc          31 of 31 items passed
    PASS  constrained  26 of 26 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.129 % (at most 2), 14.9 mV at u_slice1 (55.08, 397.284)
            fail drop/VSS: 2.1716 % (at most 2), 15.2 mV at u_slice3 (384.696, 129.06)

The power check now counts each slice with the 85.16 mW of the slice's own
run, since the slice's sign-off report is there to read; t4 was judged
while it was not, and read 1.60% and 1.26%. The worst points lie at the
slices' edges, so the top's grid must carry more current into the slices.
The miss stands in signoff/pending. The sum with the slice's own drop
stays under 3% in the own IR check (VDD 2.71%, VSS 2.74%).

The top has 75,360 cells after this run (81,972 in t4); SLVT is 13.0% of
them (10.2% in t4).

The time of CI
--------------

The CI run on the last landing ran out of its 10,800 s in the top's layout
checks. Sign-off runs its tools one at a time, and the top's share is long.
From the whole t4 run: each mode and corner's timing run takes about 4
minutes, the constraint audit about 20 to 25 minutes for each mode at SS,
each rail of the grid about 5 minutes, and each routing tile about
2 minutes.

CI now runs independent steps side by side: the top's function checks
beside the slice's flow, each early and layout check beside the next
stage, and the top's layout checks in two runs with folders of their own.
A first form with three top runs side by side, beside a whole top sign-off,
ran the machine out of memory (the kernel stopped two timing runs of
10.4 GB each and one sign-off process of 11.8 GB), so slack, sdc and
constrained, which share the timing runs, now run together.

A rehearsal on a clean clone of 6a62f13, with an empty home folder, passed
all 18 steps in 141 minutes (8,485 s of the 10,800). Two whole slice
sign-offs and the bench work on surviving mutants shared the machine for
part of it, and memory in use peaked at 37.9 GB.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Beside
   * - slice_function
     - 228
     - top_function (647)
   * - slice_place, slice_route, slice_equiv
     - 71, 126, 11
     - slice_early (185), then slice_layout (769)
   * - top_place
     - 105
     - slice_layout
   * - top_route
     - 581
     - top_early (253)
   * - top_timing (slack, sdc, constrained)
     - 7,361
     - top_layout (2,698), top_equiv (12)

Most of top_timing is its nine timing runs (about 4 minutes each) and its
three constraint audits at SS (26 to 27 minutes each), which sign-off runs
one after another. The bench grew by one run and a few walks after this
rehearsal; those run beside the flow, off the longest path.
