20: Hold buffer recovery on the routed levels, and a timing ECO by query
========================================================================

Runs t13 (the recovery ahead of the slice's slew ECO, stopped after the
slice) and t13b (both levels, from the slice's clock tree to the top's
final database, with the recovery after that ECO, at a363c75). Both are
built at 4 threads. Figures are the flow's own unless they are named as
flat timing. No sign-off was run on these layouts.

Cause
-----

The hold repairs behind the clock tree and in the shift hold stage pad
paths on estimated wires, with the margins of the stage they run in. After
routing, many of those paths have more hold slack than the margin, and no
stage took the buffers out again. The top's earlier hold buffer ECO took
out only the buffers on paths under 10 ps of setup (195 on t12b), in func
and shift only. The traced estimate in run record "Input port registers
clocked ahead of the mean" put the surplus at 6,568 to 8,835 top buffers
with an 8 ps margin.

The recovery stage
------------------

``flow/hold_recover.tcl`` reads the routed level with func, mbist and shift
at the slow and fast corners in one session (``flow/read_modes.tcl``),
extracts every net, and reads the modes again on the extracted wires, since
their port delays count from the mean clock arrival. It traces the worst
hold path over all six scenes through every hold buffer (the cells that the
repairs named ``hold*``) and chooses buffers with the least delay first. A
buffer is chosen where every traced path through it keeps
``route(hold_margin)`` plus ``route(recover_guard)`` (1 ps), less the delays
of the buffers already chosen on that path.

The chosen buffers are taken out in a trial of the router, the joined nets
are routed and every net extracted exactly, and every scene is timed. A new
hold or setup miss names the removed buffers on its path; for hold, those
with the largest delays are put back until they cover what the path lacks.
The trial is then taken back and tried again without them. Each pass
chooses again on the wires that the last one left, until a pass finds fewer
than 20 buffers. The stage prints the buffers removed and put back, and
fails on a miss that no removed buffer explains.

Two cases needed care:

- ``remove_buffers`` keeps a buffer whose load is a kept port buffer (155
  chosen on each level). Its loads now move to its input net by hand, with
  the keep flag lifted for the move only.
- A slice endpoint 0.02 ps over the setup margin ended 0.03 ps under it,
  and another that was under the margin lost 0.7 ps, with no removed buffer
  on either path; the rerouted nets beside them moved them. An endpoint
  within ``route(recover_tolerance)`` (1 ps) of a margin, or under it, may
  lose that much. A selective extraction moved such paths by up to 8 ps, so
  the trials extract every net exactly.

On t13 the slice's slew ECO, which moves cells on paths under 8 ps of setup
to faster flavours, ran after the recovery and took the slice's hold at FF
from 8.4 to 4.0 ps. The recovery now follows that ECO at the slice. At the
top it replaces the earlier hold buffer ECO, after the shift repair.

.. list-table:: Stage output on t13b
   :header-rows: 1

   * - Level
     - Hold buffers in
     - Chosen, first pass
     - Put back (rounds)
     - Second pass
     - Removed
     - Left
   * - slice
     - 5,144
     - 1,954
     - 6 (2)
     - 5 chosen, under 20, so it stops
     - 1,948
     - 3,196
   * - top
     - 18,454
     - 5,803
     - 16 (3)
     - 46 chosen, none put back
     - 5,833
     - 12,621

The slice's lines from ``build/gw_slice/logs/recover.log``::

    recover: before: func_slow -13.1/16.6 func_fast 76.6/4.8 ... shift_fast 5710.3/3.4 ps (setup/hold)
    recover: pass 1, round 1: 1954 buffers out, 0 kept by the tool, 0 router markers
    recover: pass 1, round 1: 2 new hold misses, 5 new setup misses
    recover: pass 1, round 2: 0 new hold misses, 0 new setup misses
    recover: 1948 hold buffers removed, 6 put back
    recover: after: func_slow -13.0/16.7 func_fast 76.6/4.9 ... shift_fast 5710.3/3.4 ps (setup/hold)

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
     - 1,018
     - 10,007
     - 7,321
   * - scan chains
     - 3,430
     - 2,019
     - 3,851
     - 3,425
   * - input port or input register to register
     - 1
     - 0
     - 2,426
     - 684
   * - register to register
     - 39
     - 21
     - 1,818
     - 930
   * - input register to register
     - 35
     - 0
     - 7
     - 7
   * - slice pin (SRAM pin in the slice) to register or back
     - 351
     - 111
     - 302
     - 245
   * - register to output port
     - 268
     - 27
     - 43
     - 9
   * - total
     - 5,144
     - 3,196
     - 18,454
     - 12,621

The input ports keep most of what is left: the slice's input budgets and
the top's input port registers need the delay on every corner. The scan
chains keep the rest, since their shift hold holds the same 12 ps margin
at the top and 8 ps in the slice.

The timing ECO by query
-----------------------

``flow/eco_timing.tcl`` replaces ``flow/eco_list.tcl`` and the cell list of
``flow/top/eco.txt``. It reads the level as the recovery does, and finds
every endpoint under ``route(setup_margin)`` or ``route(hold_margin)`` in
any scene. The cells on the worst path of each setup miss move to the next
faster flavour, kept port buffers included. Where none can move, a buffer
takes the loads with 30 ps of setup to spare off the busiest net of the
path. Each hold miss gets a buffer ahead of its endpoint. After four rounds
the stage fails while any endpoint stays under a margin.

On the recovered top of HEAD (a scratch run before t13, with the
constraints read before extraction only) it swapped 18 cells and added 2
hold buffers, and took func setup from -7.8 to +10.5 ps. On t13b
the top had no endpoint under either margin, so it changed nothing.
``make eco-broken`` runs it once on t13b's top against an 800 ps setup
margin, and it fails as it should::

    FAILED eco_timing: 31133 endpoints under 800 ps of setup and 5875 under 12 ps of hold remain

At the slice it was tried on t13's slew ECO output only: it took setup from
-12.9 to +6.7 ps and hold from 3.5 to 8.0 ps with 176 swaps, 42 hold
buffers and 16 load buffers, and failed on three ``u_lookup.u_locator``
endpoints at 6.7, 7.9 and 9.2 ps of setup. The slice flow does not run it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t12 slice / t12c top (HEAD)
     - t13b
   * - slice hold buffers
     - 5,144
     - 3,196
   * - top hold buffers
     - 17,805
     - 12,621
   * - slice cells, SRAMs included
     - 48,142
     - 46,194 (48,142 before the stage)
   * - slice standard cell area
     - not read
     - 7,299.2 um² (7,445.1 before the stage)
   * - top cells, slices included
     - 75,360
     - 70,407 (76,240 before the stage)
   * - top standard cell area, slices apart
     - not read
     - 9,496.9 um² (9,953.6 before the stage)
   * - SLVT share, slice / top
     - 9.3% / 13.9%
     - 9.7% / 14.1%
   * - flow, slice final: setup / hold (ps)
     - -6.0 / +8.1
     - -5.9 / -5.2 (constraints read before the parasitics), -13.0 / +4.9 (read after)
   * - flow, top final: setup / hold (ps)
     - not read
     - +14.9 / +12.2
   * - flat timing, worst setup / hold (ps)
     - +6.4 / +2.3
     - +8.4 / +4.9, every mode at SS and FF passing
   * - equivalence, both levels
     - proven
     - proven
   * - routing check, both levels
     - clean
     - clean

The slice's final hold depends on when the constraints are read. The
finish stage reads them before the parasitics, and then counts the output
delays from a register that is at the mean only without wires
(``u_lookup.u_locator.longest_q[51]``): ``rw_data[419]`` reads -5.2 ps of
hold. Read after the parasitics, as sign-off and the recovery read them,
the slice's worst hold is +4.9 ps on a scan input (+4.8 ps before the
stage).

What failed or went unchecked
-----------------------------

- The top keeps 12,621 hold buffers, short of the target of 9,000. Every
  one left has a traced hold path within its delay of the 12 ps margin in
  some mode; the rest of the reduction has to come from fewer buffers
  before routing (input port margins, scan chain order).
- No sign-off ran on t13b. The slice's output port hold, which reads -5.2
  ps in the finish stage's own timing, is the first figure to check there.
- The slice does not run the timing ECO, which misses three setup
  endpoints on it.
