Ermenek-GW test description
===========================

Ermenek-GW has full scan and a memory BIST. All 53,197 flops of the four
slices and the spine are scan flops on 60 chains, and one MBIST controller in
the spine tests the 48 SRAMs at the core clock through a collar beside each
SRAM. The figures come from the routed slice of run t19 and the routed top of
run t21, the layouts of release 1.1.

Pins and modes
--------------

The test pins stand on the west edge, on M4 (``scan_in`` and ``scan_out`` on
M4 and M6).

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Use
   * - ``test_mode``
     - in
     - both clock muxes select ``scan_clk``
   * - ``scan_en``
     - in
     - shift enable of the scan flops, test enable of the clock gates
   * - ``scan_clk``
     - in
     - shift clock
   * - ``scan_in[59:0]``, ``scan_out[59:0]``
     - in, out
     - chain ends
   * - ``mbist_mode``
     - in
     - MBIST enable, asynchronous, closes header intake

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks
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
     - ``scan_clk`` in both domains

The clock muxes ``u_core_clock_mux`` and ``u_bus_clock_mux`` are an inverter
and an AO22 cell each, so they are not glitch-free. Change ``test_mode`` only
while the clocks are stopped or both resets are asserted. In shift, nine BUFx4
cells delay ``scan_clk`` into the bus mux, because the ``hclk`` tree is about
280 ps shorter than the core tree at SS (mean arrivals of t21). All 265 clock
gates (61 in each slice, 21 in the spine) are ICG cells with the test enable
on ``scan_en``, so the registers behind them shift.

Scan chains
-----------

Chain k of slice N is on ``scan_in[12N+k]`` and ``scan_out[12N+k]``. The SDFH
flop has only an inverted output, so a chain of odd length inverts. The order
and polarity of each chain are handed off beside the netlists
(``gw_slice.scan_chains.txt`` and ``ermenek_gw.scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Flops each
     - Inverting
   * - 12N to 12N+10, 12N+11
     - slice N
     - 838, 830
     - no
   * - 48 to 50, 52 to 54, 56, 57
     - spine, ``core_clk``
     - 1,148
     - no
   * - 51, 55, 58
     - spine, ``core_clk``
     - 1,149
     - yes
   * - 59
     - spine, ``hclk`` flops only
     - 374
     - no

#. The flops are stitched by location after the first global placement, in
   bands of equal count from south to north.
#. At the top, once the clock tree is built, each chain is wired again with
   the same flops and ends, leaf net after leaf net of the tree, and the
   flops of one net from late to early clock. A hop within one leaf net
   shares its clock path up to the leaf, so it needs no hold buffer at FF.
   ``scan_chains.txt`` gives this order, and ``scan_chains.placed.txt`` the
   order of the placement.
#. Chain 59 holds the ``hclk`` flops alone, so no chain crosses between the
   clock trees.
#. No chain ends on a synchronizer's first stage. The stitch marks 279 spine
   flops fed from ``core_rst_n``, ``mbist_mode``, ``ahb_hresetn`` or the other
   domain, and moves another flop to the end of a chain that would end on one.
   The slice has no synchronizer.

You shift at up to 100 MHz (``scan_clk`` of 10 ns, uncertainty 22 ps for
setup and 8 ps for hold). In shift each port has a budget of 4 ns from the
mean ``scan_clk`` arrival at the registers (557 ps at SS in t21). Shift
timing passes with +5.51 ns of setup and +2.6 ps of hold in the slice
(sign-off of t19), +5.22 ns and +12.0 ps at the top (sign-off of t21), and
+5.22 ns and +2.6 ps flat across both levels (t21).

MBIST
-----

The controller runs March C- on all 48 SRAMs in parallel, first with a solid
and then with a checkerboard background, in which bit j of the word at
address a is v ^ j[0] ^ a[0]::

    any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)

Ten operations for each of 256 addresses in two backgrounds take 5,120
cycles. It starts once every slice reports an empty lookup pipeline, clears
the fail bits, and waits 16 cycles for the last compares before it releases
the SRAMs. A whole run takes 5,159 to 5,162 cycles against a limit of 50,000.
Each operation passes the spine's feed registers and a register in each
collar, so it reaches all SRAMs with the same latency.

Each collar muxes the SRAM's enable, write enable, address and write data
between the functional side and the MBIST bus, on ``bist_sel`` and not on the
pin. No test logic sits between an SRAM's read data and its first functional
register. The collar compares the output of that capture register with the
expected word and sets a sticky fail bit on a mismatch.

To run MBIST from software:

#. Raise ``mbist_mode``. Packets already admitted are delivered.
#. Write COMMAND (0x20) with bit 16 set. This clears STATUS bits 1 to 3 and
   the fail registers.
#. Poll STATUS (0x24) until done (bit 1) is set. Bit 2 is aborted and bit 3
   failed.
#. Read MBIST_FAIL0 to MBIST_FAIL3 (0x30 to 0x3C), one for each slice. Bits
   0 and 1 are the SID ways, bits 2 to 9 route groups 0 to 7, and bits 10 and
   11 the adjacency halves.
#. Lower ``mbist_mode`` and write the tables again.

If ``mbist_mode`` is low when the command reaches the core side, the command
ends at once, done and aborted with no fail bit. If it falls during the run,
the controller stops, releases the SRAMs after the 16 drain cycles, and ends
done and aborted with the fail bits found so far. Once the SRAMs are released
and ``mbist_mode`` is low, each slice writes a zero entry to all 256
addresses of its SRAMs within 800 core cycles. Header intake stays closed and
table commands wait until this clear ends, and all lookups then miss.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - scan flush, ``gw_slice`` routed in t19
     - 12 of 12 chains of the lengths and polarity ordered
   * - scan flush, ``ermenek_gw`` routed in t21, four slices
     - 60 of 60 chains as ordered
   * - scan flush on copies with one flop bypassed
     - fails on slice chain 5 and spine chain 50 alone
   * - ``mbist``, good SRAMs under traffic
     - passes, 5,162 cycles
   * - ``mbist_fail``, three runs with a stuck SRAM
     - the right fail bit alone, in all four slices, in slice 1, in slice 0
   * - ``mbist_traffic``
     - aborted by a fall of ``mbist_mode`` in mid-run and in each cycle up
       to the collars taking the SRAMs, then clear and traffic

The flush shifts a separate pattern into each chain, in the four-state
simulator on the netlists without timing, from unknown state with the
functional clocks held low. The MBIST runs are part of the testbench, which
sign-off of t21 passed on the RTL and on the synthesized and routed netlists.

No ATPG patterns were generated, so there is no stuck-at or transition fault
coverage. Capture (``test_mode`` high, ``scan_en`` low) was neither
constrained nor simulated. Shift timing rests on static timing alone. MBIST
ran only on the project's SRAM models with a data bit stuck at 1, because the
kit's SRAMs have no bit cells.
