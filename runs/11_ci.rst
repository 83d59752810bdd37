11: CI in about half an hour
============================

The CI rehearsal of 6a62f13 (record "Slew ECO, shift hold at the top, and
the time of CI", section "The time of CI") took 8,485 s of the 10,800 s
that a landing allows. The flow itself was quick (slice 208 s, top 686 s).
Two sign-off runs of the routed top, side by side, took the rest:
``--only slack,sdc,constrained`` (top_timing, 7,361 s) and
``--only placement,macros,grid,routing`` (top_layout, 2,698 s).

Why the top's sign-off runs are slow
------------------------------------

The log folder of that top_layout run gives each tool run's start and end.
No two of them overlap::

    export of the database          79 s
    placement survey               118 s
    routing shapes                 135 s
    grid, VDD                      300 s
    grid, VSS                      283 s
    placement legality              17 s
    routing, 17 um tiles, 8 strips 716 s
    routing, 21.3 um tiles, 8 strips 773 s
    macros                          13 s

Every run reads the whole final database: 0.9 GB, with 3,675,814
components, of which 3,588,647 are fill (``Number of components:
3675814`` in each tile log). Sign-off sizes each tool run's memory from
the database, and at the top's size it starts them one at a time. The
routing check runs the router's checker in eight strips, each reading the
whole database, and runs all eight again at a second tile size whenever
the first reports markers (``MARKERS 8`` in the first 17 um strip, none
of which the second tile size confirmed). The check of each supply net is one
single-threaded ``check_power_grid`` on the whole database. The timing run
is slow for the same reason: nine timing runs of 242 to 282 s and three
constraint audits of 1,538 to 1,626 s, one after another.

The macro check needs the grid check's runs, since it asks whether each
slice's supply pins reach the grid, so the placement, macro and grid
checks cost about 15 minutes together, whichever of them runs.

Where each gate now comes from
------------------------------

The top's timing run and its routing check leave CI and stay in
``make signoff``. The other gates come from these sources:

.. list-table::
   :header-rows: 1

   * - Gate
     - Slice
     - Top
   * - unconstrained endpoint, unmatched constraint
     - early run on the placed DEF, and sign-off's sdc and constrained on
       the routed slice
     - early run on the placed DEF, with the slice's timing views
   * - illegal macro, unconnected supply
     - sign-off's macros and grid
     - sign-off's macros and grid
   * - unrouted net, router marker
     - sign-off's routing, and the routing check
     - the routing check
   * - negative slack not in signoff/pending
     - sign-off's slack, and flat timing
     - flat timing, every mode at SS and FF on extracted wires

The early run holds the SDC to the same audits as sign-off's sdc,
constrained and exceptions, in every mode and corner, with ideal clocks.
At the top it reads the slice's Liberty views, so paths into and out of
the slices are judged. It found the 576 unconstrained endpoints behind the
rewrite's tied bits when they appeared (record "Sign-off early check of
the placed levels").

The routing check (``make check-routing-slice``, ``check-routing-top``)
reads a level's final database and fails on a signal net without wires, on
any marker of the router's rule checker over the whole level, and on any
open or dead end that the router's wire trace finds. It takes about 5 s
at the top, where the tool runs of sign-off's routing check took 27
minutes. It counts 81,113 signal nets at the top, as many as sign-off's
checker reads back.

Flat timing (``make check-flat``) runs both levels flat in each mode at SS
and FF, on the final netlists and SPEF, in about a minute for all six. A
negative slack passes only when signoff/pending lists it, under the
check's own key (``flat_timing_func_slow``) or under sign-off's slack check
of either level for that mode and corner (``ermenek_gw:slack:setup/func/SS``),
so a miss that is pending for sign-off stays pending in CI.

Each new failure was seen on a bad input (``make own-checks-broken``)::

    FAILED flat_timing_func_slow: setup -366.7 ps, hold 29.3 ps; negative setup slack,
      and tests/cases/checks/no_pending has no row flat_timing_func_slow nor a row of
      sign-off's slack check for it
    FAILED routing: gw_slice unrouted nets 1, wiring faults 1
    FAILED routing: gw_slice router markers 2, wiring faults 1

The bad inputs are 400 ps more setup uncertainty on the core clock, and
copies of the slice's final database with one net's wires taken away and
with a stray 20 um M3 wire over an SRAM. The routing check also fails when
its database is missing. By hand, the same negative slack passed with a
pending row ``ermenek_gw:slack:setup/*/SS`` and failed with only a hold
row.

Other changes: each sign-off run in CI gets four cores (``-j 4``), the
slice's layout run eight, since each of its routing tiles takes four. The
function runs go beside the flow, the slice's first, then the top's.

Rehearsal
---------

Two rehearsals ran on a clean clone with an empty home folder and an empty
``build/``. Both passed every step. The first, at 2111008, ran both
function runs side by side and took 2,415 s. A whole sign-off of the top
shared the machine (load average 20 to 30), and the rehearsal's processes
reached 21.7 GB. The slice's layout run then took 2,131 s on four cores.
The second, at 23683d6, is the one in the table::

    CI top_layout: passed in 867 s
    20 passed, 0 failed
    real 1696.85

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - After (s)
   * - slice_function
     - 228
     - 478, beside the flow
   * - top_function
     - 647
     - 851, after slice_function
   * - slice_place, slice_route, slice_equiv
     - 71, 126, 11
     - 33, 104, 13
   * - slice_early
     - 185
     - 371
   * - slice_layout
     - 769
     - 869
   * - slice_routing
     - not run
     - 1
   * - top_place
     - 105
     - 113
   * - top_early
     - 253
     - 330
   * - top_route
     - 581
     - 564
   * - top_equiv
     - 12
     - 13
   * - top_routing
     - not run
     - 4
   * - flat_timing
     - not run
     - 55
   * - top_layout
     - 2,698
     - 867 (placement, macros, grid)
   * - top_timing
     - 7,361
     - not run
   * - whole run
     - 8,485
     - 1,697

The longest path is now the flow (about 830 s) and the top's layout run
(867 s), of which the two grid runs are 554 s. The rehearsal's processes
peaked at 19.6 GB (proportional set size, 19.9 GB resident), while the
top's route ran beside the slice's layout run, the early run of the top and
the top's function run. A whole sign-off of the top shared the machine,
with a load average of 11 to 15.

Flat timing of the rehearsal's build equals that of run t5::

    PASSED flat_timing_func_slow: setup 11.3 ps, hold 29.3 ps
    PASSED flat_timing_func_fast: setup 179.7 ps, hold 8.9 ps
    PASSED flat_timing_shift_slow: setup 5224.8 ps, hold 9.5 ps
    PASSED flat_timing_shift_fast: setup 5537.4 ps, hold 8.9 ps

What CI no longer checks
------------------------

At the top, CI no longer runs sign-off's slack, sdc, constrained and
routing checks on the routed layout. These remain in ``make signoff``:

- slack at the top as sign-off times it, with the slice by its Liberty
  views. Flat timing reads the timer's worst setup and hold slack, and
  leaves out pulse width.
- the constraint audits with propagated clocks, which alone judge clock
  latencies, reference pins and what a port delay counts from. The early
  run audits the same SDC with ideal clocks.
- the trace of every wire, via, pin and fill shape for shorts and for wires
  outside the die, and the rule check of the wires as written to DEF. The
  routing check uses the router's checker and wire trace on the database.

Neither rehearsal compared the lock: the clone had no lock folder beside
it, so ``signoff lock`` and the lock items of the function runs were N/A,
as in the rehearsal of 6a62f13. Times were taken on a shared machine, so
a CI run alone should be no slower.

A third rehearsal, on a clean clone of 8f5f434 after the hand-off, bench,
placement-timing and top-grid changes were merged, passed all 20 steps in
28 minutes 36 seconds (1,716 s), with the top's whole sign-off and a
slice's whole sign-off on the machine beside it. Its longest steps were
top_layout (981 s), top_function (876 s), slice_layout (853 s) and
top_route (534 s). Its lock check again had no lock folder beside the
clone.

A fourth rehearsal, on a clean clone of f02a0c5 with the whole sign-off
records, the GDS without time stamps and the top's placement timing from
the extraction rules, passed all 20 steps in 23 minutes 57 seconds
(1,437 s), alone on the machine. Its longest steps were top_layout
(813 s), top_function (821 s) and slice_layout (702 s).

A fifth rehearsal, on a clean clone of 55b8010 after release 1.0 and the
clock plan option (off by default), passed all 20 steps in 19 minutes 40
seconds (1,180 s), beside one sign-off run of the top's clocks check. Its
longest steps were top_function (701 s), top_layout (650 s), slice_layout
(600 s) and top_route (394 s). Its lock check again had no lock folder
beside the clone.

A sixth rehearsal, on a clean clone of df75a60 with the clock plan as the
default and an empty home folder, passed all 20 steps in 19 minutes 57
seconds (1,197 s), alone on the machine; the largest process held 8.9 GB.
Its longest steps were top_function (729 s), top_layout (680 s),
slice_layout (625 s) and top_route (360 s). Its lock check compared the
project with the locked files.

A seventh rehearsal, on a clean clone of 3372ccf with the slice's budgets
for each pin, its scan enable repair on routed wires, the top's hold buffer
ECO and its listed ECO (run record "Whole sign-off with the slice budgets
from the routed top"), and with an empty home folder, passed all 20 steps in
26 minutes 12 seconds (1,572 s), beside a whole sign-off of both levels; the
largest process held 8.9 GB. Its longest steps were top_function (981 s),
top_layout (888 s), slice_layout (816 s) and top_route (481 s). The top's
placement slack steps passed with no row in signoff/pending, at -22.8 ps
against the -37 ps bar. Its lock check compared the project with the
locked files.

An eighth rehearsal, on a clean clone of fe2c955 with the hold buffer
recovery, the timing ECO of both levels, the kit's delay cells in the top's
hold repairs and an empty home folder, passed all 20 steps in 3,159 s. It
ran beside the top's whole sign-off of t17 until that run was stopped 20
minutes in, and beside t18's slack check throughout; the machine's 47 GB
were all in use at one point. Its longest steps were top_route (1,679 s),
slice_layout (1,636 s), slice_function (1,189 s) and slice_early
(1,175 s). Its lock check had no lock folder beside the clone.
