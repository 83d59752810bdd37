25: A table command between two AHB-Lite resets, and the top rebuilt around the mend
=====================================================================================

The interface specification (section Resets, ``ahb_hresetn``) lets the core
side carry out a command that it copied before an AHB-Lite reset, and let
software write the next command at once after the release. A second
AHB-Lite reset then lost that next command whenever the core side was still
busy with the first one: at the rated clocks, a SID entry B written between
two minimum-length resets, while the core side still waited on the table
clear after a core reset or still ran an MBIST command A, was never written,
every packet to its SID was punted, and STATUS read 0, so software could not
tell.

Cause and mend
--------------

An AHB-Lite reset holds ``req`` for three of its cycles and then drops it,
and the command engine copies only in its IDLE state. After the first reset
the ``hclk`` side no longer knew that the core side was still busy with A,
so it took B at once and raised ``req`` while the engine sat in WAIT_READY
or MBIST. The second reset dropped that request before the engine came back
to IDLE, so B was never copied.

The command engine now drives a registered level, ``engaged``, high from
the synchronized request until it is idle with the request seen low. It
crosses to ``hclk`` through a two-flop synchronizer (``u_ahb.u_engaged_sync``).
An AHB-Lite reset that meets an open handshake or an engaged core side sets
``core_held`` in the target, and busy stays high after the release for as
long as the synchronized ``engaged`` or ``ack`` is high. Writes wait
meanwhile, so the next command is raised only when the engine can copy it,
and a later reset holds its request for an idle engine. ``handshake_stale``
still keeps a left-over request or acknowledge out of busy until the next
COMMAND write, so busy falls once and then reads 0 until that write. After a
reset right behind a COMMAND write, busy now reads 1 for the first one to
three reads and then 0, where the specification said 0 throughout. The
specification's section Resets and the bench's test of STATUS after an
AHB-Lite reset follow the new rule.

The power-up case is unchanged: staging, COMMAND and ``req`` have no reset,
and the reset holds a power-up ``req`` for three cycles like a real one. The
specification now states the order that keeps it from being carried out: at
power-up, ``core_rst_n`` stays low until ``ahb_hresetn`` has been low for
four ``hclk`` cycles.

A simulation of the target and the engine alone, outside the project, swept
the reset over edges 1 to 8 after a COMMAND write and over ``core_clk``
phases 90 ps apart. It flagged a copy made while the ``hclk`` side was no
longer held, the case that lets a later write change staging under the copy.
There was none at the rated clocks or with the reset lengths that the
specification now gives for a slow ``core_clk`` (``R`` of 4 up to 2 ns, 8 at
4 ns, 9 at 5 ns), and there were 1, 112 and 56 with 4 cycles at 4 ns and 4
and 5 cycles at 5 ns.

The test
--------

The bench's ``resets`` run gains the case, written from the specification
and the defect's failing case (doc/testbench.rst). A command A is held on
the core side, either by the table clear after a 16-cycle core reset or by
an MBIST run with ``mbist_mode`` high. A minimum-length AHB-Lite reset comes
10 to 30 ``hclk`` cycles after A's COMMAND data phase. From the first cycle
after the release, the bench writes STAGE0, STAGE1 and COMMAND of a SID
entry B, and resets again for 4 to 6 cycles, 1 to 20 cycles after B's data
phase. STATUS is polled throughout. After A has ended and the tables are
loaded again, windows through A's and B's entries go down every pipe. Six
repetitions of each kind alternate. The earlier test of STATUS after a
reset behind a COMMAND write now lets busy read 1 until its first 0.

On the RTL before the mend (6aaaaf6), sign-off's bench check failed the
run, with B lost in four of four repetitions before the bench's cap of 20
errors ended it::

    BENCH   STATUS busy C1RC1R0 (C COMMAND write, R reset), STAGE0 completed 198 core cycles before the first command can end
    BENCH ERROR core cycle 102614: pipe 0 result 3395 (edge 0 at 102598, versions 792..792): seen punt 1 reason 10 ...
    BENCH FAIL: 20 errors

With the mend (7dabe86) every repetition passes, and B's STAGE0 waits 255 to
270 ``hclk`` cycles behind the clear and about 1,890 behind the MBIST run::

    BENCH reset from edge 1 after COMMAND: 16 repetitions at 16 core_clk phases, 16 with busy 1 after the release, 0 breaking the busy rule
    BENCH reset from edge 8 after COMMAND: 16 repetitions at 16 core_clk phases, 0 with busy 1 after the release, 0 breaking the busy rule
    BENCH command between AHB-Lite resets: 0 of 6 behind the clear and 0 of 6 behind MBIST broke STATUS or waits
    BENCH run resets: 13672 results, 11050 forwarded, 2622 punted

Layout: run t20
---------------

The change adds four flops and a few gates to the spine, so the top was
laid out again from synthesis (run t20, commit 7dabe86) in the build folder
of t19. The slice's synthesis ran again, since it reads every RTL file, and
gave the same netlist, so its floorplan and every later stage were kept
from t19 (and t17). No listed ECO, metal change or patch of an earlier
layout exists in the tree.

The new placement closed with margin. After the routed repairs the
hold buffer recovery took out 3,757 of 9,756 hold buffers, net of 53 put back,
and the timing ECO needed three rounds::

    eco: before: func_slow 9.7/30.8 func_fast 175.0/10.0 mbist_slow 9.7/30.8 mbist_fast 175.0/10.0 shift_slow 5217.2/18.3 shift_fast 5544.9/4.1 ps (setup/hold)
    eco: 15 cells swapped, 77 hold buffers, 0 shield buffers, 0 chain buffers out
    eco: after: func_slow 10.1/32.1 func_fast 175.0/12.0 mbist_slow 10.1/32.1 mbist_fast 175.0/12.0 shift_slow 5217.2/18.0 shift_fast 5544.9/12.0 ps (setup/hold)

The whole sign-off of t20 (``--record -j 8``) had passed 20 checks, the
bench, mutants, drc, lvs and slack among them (setup +11.3 ps, hold
+12.0 ps), when electrical failed at SS in every mode::

    FAIL  electrical   16 of 19 items passed, 4961 s
            fail slew/func/SS: 2 pins over; worst load_slew38256/A 0.3359 ns (at most 0.32), u_core_clock_mux.u_sel_inv/Y 0.3276 ns (at most 0.32)

The clock mux select inverter ``u_core_clock_mux.u_sel_inv`` is an INVx2 in
the RTL. The repairs had sized it down to INVx1, and it drove a 110 um net
from the die's left edge to a repair buffer. Case analysis holds that net
constant in every mode, so the repairs and the timing ECO see no slew on it.
The slew ECO had already taken the inverter to SLVT and can only swap
flavours. The run was stopped there, before power, ir, clocks, sdc,
constrained, exceptions and routing.

Layout: run t21
---------------

t21 is t20 with a new stage on the routed top between the timing ECO and
fill (``flow/top/slew_size.tcl``, commit 6989e26). It frees every input of
its case analysis, times on OpenROAD's extraction as sign-off does, and takes
each driver of a pin over 300 ps one drive strength up, in a trial that
places and routes the change. It fails if a pin stays over::

    slew: u_core_clock_mux.u_sel_inv INVx1_ASAP7_75t_SL -> INVx2_ASAP7_75t_SL: load_slew38256/A 335.2 ps
    slew: round 1, 0 router markers
    slew: 1 drivers sized up, 0 drivers over 300 ps left

Flat timing passes in every mode and corner with setup +11.0 ps and hold
+2.6 ps, so it again meets 3372ccf's +6.4 ps. Both routed netlists are
proven equal to the RTL, and the scan shift simulation passes on all 60
chains at the top.

Results
-------

The top's whole sign-off of t21 ran with ``--record -j 8`` in the working
build folder and took 9,799 s. It passed 29 checks and failed one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail gw_slice: build/signoff/gw_slice/report.json says PASS, but changed since: rtl/gw_ahb_target.sv, rtl/gw_cmd_engine.sv, rtl/ermenek_gw.sv
    SIGNOFF FAIL ermenek_gw (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

Sign-off counts every RTL file among the slice's inputs, so the slice's
report of t19 no longer stood once the spine's RTL changed, although the
slice's netlist and layout did not. The slice's whole sign-off was then run
again (``--record -j 8``) on the same layout, in 935 s, and passed with
every figure as in t19::

    SIGNOFF PASS gw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

 The top's
``levels`` check, run alone after it with its own ``--out``, passed::

    PASS  levels       1 of 1 items passed, 61 s

No whole run of the top followed it here. The top's whole run after the
slice's, at this RTL and on these layouts, is in run record "Release 1.1",
and passed.

The top's figures from its whole run::

    figures: bench_packet_interval_cycles=3 bench_header_to_rewrite_cycles=15 bench_mbist_cycles=5162 synth_cells=31865 die_area_um2=2.313e+05 core_area_um2=2.313e+05 cell_area_um2=8895.4 wire_length_um=1.9576e+06 power_mw=366.6 period_ns=0.7407 setup_slack_ns=0.010025 hold_slack_ns=0.011996 timed_endpoints=94537 exceptions=21 excepted_endpoints=1834 max_delays_ns=0.7407

.. list-table:: t21 against t19 and 3372ccf
   :header-rows: 1

   * - Figure
     - 3372ccf
     - t19
     - t21
   * - top sign-off setup / hold (ps)
     - +4.9 / +2.3
     - +9.3 / +11.9
     - +10.0 / +12.0
   * - flat timing setup / hold (ps)
     - +6.4 / +2.3
     - +5.6 / +2.6
     - +11.0 / +2.6
   * - top power / leakage (mW)
     - 368.7 / 0.20
     - 366.69 / 0.19
     - 366.60 / 0.19
   * - top IR drop, VDD / VSS
     - 1.70% / not given
     - 1.93% / 1.57%
     - 1.55% / 1.41%
   * - IR drop, slice + top, VDD / VSS
     - not given
     - 2.88% / 2.48%
     - 2.50% / 2.33%
   * - top hold buffers
     - 17,805
     - 5,541
     - 6,076
   * - top cells (slices not counted)
     - 75,356
     - 62,646
     - 63,426
   * - endpoints within 5 ps of sign-off, top / slice
     - not run
     - 99.7% / 87.8%
     - 99.9% / 87.8%

Flat timing's worst setup in t19 was the header input path to
``u_south1.out_payload[350]`` at +5.6 ps. In t21 the worst is +11.0 ps,
and sign-off's own is +10.0 ps. The own checks pass 14 of 14 on t21, with the IR sum of both levels at
2.50% and 2.33%.

A CI rehearsal on a clean clone of 6989e26, with an empty build folder and
an empty home folder, passed all 20 steps in 2,076 s. It ran beside the
top's whole sign-off of t21 (8 jobs), and beside the own checks for its
first minutes, on the 15 cores of this machine. Its longest steps were
``top_route`` (1,030 s), ``top_function`` (878 s) and ``top_layout``
(762 s).

What failed or went unchecked
-----------------------------

- The whole sign-off of t20 failed electrical on the clock mux select net,
  and was stopped before its last seven checks. t21 mends it by a stage on
  the routed database.
- The slice was not laid out again, since its netlist did not change. Its
  figures are those of t19.
- The bench runs at the rated clocks only. The reset length for a slow
  ``core_clk`` was checked only in the simulation of the target and engine
  above, which is not part of the project, and the reset order at power-up
  rests on reasoning from the RTL alone.
- ``make release`` was not run here, and the hand-off views of t21 were
  not built; both are in run record "Release 1.1".
