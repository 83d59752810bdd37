RTL pipelining for the routed slice
===================================

This change was built and routed on a separate copy of the project and is
not in the frozen RTL. While it was made, the slice outline was sized for
63% after routing (runs/06_first_routing.rst), and the unchanged RTL then
met setup and hold in sign-off's whole run of the slice. The pipelining
adds 3,049 cells and 2,978 registers and rests on two ordering rules of its
own (locator writes at least four cycles apart, packets at least three
cycles apart for the late adjacency address), which the testbench passed
but no proof covers. It stays the first step if later runs need margin in
the slice. The record below is as the run left it.

After detailed routing and repair on extracted wires, the slice missed
1.35 GHz at SS by 70.5 ps, with 245 failing endpoints. Placement had shown
+0 to +20 ps on the same paths, so 70 to 80 ps of wire delay appeared only
after routing, where the slice's logic sits in narrow strips between the SRAM
columns. The worst paths before the change, from the routed and repaired
slice::

    -70.5  u_lookup.u_locator.g_entry[7].length_q[3] -> u_lookup.u_locator.winner_q[8]
    -68.6  u_lookup.u_locator.g_entry[13].length_q[2] -> u_lookup.u_locator.longest_q[17]
    -68.6  u_aligner.inner6_a[27] -> u_aligner.a2_punt
    -64.5  u_table_writer.g_beat[0].beat_q[4] -> u_lookup.u_route.g_group[6].u_group.u_collar.g_wide.u_sram.u_macro/wd_in[4]
    -64.5  u_lookup.u_route.g_group[2].u_group.u_collar.compare_expect_q[1] -> ...u_collar.bist_fail
    -64.2  u_aligner.inner4_a[5] -> u_aligner.src_fold_b[12]
    -58.5  u_aligner.inner4_a[15] -> u_aligner.src_words_c[8]
    -55.7  u_out_queue.read_slot_q[2] -> u_encap.inner_destination_mac_q[3]
    -55.6  u_lookup.u_route.g_group[5].u_group.u_collar.read_data[70] -> u_lookup.u_adjacency.g_half[1].u_collar.read_index_q[5]

Each of these paths either decodes a value or buffers a select with a large
fanout across the strip. The nets with 18 to 44 fF cost 80 to 120 ps each
once routed. The header-to-rewrite latency stays at 15 cycles.

Changes
-------

Locator match. The 64-bit prefix mask is decoded from the length when the
entry is written and stored beside the prefix, and entries longer than 64
bits are made invalid at the same time. The 16 compares are registered at
edge 3. The rank, the length thermometer and the 65-way function select
follow from the registered matches and are registered at edge 4. A second
copy of the match register drives the thermometer. A locator write waits
one cycle when it would otherwise land between a packet's compare and its
rank. The new length is ranked against the stored lengths when the write is
taken.

SID table. The locator now delivers its result at edge 4, which is one edge
later than before. The SID collars therefore take the read and the index
hash straight from those registers in the cycle before the SRAM edge (the
collar's ``LATE_READ`` option), and the SID SRAM edge stays at 5. The way
compare reads the locator result, which is held until the next packet's
edge 4, so the SID table's own key registers were removed. The no-locator
punt is set one stage later, at the same final result.

Route and adjacency. The eight tag compares are registered at edge 11 with
a copy of the order matrix. The next packet reloads that matrix at the same
edge. The longest-hit select and the adjacency index then drive the
adjacency SRAM address in the cycle before the SRAM edge (``LATE_READ``).
The index is read from the route groups' capture registers, which hold
until edge 13. The no-route punt moves one stage later.

Collars. Every collar registers the write index and data when it takes a
write, so the SRAM pins are driven locally instead of from the table
writer's beat registers across the slice. This adds no cycle, because the
data was already held for the whole request. The MBIST compare is split
into 16-bit parts registered one edge after the capture register, and the
fail bit is set one edge later. The capture register stays the first
register after the SRAM. The last fail bit still reaches the controller
9 cycles before the end of the 16-cycle drain.

Aligner. Stage B registers the picked source (128 bits) instead of its
16-bit fold. Stage C registers the beat-2 source and ports unfolded, and
both folds move into the flow-hash stage. The slot selects for the beat-2
pick have their own copy of the stage A registers. ``a2_punt`` is the OR of
the punt conditions, without going through the reason priority.

Documents. In the Implementation plan, section Pipeline, the edge table and
the note on SRAM address registers were changed. The Interface
specification, section Table formats, now gives the locator write timing.

Results
-------

Synthesis went from 35,320 cells (10,048 registers, 20,718.7 um2) to
38,369 cells (13,026 registers, 21,530.6 um2). Placement timing is from
``make slice-synth slice-place slice-timing`` (``timing.func.txt``). The
routed figures come from ``make slice-repair``. The groups are the worst
endpoint of each path family, from a timing query of the same databases
with the flow's constraints and extraction (slow corner, propagated clocks).

.. list-table:: Worst setup slack at placement, by unit (ps)
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ``u_lookup.u_locator``
     - 44.2
     - 66.7
   * - ``u_aligner``
     - 29.3
     - 39.0
   * - ``u_lookup.u_route``
     - 46.6
     - 79.6
   * - ``u_lookup.u_adjacency``
     - 22.6
     - 90.4
   * - ``u_lookup.u_sid``
     - 34.0
     - 145.1
   * - ``u_lookup``
     - 60.2
     - 87.9
   * - ``u_encap``
     - 62.1
     - 97.0
   * - ``u_out_queue``
     - 46.9
     - 67.0
   * - slice, func and mbist
     - 22.6
     - 39.0

.. list-table:: Worst setup slack after routing (ps)
   :header-rows: 1

   * - Path family
     - Routed before
     - Routed after
     - Repaired before
     - Repaired after
   * - locator match and rank
     - -76.2
     - -45.8
     - -70.5
     - 18.7
   * - aligner (``a2_punt``, source and ports, ``a2_dst``)
     - -76.0
     - -18.3
     - -68.6
     - 18.7
   * - table writes (into the SRAM pins before, into the collars' write
       registers after)
     - -66.2
     - 63.3
     - -64.5
     - 62.5
   * - collar MBIST compare
     - -75.2
     - 73.6
     - -64.5
     - 73.5
   * - adjacency address
     - -37.6
     - -11.2
     - -55.6
     - 25.6
   * - encapsulation from the queue
     - -67.3
     - 107.3
     - -55.7
     - 106.9
   * - slice (repair report)
     -
     -
     - -70.5
     - 18.7

After repair, the slice has no failing internal endpoint, against 241
before in the same query. Before repair, 32 endpoints still fail, against
209 before. They are 17 in the locator, 9 in the aligner, 3 on the
adjacency address and 3 on the MBIST background word into a SID SRAM
(-27.5 ps), which was not changed. The worst of them is the locator's
function select at -45.8 ps, where the length thermometer feeds the 65-way
select. That path gained only 30 ps on the routed netlist, and repair closes
the rest. The encapsulation paths were not changed either, and they gained
from the different placement alone.

The bench passes at both levels (``signoff run ... --only design,bench``):
header-to-rewrite 15 cycles, one packet every 3 cycles, and MBIST 5,162
cycles. The slice's mutants check passes (``--only mutants``) with four
survivors, none of them in the logic changed here.

Not checked
-----------

Equivalence, the RTL structure checks and gate-level simulation were not
run on the new RTL. Port paths were left out of the path-family comparison,
because the timing query reports the output ports far below the repair
report on both netlists. The route groups' index is read from their capture
registers one cycle after the compare. This relies on no route SRAM read
being captured between edges 10 and 13, which the three-cycle packet
spacing gives.
