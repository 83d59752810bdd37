18: Slice port budgets from the routed top
==========================================

The slice is signed off against the class budgets of the plan (section
Slice port budgets): headers in 300 ps, rewrites out 400 ps, table and
MBIST in 220 ps and out 250 ps, ``rst_n`` 200 ps, every minimum 0. This
record measures the spine's share of every slice pin on the routed tops t6
and e3, derives budgets from it pin by pin, and tries four slices (s1 to
s4) against them and one top around the last (t8). The slices were built
from 77870b3 with the constraint and flow changes named below, at 8 threads.
The scripts are in ``scripts/ports/``.

Measurement
-----------

``slice_pins.tcl`` times the flat routed top (both levels' netlists and
parasitics, as in flat timing) at SS and FF in func and mbist, which read
alike. At an input the share is the latest arrival at the slice's side of
the pin's net less the slice's mean clock arrival; at an output it is the
period plus that mean, less the setup uncertainty and the required time at
the pin. The slice's room is what its own paths leave: at an input its
required time less its mean, at an output the period less the uncertainty
and its arrival after the mean. ``pin_budgets.py`` reads the four runs.
``slice_loads.tcl`` writes the load that each slice output drives at the top
(the wire and the input pins of its net). The 576 tied ``rw_data`` pins
carry no path.

Worst share of each class at SS on e3, the layout that the flow builds
(t6 in brackets), against the least room that the routed slice r15 leaves:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget now (ps)
     - Worst share (ps)
     - Worst pin
     - Least room in r15 (ps)
   * - ``hdr_data``
     - input 300
     - 424.1 (437.8)
     - ``u_slice2/hdr_data[455]``
     - 319.5
   * - ``hdr_valid``, ``hdr_last``
     - input 300
     - 326.8 (327.9)
     - ``u_slice2/hdr_last``
     - 318.7
   * - ``rw_ready``
     - input 300
     - 293.0 (303.0)
     - ``u_slice3/rw_ready``
     - 330.0
   * - ``rw_data``
     - output 400
     - 523.4 (528.4)
     - ``u_slice0/rw_data[75]``
     - 444.9
   * - ``rw_valid`` and sideband
     - output 400
     - 531.0 (531.1)
     - ``u_slice0/rw_strip[7]``
     - 419.8
   * - ``hdr_ready``
     - output 400
     - 418.9 (405.0)
     - ``u_slice1/hdr_ready``
     - 493.3
   * - ``tbl_`` inputs
     - input 220
     - 382.4 (384.9)
     - ``u_slice2/tbl_data[32]``
     - 326.6
   * - ``bist_`` inputs
     - input 220
     - 292.4 (295.4)
     - ``u_slice3/bist_write``
     - 309.1
   * - ``mbist_mode``
     - input 220
     - 289.7 (287.7)
     - ``u_slice1/mbist_mode``
     - 336.9
   * - ``tbl_ready``
     - output 250
     - 342.7 (305.9)
     - ``u_slice2/tbl_ready``
     - 494.3
   * - ``bist_idle``, ``bist_fail``
     - output 250
     - 433.3 (434.3)
     - ``u_slice3/bist_fail[9]``
     - 395.4
   * - ``rst_n``
     - input 200
     - 206.9 (198.3)
     - ``u_slice3/rst_n``
     - 267.1

The clock plan puts the header bus's far registers 19.2 ps ahead of the
top's mean on e3 (3.5 ps on t6). At FF the earliest header arrival is
11.3 ps after the slice's mean, and the spine's north registers need
``rw_data`` to hold until 19.5 ps after it. The loads of the slice outputs
at the top run from 0.9 to 28.3 fF (median 5.9 fF), against the 10 fF that
the slice's constraints give every output.

Pin by pin the two sides fit, since flat timing passes on e3 (+11.3 ps),
but with one budget a class the worst share and the least room fall on
different pins, so a class budget that covers the share leaves the slice
too little room at some pin.

Attempts
--------

Each attempt writes one budget a pin (``pin_budgets.py --sdc``), never
below the class budget of the plan, into an SDC that the slice's core
constraints source after the class budgets; each class entry of the
slice's sign-off configuration takes the loosest bound of its pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Budgets
     - Flow: placement, tree, routed, after repair (ps)
     - Sign-off
   * - r15
     - the plan's class budgets
     - -69.2, -9.2, -54.8, +10.4
     - PASS: setup +13.7 ps, hold +7.0 ps
   * - s1
     - max: worst share with the far register moved to the mean, plus the
       43.3 ps margin of run record "Placement slack, slice port budgets and
       hold buffers at the top"
     - -130.9, -99.3, -116.7, -75.8 (TNS -9,739)
     - not run
   * - s2
     - max: worst share where the far register sits, plus 6.3 ps (the
       difference between the flow's and sign-off's extraction on t5's
       worst path); each output's load from the top, rounded up to 1 fF
     - -53.0, -48.1, -129.7, -64.7 (TNS -6,094)
     - not run
   * - s3
     - as s2, with the slice's placement pricing wires from the extraction
       rules, set again after the timing-driven placement and the design
       repair (run record "Placement slack at the top, at its cause")
     - -38.0, -17.6, -163.5, +3.1
     - ``--only slack``: setup +14.6 ps, hold -1.1 ps at
       ``hdr_data[109]`` at FF
   * - s4
     - as s3, with minimum budgets too: at an input the earliest arrival
       after the mean in any run less 6.3 ps (0 to 95 ps), at an output
       the spine's hold need plus 6.3 ps as a negative delay (-40 to
       +95 ps)
     - -38.0, -18.7, -151.6, -6.0 (TNS -10.3)
     - ``--only slack,sdc``: PASS, setup +1.3 ps, hold +2.0 ps

Against the s1 budgets the routed r15 read -98.0 ps; against s2's, -59.8 ps
with 10 fF on every output and -31.4 ps with the loads from the top. In s1
and s2 the misses spread from the port paths into the slice: the header
clock gate enables (-75.8 ps in s1), the rewrite outputs (-61.5 ps) and the
locator's longest-match registers, fed across the slice by the aligner
(-64.7 ps in s2). s4's slice has 48,126 cells and 5,144 hold buffers,
against r15's 48,225 and 4,832.

The top around s4
-----------------

The top was built around s4 twice. With the placement and routing changes
of t7 (t8), its placement read -56.7 ps (``scan_out[58]``; -21.2 ps at
``u_slice1/hdr_data[508]`` among the core clock's endpoints) and flat timing
in func at SS -31.7 ps, at ``u_south0.out_payload[62]``, an input port path
with seven hold buffers, and -2.1 ps inside the slices
(``u_aligner.src_words_c[2]``).

The second build, t8b, used the flow as it is, only the slice changed. Its
placement reads -2.8 ps (TNS -2.8 ps), against -43.7 ps with r15, since the
slice's header paths now leave the spine the room that its shares take. The
repair on routed wires ended at +10.5 ps setup and +9.7 ps hold, with 73,588
cells at the top (17,247 hold buffers; e3: 74,874 and 17,408). Flat timing
in func at SS reads -2.1 ps, inside the slices only
(``u_aligner.src_words_c[2]``, +1.3 ps in the slice's own sign-off); every
spine path passes. The slew ECO left 278 pins over the 250 ps target (e3:
8), up to 520.9 ps at ``u_north0.skid_data[203]``: the nets from the
slices' tied ``rw_data`` pins to the north port registers. Those pins have
no timing arc in the slice's view, so no repair times their nets, and
whether a long one gets a buffer depends on the rest of the repair; e3's
has one on ``u_slice3/rw_data[161]``, t7's and t8b's have none.

t9 is t8b with one more step in the top's placement: a buffer at the pin on
each net from a slice output that has no timing arc (576 nets), so that the
repairs time those nets like any other. Its placement reads -10.5 ps
(TNS -10.7 ps), the slew ECO leaves 10 pins over the target (e3: 8, the
same AHB read data and scan outputs), and the top has 74,773 cells with
16,904 hold buffers. Flat timing misses by 2.1 ps inside the slices in func
and mbist at SS, as in t8b, and by 2.8 ps of hold in shift at FF, from
``scan_in[53]`` to ``u_engine.entry[220]``, whose clock comes 55.7 ps after
the reference that flat timing counts the input from. t10 added 5 ps to
the slice's setup margin on routed wires and 4 ps to the top's hold margin,
for those two misses; the slice's repair then ended at -5.5 ps and flat
timing at -54.0 ps.

t11 is t9 with two scripted changes instead. The slice's slew ECO stage
(``flow/eco_slew.tcl``) now also moves each cell on the worst path to an
endpoint with less than ``route(eco_setup_margin)`` of setup slack, 8 ps for
the slice, to the next faster flavour: 368 cells in three rounds, with no
cell moved and no wire changed. The top's repairs on routed wires keep
12 ps of hold, against the 11 ps by which flat timing's reference follows
the spine's. The top's placement reads -3.8 ps, and flat timing passes in
every mode and corner: func and mbist +8.1 ps setup at SS and +4.8 ps hold
at FF, shift +3.1 ps hold at FF. The slew ECO leaves 7 pins over the target,
all on AHB read data and scan outputs. The top holds 72,867 cells with
15,422 hold buffers, and the slice 48,114 cells with 5,144 hold buffers.

``make signoff`` on a clean clone of t11 failed at the slice after 660 s:
27 checks passed, among them slack (setup +9.4 ps, hold +2.0 ps), sdc,
clocks and constrained, and two failed::

    FAIL  electrical   16 of 19 items passed, 157 s
          fail slew/func/SS: 2 pins over; worst load_slew20471/A 0.3287 ns
          (at most 0.32), load_slew20470/A 0.3265 ns (at most 0.32)
    FAIL  record       17 of 18 items passed, 0 s
          fail wire_length_um: 6.1281e+05, recorded as 5.9344e+05
          (within 1.19e+04)

The two pins lie on the slice's scan enable tree, which case analysis holds
constant in func and mbist. The repairs leave the nets of a port under case
analysis unbuffered unless told to (``repair_design -case_ports``), so the
tree keeps the buffers that placement gave it, and the slew ECO can only
move drivers to a faster flavour: 24 pins stayed over its 250 ps target,
the worst at 338.8 ps in the flow's timing, where r15 left 9. The record
check compares with the csv of r15, which a new layout replaces
(``signoff run --record``).

The top's run of the same sign-off went on against t11's top, and was
stopped before it ended. By then these checks had passed: placement, drc, lvs, grid,
crossings, macros, parasitics, electrical, slack and corners, with setup
+21.1 ps at SS and hold +10.4 ps at FF (e3: +7.8 ps and +5.8 ps), besides
the checks of the bench, equivalence and design. Power, ir, clocks, sdc,
constrained, exceptions, routing and the rest had not ended, and the
levels check would fail on the slice's verdict.

Outcome
-------

s4 meets budgets taken from the routed top in sign-off's slack and
constraint checks, with 1.3 ps of setup and 2.0 ps of hold to spare, and
the top built around it meets the placement bar with 34 ps to spare. The
margin of 6.3 ps covers only the difference between the two extractions:
the shares moved by up to 37 ps between t6 and e3, so these budgets hold for
e3's layout and would need deriving again after the top changes. The
first top built around s4 that passes flat timing is t11, with the slice's
ECO; its slice failed sign-off's slew limit on two pins of the scan enable
tree, so the slice stays at r15 with the plan's class budgets, and this
class stays open. ``repair_design -case_ports`` in the slice's clock tree
stage was tried on t11 and left the same 24 pins over the target: it
buffers the port's own net, not the tree behind the port's buffer. A
design repair in that stage with the scan enable free of its case analysis
left 20 pins over the target, the worst at 349.3 ps: the slews that fail
come after routing, where the repair on routed wires still holds the scan
enable constant. The next steps are a slew repair of that tree on routed
wires, a csv written from the new layouts, and the whole sign-off of both
levels.

Run record "Whole sign-off with the slice budgets from the routed top"
takes these steps: the scan enable tree repaired on routed wires (t12),
hold buffers out of the top's paths that miss setup (t12b), a listed ECO
from sign-off's report (t12c), and the whole sign-off of both levels.
