21: Scan chains along the clock tree and hold buffers at their cause
=====================================================================

The top of t12c (3372ccf, the layout of the last whole sign-off) carries
17,804 hold buffers, 7,505 of them from the shift hold stage. Runs t13 to
t15 start from t12c's placement and the same routed slice, at 4 threads,
and count the cells that the repairs name ``hold*``. Each buffer is put in
the class of the worst hold path through it, in the mode where that path is
worse (``scripts/ports/hold_classes.tcl`` and ``hold_classes.py``).

Where the buffers go on t12c
----------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Clock tree stage (func)
     - Shift hold stage
     - Final database
   * - header inputs to their registers
     - 7,338
     - 2,520
     - 9,705
   * - pass-through inputs to their registers
     - 1,341
     - 628
     - 1,969
   * - chain hops
     - 1,583
     - 2,146
     - 3,745
   * - bus domain to core, in shift
     - 0
     - 2,034
     - 2,034
   * - registers to output ports
     - 0
     - 150
     - 150
   * - slice pins, registers, other inputs
     - 213
     - 27
     - 201
   * - total
     - 10,475
     - 7,505
     - 17,804

Only 17 of the shift hold stage's buffers sit on a hop from an early
register to a late one. Its other hop buffers (1,457 late to late, 672
early to early) go on hops between two leaf nets of the tree. In shift at
FF before that stage, 2,265 of the 8,553 hops between two leaf nets had less
than the stage's 15 ps margin, against 22 of the 4,435 hops within one leaf
net: a hop within a leaf net shares its clock path up to the leaf, so the
5% derate below the branch point costs it nothing. The clock arrivals of
neighbouring flops differed by under 3 ps on 10,665 of 12,988 hops, so
ordering by arrival alone gains little.

The rest of the shift hold stage's buffers are on paths that the
functional modes time differently. The input ports (3,154) count from the
scan clock's mean in shift, and the stage tops up with one more buffer
most input paths that the clock tree stage's repair had left within the
shift stage's 15 ps margin. The bus domain's staging registers
(``u_ahb.stage``) reach ``u_engine.entry``, ``u_engine.order`` and a synchronizer on 274 endpoints,
111 ps short of hold at FF before the stage: in shift both domains run on
the scan clock, and ``u_engine``'s copy gate branch is clocked about 150 ps
after the bus domain, which func and mbist leave unchecked as a crossing.

Chains along the clock tree (t13)
---------------------------------

After the tree is built, the clock tree stage wires each chain again
(``flow/scan_order.tcl``, ``cts(scan_order)``): the same flops, the same
ends and the same last flop (placed off a synchronizer's first stage), leaf
net after leaf net in a serpentine over strips of one cluster's diameter,
and each net's flops from late to early clock. 11,178 of the 13,000 hops
then lie within one leaf net, 256 buffers that drove scan inputs alone go
out, and the distance from each scan input's driver to it falls by 27% in
total. Hops from early to late registers fall from 72 to 16. A lockup latch on each of those 16 would save about the
19 hold buffers that they carry, so none is inserted. The clock tree stage
writes the order to ``scan_chains.txt`` and placement writes its own to
``scan_chains.placed.txt``. The chain order check
(``tests/scan/chain_params.tcl``) now traces every chain through the
netlist, and fails on the placement's order against t13's netlist at chain
48, position 0.

t13 without a listed ECO read -23.2 ps of setup in the flow and -17.0 ps in
flat timing, on five slice-to-spine and header paths that the repairs had
buffered differently. The listed ECO of t12c names cells that t13 does not
have. t13's own list (b0cd248) moves five buffers and four gates to a
faster flavour, and flat timing then passes every mode.

Input port paths at FF on the routed database
---------------------------------------------

Hold at FF on the final database, on each endpoint's worst path from an
input class, with the budgets counted from the register at the mean of the
routed wires (``scripts/ports/input_hold.tcl``, func and shift; "needed" is
the hold delay that a zero slack asks for, the worse mode of the two).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Given by hold buffers, median (ps)
     - Needed, median and 95% (ps)
     - Surplus, least, 5% and median (ps)
   * - header data, t12c
     - 4,096
     - 48.8
     - 22.7, 36.0
     - 1.4, 17.0, 24.4
   * - header data, t13
     - 4,096
     - 49.9
     - 21.5, 33.2
     - 5.1, 20.5, 26.8
   * - header data, t14
     - 4,096
     - 49.5
     - 23.8, 36.9
     - 4.1, 16.2, 23.6
   * - header data, t15
     - 4,096
     - 50.3
     - 19.8, 32.5
     - 10.3, 19.9, 27.3
   * - header valid and last, t12c
     - 64
     - 37.5
     - -3.7, 22.1
     - 18.4, 21.3, 43.4
   * - rewrite ready, t12c
     - 120
     - 0.0
     - -32.2, -11.0
     - 10.1, 21.9, 33.1
   * - pass-through, t12c
     - 600
     - 51.7
     - 30.8, 37.0
     - 15.0, 16.8, 20.9
   * - pass-through, t13
     - 600
     - 52.6
     - 29.0, 33.3
     - 19.0, 20.5, 23.6
   * - pass-through, t14
     - 600
     - 51.5
     - 32.6, 37.2
     - 13.5, 16.0, 19.5
   * - pass-through, t15
     - 600
     - 52.5
     - 28.6, 33.4
     - 18.0, 20.6, 23.8

Shift needs about 7 ps more than func on the header paths (22.7 against
15.4 ps on t12c). Most paths carry one or two buffers more than they need,
but the least surplus is a few ps, on paths of the same class. A change of
the clock plan or of a margin moves every path of a class, the worst with
it, so it can take out only the part of the surplus that the worst path
does not need. Runs t14 and t15 take hold margin from the clock tree stage
(8 to 6 and 4 ps) and from the shift hold stage (15 to 10 and 8 ps), which
the routed wires give back (below). The clock plan stays as it is, since
its input port registers already sit up to 27.8 ps ahead of the mean at
SS in func on t15, against the window of 37 ps.

The flow reads each mode's constraints before it has wires, so
``at_mean_arrival`` picks a register that is at the mean without wires. On
t12c with the placement's wires that register is 12.3 ps (func) and 8.3 ps
(shift) after the mean at FF, so the flow's repairs count the input budgets
from a later edge than sign-off's timing, which reads the wires first. On
one header path of e4 (below) the flow read +13.4 ps, the same path timed
with the wires read first +4.9 ps, and flat timing -1.3 ps. The routed
repairs' 12 ps of hold margin has covered this so far. The same session
order is in every stage and in flat timing, and was left as it is.

Other trials
------------

Pre-route trials on t12c's placement, with t13's chains (hold buffers from
the clock tree and shift hold stages):

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock tree stage
     - Shift hold stage
   * - t12c
     - 10,475
     - 7,505
   * - t13: chains along the tree
     - 9,163
     - 6,047
   * - shift hold margin 8 ps
     - 9,163
     - 5,757
   * - hold margins 6 and 15 ps
     - 8,320
     - 6,263
   * - hold margins 8 and 10 ps
     - 9,163
     - 5,969
   * - t14: hold margins 6 and 10 ps
     - 8,320
     - 5,746
   * - t15: hold margins 4 and 8 ps
     - 7,408
     - 5,282
   * - hold margins 4 and 6 ps
     - 7,408
     - 5,386
   * - hold margins 2 and 4 ps
     - 7,521
     - 5,858
   * - 13 scan delay stages in place of 9
     - 9,240
     - 7,052
   * - 18 and 24 pins a clock plan buffer in place of 12
     - 9,255 and 10,329
     - 6,138 and 5,524
   * - e4: the hold repairs on the extraction rules' estimates
     - 7,861
     - 5,252

Four more scan delay stages took the bus domain class from 2,039 to 1,521
but moved the input port classes by more. More pins a clock plan buffer
gained nothing here. e4 was routed to the end: 13,851 hold buffers, flow
slack +10.8 ps setup and +12.2 ps hold, but flat timing failed at SS setup
(-42.8 ps, ``scan_in[25]`` into slice 2 through RVT buffers that the clock
tree stage's setup repair had left, since the rules showed setup met) and
at FF shift hold (-1.3 ps, ``hdr1_data[455]``), so it was not kept.

Results
-------

t14 is t13 with the pre-route hold margins lowered to 6 and 10 ps, and
passes flat timing without a listed ECO. t15 lowers them to 4 and 8 ps. Its
flat timing met setup by only +4.9 ps, on slice pins to the north sideband
and payload registers, whose paths hold SLVT cells alone. Its listed ECO
(``flow/top/eco.txt``) moves those eight registers to LVT for their shorter
setup time.

.. list-table:: Hold buffers by stage
   :header-rows: 1

   * - Stage
     - t12c
     - t13
     - t14
     - t15
   * - clock tree stage
     - 10,475
     - 9,163
     - 8,320
     - 7,408
   * - shift hold stage
     - 7,505
     - 6,047
     - 5,746
     - 5,282
   * - final database
     - 17,804
     - 15,294
     - 14,106
     - 12,793

.. list-table:: Hold buffers of the final database by class
   :header-rows: 1

   * - Class
     - t12c
     - t13
     - t14
     - t15
   * - header inputs to their registers
     - 9,705
     - 10,032
     - 9,312
     - 7,980
   * - pass-through inputs to their registers
     - 1,969
     - 2,061
     - 1,989
     - 2,011
   * - chain hops
     - 3,745
     - 767
     - 452
     - 456
   * - bus domain to core, in shift
     - 2,034
     - 2,034
     - 2,043
     - 2,043
   * - registers to output ports
     - 150
     - 154
     - 150
     - 147
   * - slice pins, registers, other inputs
     - 201
     - 246
     - 160
     - 156

In t15's shift hold stage the chain hops take 23 buffers (t12c: 2,146), the
input ports 3,044, the bus domain 2,043 and the output ports 147.

.. list-table:: Timing (ps)
   :header-rows: 1

   * - Figure
     - t12c
     - t13, with its listed ECO
     - t14
     - t15, with its listed ECO
   * - flow, final: setup / hold
     - -1.4 / +12.1
     - -3.8 / +12.6
     - +4.7 / +12.1
     - +3.8 / +11.3
   * - flat timing, func at SS: setup
     - +6.4
     - +8.1
     - +8.1
     - +7.8
   * - flat timing, func at FF: hold
     - +2.3
     - +4.8
     - +4.8
     - +4.8
   * - flat timing, shift at SS and FF: hold
     - +16.7, +3.0
     - +16.7, +4.8
     - +2.5, +4.8
     - +16.7, +4.8

The flow's -3.8 ps on t13 is ``scan_out[47]`` under its 740.7 ps bound,
timed through the slice's view, and flat timing passes it. t14's worst
hold is ``scan_in[59]`` to ``u_ahb.stage[66]/SI``, the bus chain's new
first flop, at SS in shift. On t14 and t15 ``make scan-sim`` (with the
order traced), ``make check-floorplan-top``, the routing check and ``make
top-equiv`` pass.

What was not run
----------------

No sign-off run was made on t13 to t15, so the port window, the clock pin
slew and sign-off's own slack are unmeasured on them. The clock plan is
unchanged, and the reordered chains move no clock pin. On the flow's own
extraction of t15 the input port registers sit 27.8 to 9.3 ps ahead of the
mean at SS in func (``scripts/ports/port_runs.sh``). The top's GDS was
not written again. The slice is unchanged.
