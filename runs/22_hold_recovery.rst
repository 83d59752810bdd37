22: Hold buffer recovery on the routed levels, and a timing ECO by query
========================================================================

Run v3 builds both levels from the slice's clock tree to the top's final
database, the slice at 10ce891 and the top at 4346df2 (the commits between
change only top stages), at 4 threads. Runs v1 and v2 were earlier states of
the same stages and are named below where they taught something. Figures
are the flow's own unless they are named as flat timing. No sign-off was
run on these layouts.

Cause
-----

The hold repairs behind the clock tree and in the shift hold stage pad
paths on estimated wires. After routing, many of those paths have more
hold slack than the margin, and no stage took the buffers out again. The
top's earlier hold buffer ECO took out only the buffers on paths under 10
ps of setup (195 on t12b), in func and shift only. The traced estimate in
run record "Input port registers clocked ahead of the mean" put the surplus
at 6,568 to 8,835 top buffers with an 8 ps margin.

The recovery stage
------------------

``flow/hold_recover.tcl`` reads the routed level with func, mbist and shift
at the slow and fast corners in one session (``flow/read_modes.tcl``) and
extracts every net. It traces the worst hold path over all six scenes
through every hold buffer (the cells that the repairs named ``hold*``) and
chooses buffers with the least delay first. A buffer is chosen where every
traced path through it keeps ``route(hold_margin)``, less the delays of the
buffers already chosen on that path.

The chosen buffers are taken out in a trial of the router, the joined nets
are routed and every net extracted exactly, and every scene is timed. A
miss is an endpoint under a margin that was above it, or one that lost
slack where it was under the margin already. Each miss puts back the
removed buffers on its path (for hold, the largest delays first, until
they cover what the path lacks), the trial is taken back, and the round is
tried again without them. Each pass chooses again on the wires that the
last one left, until a pass finds fewer than 20 buffers. The stage prints
the buffers removed and put back, and fails on a miss that it cannot
explain.

Four cases needed care:

- ``remove_buffers`` keeps a buffer whose load is a kept port buffer (155
  chosen on each level of v2). Its loads now move to its input net by
  hand, with the keep flag lifted for the move only.
- The router moves wires beside the nets it routes. A miss with no removed
  buffer on its path is taken for that, and stands if it lost less than
  ``route(recover_tolerance)`` (1 ps; the most seen was 0.26 ps on the
  slice). Beyond that it puts back the removed buffers within
  ``route(recover_reach)`` (20 um) of its start and end registers. On v3
  a rerouted clock wire took 47 scan inputs of ``u_south3`` up to 4.3 ps
  under the margin in the third round; 1,347 buffers went back, and the
  next pass took 881 of the region's buffers out again.
- A selective extraction moved untouched slice paths by up to 8 ps, so the
  trials extract every net exactly.
- The modes are read before the wires, as the flow's other stages read
  them. The port delays count from the register nearest the mean clock
  arrival, and which register that is depends on the parasitics: read
  after extraction, as sign-off reads them, a top of this series showed
  shift hold at FF of 2.1 ps where the repairs saw 12.0 ps, and the slice's
  output port hold differed by 10 ps.

On v1 the slice's slew ECO, which moves cells on paths under 8 ps of
setup to faster flavours, ran after the recovery and took 4.4 ps of the
slice's hold at FF. The recovery now follows that ECO at the slice. At the
top it replaces the earlier hold buffer ECO, after the shift repair.

.. list-table:: Stage output on v3
   :header-rows: 1

   * - Level
     - Hold buffers in
     - Chosen, first pass
     - Put back
     - Removed
     - Left
   * - slice
     - 5,144
     - 2,300
     - 14 in one round
     - 2,286
     - 2,858
   * - top
     - 18,480
     - 6,184
     - 1,386 in four rounds, 1,347 of them near the rerouted clock wire
     - 5,686 in two passes (the second took 881)
     - 12,794

The slice's lines from ``build/gw_slice/logs/recover.log``::

    recover: before: func_slow -5.9/16.6 func_fast 86.6/4.8 ... shift_fast 5696.8/4.8 ps (setup/hold)
    recover: pass 1, round 1: 2300 buffers out, 0 kept by the tool, 0 router markers
    recover: pass 1, round 1: 12 new hold misses, 16 new setup misses
    recover: pass 1, round 2: 2 new hold misses, 9 new setup misses
    recover: 2286 hold buffers removed, 14 put back, 11 endpoints within 1 ps of their margin moved by the nets beside them
    recover: after: func_slow -5.9/16.7 func_fast 86.6/4.9 ... shift_fast 5696.8/4.9 ps (setup/hold)

The slice's worst hold (4.8 ps at FF) and its setup (-5.9 ps) were under
the margins before the stage, and the stage keeps them.

Hold buffers by class
---------------------

Counted by ``scripts/ports/hold_classes.sh`` on the stage's input and on the
final database. At the slice, the class "slice pin" counts the SRAM pins,
which are the slice's blocks.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - input port to register
     - 1,020
     - 777
     - 10,295
     - 7,094
   * - scan chains
     - 3,430
     - 1,801
     - 3,942
     - 3,215
   * - input port or input register to register
     - 1
     - 0
     - 1,705
     - 836
   * - register to register
     - 39
     - 20
     - 2,166
     - 1,476
   * - input register to register
     - 35
     - 0
     - 3
     - 3
   * - slice pin (SRAM pin in the slice) to register or back
     - 351
     - 100
     - 244
     - 117
   * - register to output port
     - 268
     - 160
     - 125
     - 53
   * - total
     - 5,144
     - 2,858
     - 18,480
     - 12,794

The top's timing ECO adds one more buffer after the stage
(``eco_hold*``, not counted here).

The input ports keep most of what is left: the slice's input budgets and
the top's input port registers need the delay at every corner. The scan
chains keep most of the rest, since shift hold keeps the same margin.

The timing ECO by query
-----------------------

``flow/eco_timing.tcl`` replaces ``flow/eco_list.tcl`` and the cell list of
``flow/top/eco.txt``. It reads the level as the recovery does, and finds
every endpoint under ``route(setup_margin)`` or ``route(hold_margin)`` in
any scene. The cells on the worst path of each setup miss move to the next
faster flavour, kept port buffers included. Where none can move, a buffer
takes the loads with 30 ps of setup to spare off the busiest net of the
path. Each hold miss gets a buffer ahead of its endpoint, or ahead of the
port buffer of an output port. After four rounds the stage fails while any
endpoint stays under a margin.

The top keeps its data outputs (``rw*``, ``pass_out*``, ``hdr*_ready``) at
``route(eco_output_margin)`` (35 ps) of setup, since flat timing counts the
output budgets from the mean over every register, the slices' too. On v3
that mean sat 25 ps earlier than the top's own: ``rw0_data[150]`` read
+13.2 ps at the top and -12.0 ps flat, the only flat miss, until the ECO
swapped three cells on it. The ECO also put one buffer ahead of a scan
input that the recovery had left 0.01 ps under the margin (within the
tolerance).

``make eco-broken`` runs it once on the top against an 800 ps setup
margin, and it fails as it should (on v3's top)::

    FAILED eco_timing: 31133 endpoints under 800 ps of setup and 4702 under 12 ps of hold remain

At the slice it was tried on v1's slew ECO output only: it took setup from
-12.9 to +6.7 ps and hold from 3.5 to 8.0 ps with 176 swaps, 42 hold
buffers and 16 load buffers, and failed on three ``u_lookup.u_locator``
endpoints at 6.7, 7.9 and 9.2 ps of setup. The slice flow does not run it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage (v3)
     - v3 final
   * - slice hold buffers
     - 5,144
     - 2,858
   * - top hold buffers
     - 18,480
     - 12,794, and one from the timing ECO
   * - slice cells, SRAMs included
     - 48,142
     - 45,856
   * - slice standard cell area
     - 7,445.1 um²
     - 7,275.7 um²
   * - top cells, slices included
     - 75,728
     - 70,043
   * - top standard cell area, slices apart
     - 9,945.7 um²
     - 9,500.0 um²
   * - SLVT share, slice / top
     - 9.3% / 13.9%
     - 9.8% / 14.7%
   * - flow, slice: setup / hold (ps)
     - -5.9 / +4.8
     - -5.9 / +4.9
   * - flow, top: setup / hold (ps)
     - -20.4 / +12.0
     - +13.8 / +12.0
   * - flat timing, worst setup / hold (ps)
     - not run (HEAD's layouts: +6.4 / +2.3)
     - +8.4 / +4.9, every mode at SS and FF passing
   * - equivalence, both levels
     - not run
     - proven
   * - routing check, SLVT check, utilization (62 to 69% allowed)
     - not run
     - pass, pass, 63.7%

The top's setup before the stage (-20.4 ps on ``rw0_data[150]``) came from
the top's repairs; the slew ECO moved the port path's inverter to LVT
before the timing ECO. The slice's setup miss (-5.9 ps on ``rw_data[693]``)
stands as the repairs left it. For comparison, HEAD's layouts (t12 and
t12c) had 5,144 and 17,805 hold buffers.

What failed or went unchecked
-----------------------------

- The top keeps 12,794 hold buffers, short of the target of 9,000. Every
  one left has a traced hold path that its removal would take under the
  12 ps margin in some mode; the rest of the reduction has to come from
  fewer buffers before routing (input port margins, scan chain order).
- No sign-off ran on v3. Sign-off reads the constraints after
  extraction, where the port paths can differ from the flow's timing by
  10 ps (above).
- The slice does not run the timing ECO, which misses three setup
  endpoints on it.
- Putting back every removed buffer within 20 um of a miss's registers is
  coarse; a smaller reach may keep more of them out.
