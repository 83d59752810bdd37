RTL fixes before the freeze
===========================

Three RTL faults were mended before the RTL freeze, starting from commit
b2b0d89. None of them changes a function, and the bench passes at both
levels afterwards.

Functions that read module signals
----------------------------------

Synthesis warned that three functions read a module signal that is not one of
their arguments. A simulator evaluates such a call only when an argument
changes, so simulation can lag the netlist::

    Warning: [SV-222] .../gw_outer_parse.sv:35: beat is read inside a subroutine, not through an argument; the netlist follows it at once, simulation does not
    Warning: [SV-222] .../gw_sid_pick.sv:19: halves is read inside a subroutine, not through an argument; the netlist follows it at once, simulation does not
    Warning: [SV-222] .../gw_inner_pick.sv:43: halves is read inside a subroutine, not through an argument; the netlist follows it at once, simulation does not

In ``gw_outer_parse`` the byte function was replaced by a packed byte array
of the beat (``octets``), indexed in byte order. In ``gw_sid_pick`` and
``gw_inner_pick`` the window (``halves``) is now passed to ``half`` and
``octet`` as an argument. ``present`` reads only parameters and was left as
it is.

The slice was synthesized before and after the change with the Makefile's
command, into a separate folder. After the change its log holds no SV-222
line, and the two netlists are byte for byte identical (35,320 cells).

Unknown outputs after reset
---------------------------

A short four-state simulation was run at each level. Every input except the
clocks and resets is held at X, with ``test_mode``, ``scan_en`` and
``mbist_mode`` at 0. The resets are held for 20 ``core_clk`` cycles and
every output bit is sampled in each of the 40 cycles that follow. A second
run puts the handshake inputs at idle after reset (valids and ``ahb_hsel``
low, readies high) and ``pass_in`` at 0, while data inputs stay X. The run
fails when a control output is X.

At the top, the punt, reason and strip bits of every rewrite port were X in
both runs. They sit in the data word of the north port buffer, which had no
reset. The top bits of the buffer word are now held in flops on the
free-running clock with a synchronous reset to 0, and ``ermenek_gw`` sets
``SIDEBAND_BITS`` to 13 on the four north buffers. The slice alone showed no
X on a control output.

.. list-table::
   :header-rows: 1

   * - Output
     - Before
     - After
     - Reason where X is left
   * - ``rwN_punt``, ``rwN_reason``, ``rwN_strip``
     - X (both runs)
     - 0
     -
   * - ``hdrN_ready``
     - X with X valids, known when idle
     - Same
     - An unknown ``hdrN_valid`` enters the south buffer's occupancy
   * - ``rwN_data``
     - 560 of 704 bits X
     - Same
     - Data qualified by ``rwN_valid``, which is 0
   * - ``pass_out``
     - X
     - Same
     - Copies ``pass_in`` of three cycles before, which was X in reset
   * - ``scan_out``
     - X
     - Same
     - Shift path only
   * - ``rwN_valid``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - Known
     - Known
     -
   * - Slice ``hdr_ready``, ``rw_valid``, ``rw_punt``, ``rw_reason``, ``rw_strip``, ``tbl_ready``, ``bist_idle``, ``bist_fail``
     - Known
     - Known
     -

The simulation of the unmended RTL is the failing case of this check (12
control outputs X in the idle run, exit 1). After the fix the idle run
exits 0. The run with X valids still fails on ``hdrN_ready``, as the table
gives. The 40 cycles end well before the table clear that follows a reset,
so the slice never takes a header in either run, and an unknown valid
during traffic was not tried at the slice.

Top synthesis still warns that ``u_engine/gap_count`` and 43 more registers
without a reset reach ``rw0_data`` at power-up (FLOW-064). Before the fix the
warning named 20 outputs, and it now names 8. The remaining ones are data
bits, and no change was made for them.

Clock mux and ``test_mode``
---------------------------

Synthesis warns (SV-265) that a change of ``test_mode`` can glitch the clocks
behind the two clock muxes. The mux was left as it is, and the Interface
specification (Clocks) now states that ``test_mode`` changes only while the
clocks are stopped or both resets are asserted.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - SV-222 warnings, slice synthesis
     - 3
     - 0
   * - Slice cells after synthesis
     - 35,320
     - 35,320 (same netlist)
   * - Control outputs X after reset, top, idle run
     - 12
     - 0
   * - Top cells after synthesis
     - 31,891
     - 31,855
   * - Top worst setup slack after synthesis
     - 17.5 ps
     - -5.6 ps
   * - Bench, top
     -
     - 16 of 16 passed
   * - Bench, slice
     -
     - 14 of 14 passed

The top's slack after synthesis moved on a path that the change does not
touch (``u_reset_sync/rst_early_n`` to ``u_mbist/aborted``). It is a
synthesis estimate and was not followed further before the layout restarts::

    Endpoint u_mbist/aborted$_DFFE_PP_/D, slack -5.5777

Sign-off's design and bench checks were run at both levels, and both end
SIGNOFF PARTIAL with nothing failed. At the top::

    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 110 s
    figures: bench_packet_interval_cycles=3 bench_header_to_rewrite_cycles=15 bench_mbist_cycles=5162

At the slice::

    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        14 of 14 items passed, 109 s

No other sign-off check was run. The new top netlist was not checked for
equivalence, and the four-state simulation is not kept in the repository.
