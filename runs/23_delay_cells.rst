23: Hold buffers with the kit's delay cells, and the slice's hold ECO
=====================================================================

Runs t16 and t17 build both levels from synthesis to GDS from an empty
build folder at 8 threads, with every stage of the flow since run records
"Flow timing against sign-off's", "Scan chains along the clock tree and hold
buffers at their cause" and "Hold buffer recovery on the routed levels, and
a timing ECO by query". t16 is commit 47c0287 (aee271c and b2ceb7a change
only records and counting targets). t17 is commit 657f792, which adds the
slice's hold ECO and the kit's delay cells in the top's hold repairs. t18 is
commit 3c6be6d, whose top times its timing ECO on OpenROAD's extraction;
its slice is t17's, byte for byte. t17 and t18 were restaged from t16's
build folder, each stage redone where its inputs had changed. Figures are
the flow's own unless they are named as sign-off's or flat timing's.

t16: the slice misses hold in sign-off
---------------------------------------

A whole sign-off of t16's slice failed one check, slack, at FF in func, mbist
and shift::

    fail hold/func/FF: -0.000446 ns (at least 0), u_aligner.src_words_c[21]$_DFF_P_/QN to u_aligner.src_fold_b[5]$_DFF_P_/SI; 1 of 21673 endpoints miss, by 0.000446 ns in all

Its top's sign-off was stopped once the slice's miss was known. The path is a
scan hop between registers behind two clock gates, ``u_aligner.u_stage_c_gate``
and ``u_stage_b_gate``, through one hold buffer. The flow's stages read it at
+5.9 ps: under the slice's 8 ps routing margin already before the recovery,
which keeps the misses it did not make (it lost 0.11 ps beside its path).
The stages time on the layout tool's own extraction; sign-off and ``make
correlate`` (one corner a session, on OpenROAD's extraction) read it at
-0.4 ps and -0.5 ps. The whole gap is in the capture clock:

.. list-table:: The capture clock of ``u_aligner.src_fold_b[5]`` at FF (ps)
   :header-rows: 1

   * - Stage of the clock path
     - Flow's stages
     - Sign-off
   * - ``clkbuf_2_1__f_u_aligner__00475_``
     - 29.6
     - 32.5
   * - ``clkbuf_leaf_11_u_aligner__00475_``
     - 35.6
     - 37.7
   * - arrival at the register
     - 167.2
     - 172.3

The loads on those nets agree within 0.3 fF (24.4 against 24.7 fF, 12.2
against 11.8 fF), so the two extractions part on the clock wires'
resistance, not their capacitance; this was not traced further.

On t16 the scan enable repair and the slew ECO ran after the repairs on
routed wires and left 31 of the slice's endpoints under its 8 ps hold
margin, which no later stage of the slice mended (the recovery reads them
as misses it did not make). The slice now runs the timing ECO after the
recovery, for hold alone (``route(eco_checks)``): it put 34 buffers ahead of
those endpoints in two rounds, and the flow's worst hold at FF went from
3.8 to 8.0 ps. Setup stays with the repairs, since the flow reads the
slice's output ports' setup up to 26 ps below sign-off's (below, and run
record "Flow timing against sign-off's").

t16: the top's hold buffers
---------------------------

t16's top entered the recovery with 14,009 hold buffers and left it with
10,194 (3,815 taken out, 29 put back), above the target of 9,000. The
buffers that stay are BUFx4 (6,442) and BUFx2 (3,749) of the RVT flavour;
on the header data paths they give 43.7 ps at the median where a zero
slack at FF asks for 20.3 ps and the margin for 12 more (``make
input-hold``). Taking one more buffer out of most of those paths would
drop them under the margin: the surplus is smaller than one buffer.

t17: the kit's delay cells for hold
-----------------------------------

The kit's HB cells give two to three times a buffer's delay in the same
area. From the FF Liberty of the RVT flavour, rising, at 10 ps of input
slew:

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um²)
     - Delay into 2.88 fF (ps)
   * - BUFx2_ASAP7_75t_R
     - 0.073
     - 16.7
   * - BUFx4_ASAP7_75t_R
     - 0.102
     - 19.5
   * - HB3xp67_ASAP7_75t_R
     - 0.087
     - 40.0
   * - HB4xp67_ASAP7_75t_R
     - 0.102
     - 49.3

The project's list of cells that the flow may not use (``*xp*``, from the
platform) bars them. The top's hold repairs behind the tree and in shift
now lift that bar for HB2xp67, HB3xp67 and HB4xp67 of the RVT flavour
during the hold repair alone (``cts(hold_cells)`` in
``flow/top/route_settings.tcl``), and set it again after it, so no setup
repair or later stage adds one. The repairs on routed wires and the timing
ECO still add buffers.

.. list-table:: Hold buffers that each top stage added or took out (the repairs' logs)
   :header-rows: 1

   * - Stage
     - t16
     - t17
   * - clock tree stage, setup and hold repair
     - 892 and 7,280
     - 28 and 8,641
   * - shift hold stage
     - 5,151
     - 1,006
   * - repairs on routed wires, func and shift
     - 310 and 416
     - 94 and 6
   * - recovery: taken out, put back
     - 3,815, 29
     - 1,844, 70
   * - timing ECO
     - 1
     - 0
   * - final
     - 10,195
     - 7,931

With the delay cells the hold repair behind the tree found more endpoints
under its margin on t17 (5,041 against 4,066; t17's slice views differ from
t16's by the slice's hold ECO) and still added more cells than t16, but the
shift hold stage and the routed repairs found far fewer paths left short.
A trial with t16's slice and the same settings added 3,431 cells behind the
tree and 3,695 in shift, and ended at 5,909 after the recovery: the count
moves by some thousands with the slice's views, and stays under 9,000 in
both.

Hold buffers by class
---------------------

``make hold-classes`` counts the repairs' ``hold*`` cells and the timing
ECO's ``eco_hold*`` cells of each level by where they sit, on the recovery's
input and on the final database (``scripts/ports/hold_classes.sh``). At the
slice, "slice pin" counts the SRAM pins. 3372ccf is the layout of the last
whole sign-off (t12 and t12c), rebuilt here from its commit at 8 threads
and counted with the same script.

.. list-table:: Slice hold buffers, before and after the recovery
   :header-rows: 1

   * - Class
     - 3372ccf
     - t16 before
     - t16 after
     - t17 before
     - t17 after
   * - scan chains (a flop's scan input)
     - 3,430
     - 3,433
     - 1,806
     - 3,433
     - 1,813
   * - input port to register
     - 1,020
     - 1,020
     - 1,010
     - 1,020
     - 1,037
   * - slice pin (SRAM pin) to register or back
     - 351
     - 351
     - 100
     - 351
     - 100
   * - register to output port
     - 268
     - 268
     - 19
     - 268
     - 19
   * - register to register
     - 39
     - 39
     - 20
     - 39
     - 20
   * - input register to register
     - 35
     - 35
     - 0
     - 35
     - 0
   * - input port or input register to register
     - 1
     - 1
     - 0
     - 1
     - 0
   * - total
     - 5,144
     - 5,147
     - 2,955
     - 5,147
     - 2,989
   * - their cell area (um²)
     - 407.2
     - not counted
     - 243.4
     - not counted
     - 245.9

.. list-table:: Top hold buffers, before and after the recovery
   :header-rows: 1

   * - Class
     - 3372ccf
     - t16 before
     - t16 after
     - t17 before
     - t17 after
   * - input port to register
     - 8,912
     - 9,874
     - 7,991
     - 5,834
     - 5,135
   * - input port or input register to register
     - 2,829
     - 1,241
     - 410
     - 1,954
     - 1,371
   * - register to register
     - 2,045
     - 2,125
     - 1,248
     - 889
     - 525
   * - scan chains (a flop's scan input)
     - 3,751
     - 518
     - 454
     - 593
     - 580
   * - slice pin to register or back
     - 120
     - 125
     - 64
     - 443
     - 307
   * - register to output port
     - 148
     - 126
     - 27
     - 56
     - 8
   * - input register to register
     - 0
     - 0
     - 0
     - 6
     - 5
   * - total
     - 17,805
     - 14,009
     - 10,194, and one ECO buffer
     - 9,775
     - 7,931
   * - their cell area (um²)
     - 1,549.9
     - not counted
     - 931.1
     - not counted
     - 670.7

"Before" is the recovery's input (the slice after its slew ECO, the top
after its shift repair), "after" the final database; for 3372ccf both are
its final database, since it had no recovery. t17's slice after the recovery
counts the 34 buffers of its hold ECO. t17's top keeps 710 BUFx2, 19 BUFx4,
1,917 HB2xp67, 4,260 HB3xp67 and 1,025 HB4xp67 cells, all RVT; t16's kept
3,752 BUFx2 and 6,443 BUFx4.

The scan chain class at the top fell from 3,751 to a few hundred with the
chains wired along the clock tree (run record "Scan chains along the clock
tree and hold buffers at their cause"). The delay cells took the top's
input port classes from 8,401 to 6,506 after the recovery, against t16, and
the register classes from 1,248 to 525.

Input port paths at FF
----------------------

``make input-hold`` times the top's final database at FF in func and shift
with the wires read before the constraints, as sign-off reads them, and
gives each input class's hold against what its hold buffers give ("needed"
is the delay that a zero slack asks for, in the worse mode of the two;
"surplus" is the least slack over both modes).

.. list-table:: Top input port paths at FF on t17's final database (t16 in brackets)
   :header-rows: 1

   * - Class
     - Endpoints
     - Given by hold buffers, median (ps)
     - Needed, median and 95% (ps)
     - Surplus, least, 5% and median (ps)
   * - header data
     - 4,096
     - 53.9 (43.7)
     - 24.0, 35.6 (20.3, 33.5)
     - 7.7, 11.6, 26.8 (10.1, 12.2, 20.0)
   * - header valid and last
     - 64
     - 0.0 (26.1)
     - -17.8, 25.7 (-4.2, 27.3)
     - 12.0, 14.7, 21.3 (11.4, 14.9, 23.4)
   * - rewrite ready
     - 120
     - 0.0 (0.0)
     - -34.3, -14.1 (-31.6, -8.8)
     - 17.1, 27.5, 46.8 (17.6, 24.8, 34.8)
   * - pass-through
     - 600
     - 55.6 (45.3)
     - 29.9, 37.0 (26.2, 29.8)
     - 8.5, 12.9, 25.5 (10.5, 12.1, 19.8)

The clock plan stays as it is: its input port registers sit up to 27.8 ps
ahead of the mean at SS (run record "Scan chains along the clock tree and
hold buffers at their cause") against sign-off's window of 37 ps, and a
shift of the plan moves every path of a class, its worst with it. The
routing margin of 12 ps stands for flat timing's mean over both levels,
about 11 ps after the spine's own. Most header paths keep one delay cell
more than a zero slack at FF needs, since the surplus left is smaller than
the cell.

Sign-off, flat timing and power
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on t17 from 16:33. The slice's
run passed in 1,085 s. The top's run was stopped after 13,300 s, with its
slack check failed and routing, clocks, exceptions, constrained, sdc,
levels, goals, faults and record not yet reported, to free the machine's
memory (47 GB in use) for CI's rehearsal and t18's slack check; it wrote
no figures, so its power and IR drop are not known. Of the 24 other
checks that it reported, 22 passed (power and ir among them) and two had
nothing to judge (frozen, antenna).

.. list-table::
   :header-rows: 1

   * - Figure
     - 3372ccf (t12, t12c)
     - t17
     - t18
   * - slice sign-off
     - PASS
     - PASS, 28 checks, 1,085 s
     - t17's slice
   * - slice setup / hold, sign-off (ps)
     - +9.4 / +2.0
     - +12.1 / +2.6
     - t17's slice
   * - slice power_mw / leakage_power_mw
     - 85.08 / 1.65
     - 85.07 / 1.66
     - t17's slice
   * - top sign-off
     - PASS
     - FAIL (slack); stopped with 9 checks unreported
     - slack alone: PASS, 54 of 54 items, 3,730 s
   * - top setup / hold, sign-off (ps)
     - +4.9 / +2.3
     - -1.4 / +6.5
     - +11.7 / +12.0
   * - top power_mw / leakage_power_mw
     - 368.7 / 0.20
     - passed, not recorded
     - not run
   * - flat timing, worst setup / hold (ps)
     - +6.4 / +2.3
     - +1.7 / +2.6
     - +11.2 / +2.6
   * - top hold buffers
     - 17,805
     - 7,931
     - 8,505
   * - slice hold buffers
     - 5,144
     - 2,989
     - 2,989

t17's top missed setup at SS in func and mbist by 1.4 ps on one path, the
slice pin ``u_slice0/rw_data[693]`` to ``u_north0.out_payload[693]``, and
flat timing read the same path at +1.7 ps. Sign-off loads that pin with
30.1 fF, most of it the wire to the spine's first buffer, and the slice's
timing view gives 385.2 ps to the pin. The top's stages read the path at
+10.2 ps on the layout tool's extraction, which prices the spine's long
M7 wires under OpenROAD's (run record "Flow timing against sign-off's"),
so no stage acted on it.

t18: the top's timing ECO on sign-off's extraction
--------------------------------------------------

``flow/eco_timing.tcl`` now writes the layout's DEF and LEF and reads
OpenROAD's extraction of it, as ``finish.tcl`` does, when the level sets
``route(eco_extraction)`` to ``signoff`` (the top does), and again after
each round's routed trial. On t18's top it read, before its first round::

    eco: before: func_slow -1.6/31.4 func_fast 186.0/8.4 mbist_slow -1.6/31.4 mbist_fast 186.0/8.4 shift_slow 5200.3/15.2 shift_fast 5545.3/5.9 ps (setup/hold)
    eco: round 1, 17 endpoints under 10 ps of setup, 560 under 12 ps of hold

where the layout tool's extraction had read +10.2 ps of setup and 12.0 ps
of hold. In four rounds it moved 46 cells to faster flavours and put 574
hold buffers (BUFx2) ahead of endpoints, and ended at 11.3 ps of setup and
12.0 ps of hold. One of those endpoints was an output port, whose kept port
buffer refused the new buffer until its keep flag was lifted for the edit
(3c6be6d). Both levels' netlists of t18 are proven equal to the RTL, and
flat timing passes every mode at SS and FF with setup +11.2 ps and hold
+2.6 ps; the worst hold is the slice's own scan hop into
``u_aligner.ports_fold_b[2]``, as in the slice's sign-off.

Flow timing against sign-off's
------------------------------

``make correlate`` on t17's slice against its whole sign-off, and on
t18's top against its slack check (the 100 worst setup and hold endpoints
of each mode and corner by sign-off's slack, the flow timed one mode and
corner a session on the finished level's OpenROAD extraction):

.. list-table:: Endpoints within 5 ps of sign-off's slack, of 100 each
   :header-rows: 1

   * - Mode and corner
     - Slice setup
     - Slice hold
     - Top setup
     - Top hold
   * - func SS
     - 97
     - 100
     - 100
     - 100
   * - func FF
     - 30
     - 100
     - 100
     - 100
   * - mbist SS
     - 97
     - 100
     - 100
     - 100
   * - mbist FF
     - 30
     - 100
     - 100
     - 100
   * - shift SS
     - 100
     - 100
     - 95
     - 100
   * - shift FF
     - 100
     - 100
     - 100
     - 100
   * - all
     - 1,054 of 1,200 (87.8%)
     - 
     - 1,195 of 1,200 (99.6%)
     - 

On the slice every endpoint outside 5 ps is an output port's setup
(``rw_data``, ``rw_reason``, ``rw_strip``, ``rw_punt``, ``rw_valid``,
``bist_fail``): 70 of the 100 worst at FF in func and mbist, 3 at SS, with
the flow up to 27.9 ps under sign-off, as run record "Flow timing against
sign-off's" found for the output delay's reference edge. Hold agrees within
0.1 ps on every endpoint at both corners, shift's SS hold within 1.7 ps.
At the top 1,195 of 1,200 agree (99.6%). The five others are shift setup
at SS, with thousands of ps to spare, up to 45.6 ps apart. The flow and
sign-off count shift's port delays at SS from different reference registers
(named in ``build/correlate/ermenek_gw.summary.txt``); whether that is the
whole cause was not traced.

The stages before fill do not time this way: they read the layout tool's
extraction, which the trials of the recovery and the ECO need. On t16 that
put a slice clock branch about 5 ps early (above), and on t17 it read the
top's worst setup path 11.6 ps better than sign-off. The slice's hold ECO
and the top's ECO on OpenROAD's extraction now stand between those stages
and fill.

Attempts on the top's 9,000 hold buffers
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Top hold buffers
     - Record
   * - Recovery of the buffers that the routed wires no longer need (v3)
     - 12,794
     - "Hold buffer recovery on the routed levels, and a timing ECO by query"
   * - Chains along the clock tree, pre-route margins of 4 and 8 ps (t15)
     - 12,793
     - "Scan chains along the clock tree and hold buffers at their cause"
   * - Both, with every routed repair extracting exactly (t16)
     - 10,194, and one ECO buffer
     - this record
   * - The kit's delay cells in the hold repairs before routing (t17)
     - 7,931
     - this record
   * - t17 with the top's timing ECO on sign-off's extraction (t18)
     - 8,505
     - this record

What failed or went unchecked
-----------------------------

- The stages between routing and fill time on the layout tool's
  extraction, which read a slice clock branch about 5 ps earlier than
  sign-off's; the slice's 8 ps hold margin and its hold ECO cover it, and
  the cause in the two extractors was not traced further.
- t18's top has been through sign-off's slack check alone. Its other
  checks ran on t17 (above), whose top differs from t18's by the ECO's 46
  swaps and 574 buffers; the whole sign-off of t18 and the release run
  are still to be made, and runs/signoff.csv still holds 3372ccf's figures.
- t18's top power and IR drop were not measured; t17's are given.
- The own checks' IR sum ran on t17 only; the other own checks, flat
  timing, equivalence and both simulations ran on t18.
- The flow's final timing agrees with sign-off's within 5 ps on 87.8% of
  the slice's worst endpoints, short of the aim of 95%; every miss is an
  output port's setup (60 to 70 of the 100 worst in func and mbist at FF),
  where the layout tool counts the output delay from the reference
  register's early arrival (run record "Flow timing against sign-off's").
- The slice's timing ECO does not mend setup, and the slice's flow setup
  reads -10.0 ps where sign-off reads +12.1 ps.
- The top's hold ECO on sign-off's extraction added 574 buffers to the 12 ps
  margin; the recovery ran before it, on the layout tool's extraction, and
  its choice was not repeated on sign-off's.
- A chain trace of the scan shift simulation followed buffers and inverters
  only, and failed on t18's top at a delay cell on a chain (fe2c955 lets it
  follow them).
