Ermenek-GW implementation plan
==============================

Ermenek-GW ends SRv6 End.DT4 and End.DT6 tunnels for the four pipes of a
data-center border switch and hands each packet's VXLAN rewrite to the
switch's editor. It is built in ASAP7 at 1.35 GHz as one top level,
``ermenek_gw``, with four copies of one hardened partition, ``gw_slice``,
beside a central spine. This document is the specification of the
implementation: its levels, clocks, pipeline, floorplan and budgets. What is
seen at the ports and in the registers is in the interface specification,
which the testbench is written from.

Levels and modes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sign-off configuration
     - Holds
   * - partition
     - ``gw_slice``
     - signoff/gw_slice.toml
     - one pipe: front end, lookup, queue and rewrite, G + 4 SRAMs and
       their collars
   * - top
     - ``ermenek_gw``
     - signoff/ermenek_gw.toml
     - the spine and four ``gw_slice`` instances

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks timed
   * - func
     - 0
     - 0
     - 0
     - ``core_clk``, ``hclk``
   * - mbist
     - 0
     - 0
     - 1
     - ``core_clk``, ``hclk``
   * - shift
     - 1
     - 1
     - 0
     - ``scan_clk``

Each mode has its own SDC at each level (constraints/LEVEL.MODE.sdc), held by
case analysis on these ports. Setup and hold are checked at both the slow
(SS, 0.63 V, 100 C) and the fast (FF) corner in every mode, at each level and
in the flat timing run, with 5% OCV on cells and nets. The SRAM views are
typical only, so SRAM paths carry a 10% derate and every figure that rests
on them is an estimate.

Clocking and reset
------------------

``core_clk`` enters on the west edge and passes its clock mux in the middle
of the spine, from where it is balanced to the spine's registers and to the
clock pin of each slice. Each slice's clock pin stands at the middle of its
spine edge, so all four lie at the same distance from the mux. ``hclk`` stays
near the AHB-Lite target at the west end of the spine's middle. While
``test_mode`` is high both muxes pass ``scan_clk``.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. ``core_rst_n`` passes a two-flop synchronizer in the
spine and then two registers. The early register resets the spine's middle
(the command engine, the MBIST controller and the slice feed registers), so
that no table or MBIST beat reaches a slice in reset. It drives one register
for each destination, the ``rst_n`` of each slice and the port buffers at
each end of the spine. These four stages set the port latency of the core
reset (interface specification, section Resets). ``ahb_hresetn`` is released
in step with ``hclk`` and resets the ``hclk`` flops directly. Wide data
registers (window, pipeline context, queue entries, port buffers,
pass-through) have no reset.
The exception is the punt, reason and strip bits of the north port buffers,
which are reset to 0 so that no rewrite sideband is unknown after reset.

Pipeline
--------

Latency is counted in ``core_clk`` edges from the edge that takes a header's
last beat into the south port register (edge 0) to the edge that loads its
rewrite into the north port register. Each SRAM read takes three edges:
address register, SRAM, capture register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Work
   * - 0
     - spine
     - south port register takes the last beat
   * - 1
     - slice
     - input register; segments-left, header lengths and the active SID's
       position from the first two beats
   * - 2
     - slice
     - active SID, inner destination and flow fields selected
   * - 3
     - slice
     - 16 locator compares; route group settings read; flow hash
   * - 4
     - slice
     - longest match, function field, SID index into the SID address
       registers
   * - 5, 6
     - slice
     - SID SRAMs, capture
   * - 7
     - slice
     - two-way compare, behaviour, family check and VRF; G masked keys
   * - 8
     - slice
     - VRF share added to the G hashes, route address registers
   * - 9, 10
     - slice
     - route SRAMs, capture
   * - 11
     - slice
     - G tag compares, longest hit, adjacency address register
   * - 12, 13
     - slice
     - adjacency SRAMs, capture
   * - 14
     - slice
     - rewrite assembled into the output register (the queue is passed by
       when empty)
   * - 15
     - spine
     - north port register

The chip takes 15 of the 17 edges that the pipe's slot allows, which leaves
two for a spine middle stage or a timing fix.

Back-pressure
-------------

The lookup pipeline never stalls. A six-entry queue in front of the
encapsulation builder holds the context of packets that ``rw_ready`` has not
taken, and the slice admits a window only while it holds a credit for it: a
packet counts from the cycle its window closes until its result is taken at
the slice's output register, and at most seven (six queue entries and the
output register) can be counted. With ``rw_ready`` high a result leaves 13
edges after its window closes, so at one window every three cycles at most
five packets are counted at once and the credit limit never slows the full
rate.

Table writes and MBIST
----------------------

A table command crosses from ``hclk`` to ``core_clk`` by a four-phase request
and acknowledge handshake. Staging and COMMAND are stable from the request
until the acknowledge has been seen, because a write to them waits while the
command is open and they have no reset. The core side copies them in the
first cycle in which it sees the synchronized request, and only then sends
the four beats. MBIST runs take the same path, so a run and a table command
never overlap. An AHB-Lite reset ends the ``hclk`` side's part of the
handshake but not the core side's. The command engine therefore drives a
third level, ``engaged``, high from the synchronized request until it is idle
with the request seen low, and the AHB-Lite target holds busy high after the
reset for as long as that level, synchronized to ``hclk``, stays high. The
next command is then raised only when the core side can copy it.

A March C- run is ten operations for each of the 256 addresses in each of
two backgrounds, 5,120 ``core_clk`` cycles, plus the crossing, the wait for
empty pipelines and the compare pipeline, which together add a few tens of
cycles. That is about a tenth of the bound of 50,000.

Scan
----

Every flop becomes an SDFH scan flop after the floorplan, and the chains are
stitched by location after a first global placement. At the top they are
wired again along the clock tree's leaf nets once the tree is built. Each slice has 12
chains and the spine 12, of which one holds only the ``hclk`` flops so that
no chain crosses between the two clock trees. 60 chains of at most 1,500
flops hold up to 18,000 flops in a level.

Sizing
------

``ROUTE_GROUPS`` (G) is the only sizing parameter and is set to the value
that brings the chip nearest 310,000 placed cells and 48 SRAMs, judged by
the larger of the two relative errors. The first synthesis gave 35,479 cells
for a slice, half the estimate of 70,000, so the chip places about 222,000
cells. Placed at G = 8 and G = 9, the larger error is 28.2% and 29.7%, so G
stays at 8 (run record "Choice of G from the first placements"). G will be
judged again on the routed count.

Slice floorplan
---------------

The slice is drawn as the east slice, with the spine on its west, and the
west slices are the same block placed MY. Every pin stands on M4 on the west
edge: headers in the southern third, rewrites in the northern third, and
``core_clk``, ``tbl_``, ``bist_`` and the test pins in the middle third, with
``core_clk`` at the middle of the edge.

The synthesized cells (5,590 um2), the growth of the scan flops (10,000 x
0.073 um2) and a buffer at each of the 1,368 ports come to 6,439 um2. The
clock tree, the hold buffers and the repairs after routing grow that area by
11.5% (run r11, in the run record "First routing of the slice"), so the
outline is sized for the routed slice to reach 63% utilization (cell area
over core area less SRAM area): the placement starts at 56.5%, which needs
11,390 um2 of core outside the SRAMs, which take 15,449 um2. Column B (two
SID ways of 42 um and two adjacency halves of 84 um, each at least 0.5 um
above the one below it) sets the core height at 940 rows, 253.8 um, so the
core is 105.8 um wide and the die 110.16 by 258.12 um. Sized for 63% at
placement, the routed slice reached 70% and lost 125 ps of setup slack to
detours around its full strips; sized as above it routes at 65.4% and meets
setup.

.. list-table::
   :header-rows: 1

   * - Column
     - Orientation
     - Macros
     - Pins face
   * - B
     - R0
     - SID ways (south), adjacency halves (north)
     - the strip
   * - C
     - MY, back to back with B
     - route groups 0 to 2
     - channel C-D
   * - D
     - R0
     - route groups 3 to 5
     - channel C-D
   * - E
     - MY
     - route groups 6 and 7
     - the east channel

The four 16.72 um columns take 66.88 um of the width. Channel C-D is
10.31 um, sized for six groups' collars, hashes and compares (about 129 um2
each with scan) over 254 um plus two 2 um halos. The east channel is
6.10 um, because the two groups of column E also use the free rows above and
below it. The strip along the west edge takes the remaining 22.46 um. The
core margin and the macro grid are 2.16 um, where the 0.27 um row pitch
meets the 0.048 um pitch of the macros' M4 pins. Stacked SRAMs stand at
least 0.5 um apart on the M4 pitch, because the router cannot reach a pin
right beside the next macro's obstruction. The slice's height also sets the
top's channel between two slices (see the top floorplan), so the slice adds
rows only where that channel would come out wider than 12 um.

Each third of the west edge is 86.0 um, 1,792 M4 tracks or 896 places at a
two-track spacing. The southern third holds 515 pins (58% of its places), the
northern third 719 (81%) and the middle third 134 (15%).

The slice grid uses M1 and M2 rails and M5 and M6 straps, with M5 straps over
every SRAM to reach its M4 supply pins and the supply pins on M6. Signals
route on M2 to M6, as in the kit's stock blocks.

Slice port budgets
------------------

A register-to-register path across the slice boundary has 740.7 - 22 =
718.7 ps. The spine's share is the clock-to-output of its register (about
110 ps at SS), a repeated wire of about 37 ps per 100 um on M7, and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Ports
     - Spine side
     - Slice budget
   * - ``hdr_valid``, ``hdr_last``, ``hdr_data``, ``rw_ready``
     - south port register to the southern third of a north slice, up to
       460 um
     - input 300 ps
   * - ``hdr_ready``, ``rw_`` outputs
     - the mirror case to the north port registers
     - output 400 ps
   * - ``tbl_``, ``bist_`` inputs, ``mbist_mode``
     - last broadcast register beside the slice pin
     - input 220 ps
   * - ``tbl_ready``, ``bist_idle``, ``bist_fail``
     - up to 275 um to the spine's middle
     - output 250 ps
   * - ``rst_n``
     - reset register beside the pin
     - input 200 ps

These class budgets are the floor. At placement the spine's wires to the
far slices take more than these budgets (about 490 ps to a north slice's
header pins, run record "Timing at placement"). On e3, the routed top that
the flow built with the class budgets, the spine's worst share exceeded
every class budget, by 6.9 ps at ``rst_n`` up to 183.3 ps at ``bist_fail``
(433.3 ps against 250 ps), while flat timing across both levels passed,
since the worst share and the least room of a class fall on different
pins (run record "Slice port budgets from the routed top").

The slice is therefore laid out and signed off against a budget for each
pin, which ``constraints/gw_slice.budgets.sdc`` sets after the class
budgets (generated by ``scripts/ports/pin_budgets.py`` from the spine's
shares on e3, at SS and FF in func and mbist):

* maximum: the worst share at SS over the four slices, with the far
  register where it sits, plus 6.3 ps, rounded up to 5 ps, and never below
  the class budget above;
* minimum: at an input, the earliest arrival after the slice's mean in any
  of the four runs, less 6.3 ps; at an output, the spine's hold need after
  the mean, plus 6.3 ps, as a negative delay; both rounded down to 5 ps.

The margin of 6.3 ps is the difference between the flow's extraction and
sign-off's on the worst path of t5, the largest seen. The loads of the
slice outputs are those that each drives at the top
(``constraints/gw_slice.loads.sdc``, from ``scripts/ports/slice_loads.tcl``),
rounded up to 1 fF.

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

The shares hold for the top as e3 built it; the shares moved by up to
37 ps between t6 and e3, so the budgets are derived again when the top's
layout changes by as much. The slice
laid out against them (t12) and the top built around it (t12c) passed the
whole sign-off of both levels and flat timing at commit 3372ccf (run record
"Whole sign-off with the slice budgets from the routed top").

Top floorplan
-------------

The four slices stand in the corners of the die, flush with its edges, and
the spine fills the middle column over the full height. The east slices are
placed R0 and the west slices MY, so the pins of every slice face the spine.

.. list-table::
   :header-rows: 1

   * - Size
     - Rule
     - Value
   * - channel between north and south slices
     - widest gap of at most 12 um on the 8.64 um step of the rows and the
       M2, M4 and M6 tracks
     - 9.72 um
   * - die height
     - two slices and the channel
     - 525.96 um
   * - spine
     - at least 190 um, and wide enough for a die 1.2 times as high as wide
     - 219.46 um
   * - die width
     - two slices and the spine
     - 439.78 um

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Orientation
   * - ``u_slice0``
     - south-west
     - MY
   * - ``u_slice1``
     - north-west
     - MY
   * - ``u_slice2``
     - north-east
     - R0
   * - ``u_slice3``
     - south-east
     - R0

Every slice has one short bus and one of about 300 um along the spine,
whichever corner it takes, so the wiring is equally short for any
assignment that keeps a pipe's pins on the half of the spine next to its
slice. Within a half, the slice nearer an edge takes the outer pins on that
edge, so no two buses cross. From west to east the south edge carries
``hdr0``, ``hdr1``, ``pass_in``, ``hdr2`` and ``hdr3``, and the north edge
``rw1``, ``rw0``, ``pass_out``, ``rw3`` and ``rw2``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Places at two tracks
     - Use
   * - south
     - 2,660 (headers 4 x 515, ``pass_in`` 600)
     - M3, M5, M7
     - 6,492
     - 41%
   * - north
     - 3,476 (rewrites 4 x 719, ``pass_out`` 600)
     - M3, M5, M7
     - 6,492
     - 54%
   * - west
     - 208 (AHB-Lite 81, test 124, clocks and reset 3)
     - M4, M6
     - 304 at one track, in the west channel
     - 68%

The port registers sit in placement regions at their end of the spine,
sized for their cells at a density of 0.35, together with the buffers and
inverters between the pins and the registers: the south region holds the
four south port buffers and the pass-through's south stage, the north region
the four north port buffers and its north stage, and a middle region its
middle stage. Repair buffers are released from the regions before
legalization, so repeaters on the long wires stay where the placer put them;
those that the repair put inside a region are then pushed out of it, which
costs the header paths at placement (run record "Placement slack at the
top, at its cause").

The input port registers are clocked at the tree's balance point, and the
input delays count from the register at the mean clock arrival, so each
input path needs hold buffers for the derate on the whole latency. A clock
plan moves every other register clock pin, and the slices' clock pins,
behind delay buffers on their leaf nets, so that the input port registers
sit ahead of the mean within sign-off's 37 ps window (run record "Input
port registers clocked ahead of the mean"). One buffer for all the pins of
a leaf net put them up to 35.8 ps ahead at SS in sign-off's timing and
spared about 5,100 of the top's 20,300 hold buffers, but up to 24 pins
behind one buffer broke the clock pin slew limit at TT. With at most 12
pins a buffer the plan spares about 2,900, and its layout (e3) passes the
whole sign-off at both levels (run record "Whole sign-off with the clock
plan as the default"). The flow builds it by default; ``make PORT_SKEW=0``
builds the top without it, as in release 1.0.

The top routes signals on M2 to M7. Routing blockages on M1 to M6 cover
every slice except a 1 um strip along its pin edge, so only M7 crosses a
slice. M7 straps join the slices' M6 supply pins, and a mesh of 1.6 um
straps at a 10 um pitch on M8 and M9 carries the supply from the bumps.
Over each slice the top lays its own M7: a feed of four 0.544 um straps at
the slice's centre (VSS, VDD, VSS, VDD, 0.35 and 1.05 um either side of
it) and straps at the die's 10.8 um pitch beyond, the nearest 2.7 um from
the centre. Sign-off's drop analysis draws the current of each M6 supply
pin at the pin's point nearest the slice's centre. A slice draws about
122 mA a rail (85.16 mW at 0.7 V) through 47 pins of each net, 2.6 mA a
pin, and the pin's 0.288 um of M6 has 1.32 ohm a micron, so every micron
between the centre and the nearest strap costs about 3.4 mV. The feed keeps
that distance at 0.35 um. M7 may be at most 0.64 um wide, so the feed is
made of several straps. Over a slice, M7's straps take 11.4% of the width,
against 10.1% over the spine.

Power
-----

The supply arrives through square pads 16 um wide on a 30 um grid, VDD and
VSS in a checkerboard, so the nearest pads of one rail are 42.4 um apart;
17 rows and 15 columns are centred on the die. Each pad feeds the M9 straps
of its net that it covers. Static IR drop is shared as 1.0% in the slice and
2.0% at the top. An estimate at placement, with each slice taken as 120 mW,
gave 1.2% on VDD and 1.07% on VSS at the top. The slice's first whole
sign-off read 0.72% (run r11), and the signed-off slice of run r15 reads
0.58% on VDD and 0.56% on VSS. The top's whole sign-off of run t5, before
the M7 feed over each slice's centre, read 2.13% and 2.17%, and sign-off's
IR check alone reads 1.49% and 1.35% on run t6 with the feed (run record
"Static IR drop at the top"). Each ``fakeram_256x128`` counts 3 mW and each
``fakeram_256x64`` 2 mW.

RTL freeze
----------

The RTL is frozen at commit ef01f40, after the first routed runs of both
levels: the slice met timing once its outline was sized for routing, and
the top's misses lay in its tree and constraints, not in its logic. From
here on an RTL change needs a reason from a report, a review or a failing
test, given in its commit and in a record under runs/. Two such changes
have been made since, both in the spine's command crossing from ``hclk``
to ``core_clk``: commit cd96454 keeps an acknowledge left over from an AHB-Lite reset
out of STATUS busy (run record "STATUS busy after an AHB-Lite reset, and the
top rebuilt around it"), and commit 7dabe86 keeps busy high after an
AHB-Lite reset while the core side still carries out a command, so that a
command written between two resets is not lost (run record "A table command
between two AHB-Lite resets, and the top rebuilt around the mend").

.. list-table::
   :header-rows: 1

   * - Level
     - Die width
     - Die height
     - Die area
     - Utilization target
   * - ``gw_slice``
     - 110.16 um
     - 258.12 um
     - 28,434 um2
     - 63% of the core outside the SRAMs after routing
   * - ``ermenek_gw``
     - 439.78 um
     - 525.96 um
     - 231,305 um2
     - four slices and the spine
