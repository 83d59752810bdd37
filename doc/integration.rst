Ermenek-GW integration notes
============================

Ermenek-GW is delivered as one hard block, ``ermenek_gw``, of 439.776 by
525.96 um in ASAP7. It holds four copies of the hardened slice ``gw_slice``
(110.16 by 258.12 um) in its corners and the spine between them. You place
the top as one block, connect its signal pins on the edges of the die, and feed its
supply through the bumps on M9. The slice's views are delivered too, because
the top's views and flat timing are built from them. The views described here
come from the routed slice of run t19 and the routed top of run t21, the
layouts of release 1.1 (commit 8b25c97). The timing, power and drop figures
below come from release 1.1's sign-off of these layouts.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/gw_slice``
and ``build/handoff/ermenek_gw`` and then reads each one back into the tool
that uses it. The target fails when a view cannot be read, when a port is
missing from one view, when the parasitics leave a driver unannotated, or when
a constraint names something that the netlist lacks. ``make handoff-broken``
shows that read-back failing on a broken copy of each kind of view.

.. list-table::
   :header-rows: 1

   * - View
     - File (``LEVEL`` is ``gw_slice`` or ``ermenek_gw``)
     - Read back with
   * - layout
     - ``LEVEL.gds``
     - KLayout, against the outline of the abstract
   * - abstract
     - ``LEVEL.lef``
     - the layout tool, against the ports of the netlist
   * - netlist, proven equal to the RTL
     - ``LEVEL.v``
     - the layout tool, linked with the cells of the kit
   * - timing views at SS, typical and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the layout tool, against the ports of the netlist
   * - parasitics for each corner
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the layout tool, on the netlist
   * - constraints for each mode
     - ``LEVEL.func.sdc``, ``LEVEL.mbist.sdc``, ``LEVEL.shift.sdc``
     - the layout tool, on the netlist
   * - scan chain order
     - ``LEVEL.scan_chains.txt``
     - against the scan flops of the netlists
   * - bump map (top only)
     - ``bumps.csv``
     - not read back

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. Each timing view is written in a session with one
corner loaded, from the functional constraints without their driving cells,
so it models the functional mode. The top's views are written with the slices
by their views of the same corner. The timing views leave out exceptions given
with ``-to`` or ``-through``, such as the bound on ``scan_out`` in func, so
they can be tighter there than the constraints.

Each SDC stands alone. Its port delays are numbers against a named reference
register, the one nearest the mean clock arrival at both the slow and the fast
corner, and it reads or names no file.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Order
   * - south
     - 2,660: ``hdrN_valid``, ``hdrN_last``, ``hdrN_data[511:0]``,
       ``hdrN_ready`` (515 each) and ``pass_in[599:0]``
     - M3, M5, M7
     - from west to east ``hdr0``, ``hdr1``, ``pass_in``, ``hdr2``, ``hdr3``,
       between x = 111.2 and 328.6 um
   * - north
     - 3,476: ``rwN_valid``, ``rwN_data[703:0]``, ``rwN_punt``,
       ``rwN_reason[3:0]``, ``rwN_strip[7:0]``, ``rwN_ready`` (719 each)
       and ``pass_out[599:0]``
     - M3, M5, M7
     - from west to east ``rw1``, ``rw0``, ``pass_out``, ``rw3``, ``rw2``,
       over the same span
   * - west
     - 208: AHB-Lite (81), test (124), ``core_clk``, ``core_rst_n``,
       ``hclk``
     - M4, M6
     - in the channel between the slices, y = 258.6 to 267.3 um

The edge pins stand over the spine, at a two-track spacing. The exact shapes
are in the abstract.

Port budgets
~~~~~~~~~~~~

Each budget is the time outside the top, counted from the mean clock arrival
at the registers of the top. All minimum delays are 0. Each input is driven by
``BUFx4_ASAP7_75t_R`` and each output is loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``hdrN_*``
     - ``core_clk``
     - 335 ps
     - 335 ps
   * - ``rwN_*``
     - ``core_clk``
     - 300 ps
     - 300 ps
   * - ``pass_in``, ``pass_out``
     - ``core_clk``
     - 370 ps
     - 370 ps
   * - ``ahb_*``, ``ahb_hresetn`` included
     - ``hclk``
     - 1.0 ns
     - 1.0 ns
   * - all ports, in shift
     - ``scan_clk``
     - 4 ns
     - 4 ns

``core_rst_n`` enters through a synchronizer, and so does ``mbist_mode``,
which is held by case analysis in mbist and shift. Their wires are bounded to
one core period (740.7 ps) with hold unchecked, as are ``scan_in`` and
``scan_out`` in func and mbist.

.. list-table:: Mean clock arrival at the top's registers, sign-off of t21
   :header-rows: 1

   * - Clock
     - SS
     - typical
     - FF
   * - ``core_clk``
     - 424 ps
     - 336 ps
     - 290 ps
   * - ``hclk``
     - 142 ps
     - 111 ps
     - 95 ps
   * - ``scan_clk``
     - 557 ps
     - 412 ps
     - 334 ps

Slice budgets
~~~~~~~~~~~~~

The slice ports are timed to ``core_clk`` from the mean arrival in the
slice, with the same driver. The slice is laid out and signed off against a
budget for each pin, taken from the spine's share on the routed top e3 with
6.3 ps of margin and never below the class budget (implementation plan,
section Slice port budgets), and each output against the load that it
drives at the top. A slice built to the class budgets alone would not meet
these shares; the top was built around this slice. By class:

.. list-table:: Budgets for each pin, by class
   :header-rows: 1

   * - Ports
     - Pins
     - Class budget
     - Maximum delays
     - Minimum delays
   * - ``hdr_data``
     - 512
     - input 300 ps
     - 300 to 435 ps
     - 0 to 95 ps
   * - ``hdr_valid``, ``hdr_last``
     - 2
     - input 300 ps
     - 315 to 335 ps
     - 45 to 50 ps
   * - ``rw_ready``
     - 1
     - input 300 ps
     - 300 ps
     - 60 ps
   * - ``rw_data`` (with a path)
     - 560
     - output 400 ps
     - 400 to 530 ps
     - -40 to 95 ps
   * - ``rw_valid`` and sideband
     - 14
     - output 400 ps
     - 400 to 540 ps
     - 15 to 95 ps
   * - ``hdr_ready``
     - 1
     - output 400 ps
     - 430 ps
     - 60 ps
   * - ``tbl_`` inputs
     - 79
     - input 220 ps
     - 225 to 390 ps
     - 20 to 80 ps
   * - ``bist_`` inputs
     - 14
     - input 220 ps
     - 250 to 300 ps
     - 25 to 65 ps
   * - ``mbist_mode``
     - 1
     - input 220 ps
     - 300 ps
     - 40 ps
   * - ``tbl_ready``
     - 1
     - output 250 ps
     - 350 ps
     - 10 ps
   * - ``bist_idle``, ``bist_fail``
     - 13
     - output 250 ps
     - 250 to 440 ps
     - -5 to 90 ps
   * - ``rst_n``
     - 1
     - input 200 ps
     - 215 ps
     - 25 ps

The budgets for each pin are in ``constraints/gw_slice.budgets.sdc`` and
the loads in ``constraints/gw_slice.loads.sdc``. They hold for the spine as
laid out; a spine laid out again needs its shares measured again
(``scripts/ports/``), as the plan says.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Relation
   * - ``core_clk``
     - 740.7 ps (1.35 GHz)
     - 22 ps, 8 ps
     - asynchronous to ``hclk``
   * - ``hclk``
     - 2.0 ns
     - 60 ps, 8 ps
     - asynchronous to ``core_clk``
   * - ``scan_clk``
     - 10 ns
     - 22 ps, 8 ps
     - drives both domains while ``test_mode`` is high

Data crosses between ``core_clk`` and ``hclk`` only under a request and
acknowledge handshake whose signals pass two-flop synchronizers, as does the
core side's level that tells the ``hclk`` side after an AHB-Lite reset that a
command is still under way, so you can run the two clocks from unrelated
sources. The clock muxes are not glitch-free, so
``test_mode`` may change only while the clocks are stopped or both resets are
asserted. The test description gives the test pins and modes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Kind
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles low
     - asynchronous, synchronized in the spine
   * - ``ahb_hresetn``
     - 4 ``hclk`` cycles low
     - asserted and released in step with ``hclk``

Each flop has a synchronous reset or none, so the clock of a domain must run
while its reset is low. The two resets are independent: you can assert either
alone and release them in either order. At power-up only, keep
``core_rst_n`` low until ``ahb_hresetn`` has been low for four ``hclk``
cycles, because staging and COMMAND have no reset. After ``core_rst_n`` rises, and once
``mbist_mode`` is low, each slice clears its tables within 800 core cycles.
Headers are held and table commands wait until the clear ends. The interface
specification, section Resets, gives what each reset does.

Power
-----

The block has one supply, VDD and VSS. Timing is signed off at 0.63 V (SS,
100 C) and at FF (0.77 V, 0 C), and the static drop is given as a share of
the typical 0.70 V. The supply enters through 255 square pads of 16 um on a
30 um pitch, 15 columns by 17 rows centred on the die, with VDD and VSS in a
checkerboard (128 VDD, 127 VSS). The first pad is VDD at (9.888, 22.980) um,
and the nearest pads of one net are 42.4 um apart. ``bumps.csv`` lists all
pads. Each pad feeds the M9 straps of its net that lie under it.

Sign-off of t21 gives 366.6 mW on the workload at the typical corner, so each
rail carries about 524 mA at 0.70 V. Each slice takes 85.07 mW (about
122 mA) and the spine 26.3 mW (about 38 mA). These figures rest on the SRAMs'
typical-only views and are estimates.

The drops of the two levels add, so the 3% per rail is shared as 1.0% in the
slice and 2.0% at the top.

.. list-table::
   :header-rows: 1

   * - Static drop
     - Limit
     - VDD
     - VSS
   * - ``gw_slice``, sign-off of t19
     - 1.0%
     - 0.95%
     - 0.92%
   * - ``ermenek_gw``, sign-off of t21
     - 2.0%
     - 1.55%
     - 1.41%
   * - sum of both levels
     - 3%
     - 2.50%
     - 2.33%

Power grid
~~~~~~~~~~

The slice has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of
0.288 um on a 5.4 um pitch, and M5 straps on a 2.4 um pitch over each SRAM
to reach its M4 supply pins. Its supply pins are its M6 straps.

The top has M1 and M2 rails and M5 and M6 straps in the spine, M7 straps of
0.544 um on a 10.8 um pitch, and a mesh of 1.6 um straps on a 10 um pitch on
M8 and M9. Over each slice the top lays a separate M7 grid in place of the die grid, with a
feed of four 0.544 um straps of both nets in turn, centred 0.35 and 1.05 um
either side of the centre of the slice, and straps at the 10.8 um pitch from
2.7 um beyond the centre outwards. These straps join the M6 pins of the slice and
the M8 mesh. The vias from M6 to M8 have a cut pitch of 0.078 um and those
from M8 to M9 0.114 um. Run t5 was routed before the feed over the centre
of each slice was added, and read 2.13% on VDD and 2.17% on VSS.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - ``gw_slice``
     - ``ermenek_gw``
   * - M1
     - rails
     - rails in the spine
   * - M2 to M4
     - signals, M2 rails, pins on M4
     - signals and pins in the spine only
   * - M5, M6
     - signals and straps, supply pins on M6
     - signals, pins and straps in the spine only
   * - M7
     - not used
     - signals, pins and straps over the whole die
   * - M8, M9
     - not used
     - supply mesh, bumps on M9

The slice owns M1 to M6 over its outline. The top blocks M1 to M6 over each
slice except a 1 um strip along its pin edge, so only M7 crosses a
slice. Nothing of the top routes above M7 but the supply.

Abstracts
~~~~~~~~~

The slice abstract blocks M1 to M6 and the threshold-voltage implant layers
over its whole outline. Its signal pins are on M4 along the edge that faces
the spine: headers in the southern third, ``core_clk``, ``rst_n`` and the
table, MBIST and scan pins in the middle third, and rewrites in the northern
third. Its VDD and VSS pins are the M6 straps. M7 and above are free over the
slice.

The top abstract blocks M1 to M9 over the whole die and carries the whole
grid as its VDD and VSS pins, M9 straps included. The M5 straps of the spine
end 0.023 um past the south and north edges of the die, so the layout and the
abstract's obstructions reach 0.023 um below and above the outline. Leave
that room to the next block.

SRAM views
----------

The SRAMs are the ``fakeram_256x64`` (two in each slice) and
``fakeram_256x128`` (ten in each slice) of the kit. Their Liberty is typical only and
serves all corners with a 10% derate, so each figure that rests on an SRAM
path is an estimate. Their LEF is an abstract and they have no layout, so
their cells are empty in both GDS files and DRC and LVS see none of their
contents. You must replace them with real SRAMs of the same ports before
tape-out.

What stays open
---------------

* Both levels are signed off in release 1.1 (commit 8b25c97), under
  sign-off's release bars, on the layouts of runs t19 and t21 (run record
  "Release 1.1"), with +10.0 ps of setup and +12.0 ps of hold at the top.
  Flat timing across both levels passes in all three modes at SS and FF on
  these layouts, at +11.0 ps of setup and +2.6 ps of hold at worst. The
  views of ``make handoff`` at that commit are the ones described here.
* The timing views model the functional mode only. Time MBIST and shift with
  the netlists, the parasitics and the SDC of the mode.
* The SRAM views are models of the kit, as above.
* The test description lists what was not run for test, ATPG among it.
