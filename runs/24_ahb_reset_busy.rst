24: STATUS busy after an AHB-Lite reset, and the top rebuilt around it
=======================================================================

The interface specification (section Resets, ``ahb_hresetn``) says that
STATUS reads 0, busy included, from the first cycle after an AHB-Lite reset
until the next COMMAND write, and that writes do not wait meanwhile. The
spine's AHB-Lite target broke that rule when the reset met a table command
that the core side had copied: busy read 0, then 1 again for a few reads,
and a STAGE write after a busy-0 read waited one to three cycles. No entry
was wrong, since both the open command and the next one were carried out
whole.

Cause and mend
--------------

The reset holds ``req`` for three of its cycles and then drops it. The
command engine raises ``ack`` in its FINISH state whenever ``req_sync`` is
still high, and it was when the drop had not yet crossed to ``core_clk``.
That acknowledge reached the ``hclk`` side after the release, with ``req``
already low, and ``busy_next = req_next | ack_sync`` followed it up, and
with it STATUS and the wait of a write.

``gw_ahb_target`` now keeps a register, ``handshake_stale``, that the reset
sets and the next COMMAND write clears, and masks busy with it. A request
or acknowledge left over from before the reset then neither shows in
STATUS nor makes a write wait. The handshake itself is unchanged: the
core side still carries out the command that it copied, a command written
after the reset raises ``req`` again, and the engine takes it once it has
ended the copied one (its FINISH state skips the acknowledge of a dropped
request), while ``ack_armed`` keeps the old acknowledge from closing the
new handshake.

The test
--------

The bench's ``resets`` run now ends with AHB-Lite resets of the minimum
four ``hclk`` cycles, first sampled low at each of the eight edges after
the edge that ends a table COMMAND's data phase, 16 times for each edge at
16 different ``core_clk`` phases (doc/testbench.rst). From the first cycle
after the release it reads STATUS eight times back to back, writes STAGE0,
STAGE1 and COMMAND of a second entry, and requires STATUS 0 and no wait
state; traffic through both entries on every pipe then shows both commands
carried out whole. On the RTL before the mend (commit ac5904c),
sign-off's bench check failed that run with 6 errors,
and the other 11 runs passed::

    BENCH reset from edge 1 after COMMAND: 16 repetitions at 16 core_clk phases, 0 with busy or a wait
    BENCH reset from edge 2 after COMMAND at core_clk phase 535 ps, STAGE0 after read 8: STATUS busy 0 1 1 0 0 0 0 0, write waits 0 0 0
    BENCH reset from edge 2 after COMMAND at core_clk phase 735 ps, STAGE0 after read 1: STATUS busy 0 0 0 0 0 0 0 0, write waits 1 0 0
    BENCH ERROR core cycle 68418: after an AHB-Lite reset from edge 2 after COMMAND, STATUS was not 0 or a write waited in 8 of 16 repetitions
    BENCH ERROR core cycle 73567: after an AHB-Lite reset from edge 3 after COMMAND, STATUS was not 0 or a write waited in 16 of 16 repetitions

.. list-table:: Repetitions with busy or a wait state before the mend
   :header-rows: 1

   * - First low sample, edges after the data phase
     - 1
     - 2
     - 3 to 5
     - 6
     - 7
     - 8
   * - Repetitions of 16
     - 0
     - 8
     - 16 each
     - 8
     - 2
     - 0

The report's edge c+1 is the bench's edge 2, since the bench counts from
the edge that ends the data phase. With the mend, every repetition passes
(``BENCH reset from edge N after COMMAND: 16 repetitions at 16 core_clk
phases, 0 with busy or a wait`` for N = 1 to 8), and all twelve runs pass
at both levels.

Layout: run t19
---------------

The RTL change adds one flop and a few gates to the spine, so the top was
laid out again from synthesis (run t19, commit cd96454) rather than
mended by an ECO on t18's routed database. The build folder started empty,
since the earlier build caches were gone, so the slice was rebuilt too: its
synthesis netlist does not depend on the spine, and every slice figure of
the whole sign-off below equals t17's. No listed ECO, metal change or patch
of an earlier layout exists in the tree, so none had to be kept aside.

The small change moved the whole top placement. After the routed repairs
and the hold buffer recovery the top read -86.6 ps of setup at SS, and the
timing ECO began at::

    eco: before: func_slow -83.4/30.6 func_fast 138.5/10.9 mbist_slow -83.4/30.6 mbist_fast 138.5/10.9 shift_slow 5282.4/30.6 shift_fast 5556.1/4.4 ps (setup/hold)
    eco: round 1, 78 endpoints under 10 ps of setup, 58 under 12 ps of hold

Faster flavours (278 cells) mended all but two endpoints. The ECO then
failed with ``u_north0.g_sideband.out_sideband[5]`` at -2.6 ps and
``u_north3.g_sideband.out_sideband[0]`` at +8.2 ps, against its 10 ps
margin, with no cell left to swap. The first path runs from the slice pin
``u_slice0/rw_strip[5]`` through 13 BUFx2 repair buffers in series, one
every 22 to 44 um over 390 um, each driving only the next::

    3.8   20.5   27.4  761.6 v rebuffer26173/Y (BUFx2_ASAP7_75t_SL)
    3.8   20.3   28.3  789.9 v rebuffer8598/Y (BUFx2_ASAP7_75t_SL)
    3.9   20.8   28.3  818.2 v rebuffer23956/Y (BUFx2_ASAP7_75t_SL)

The buffers come from several repair passes (their numbers run from 8,596
to 27,932), each of which split a segment again. The ECO now has a move for
such a path: on a setup path with nothing left to swap, it takes out every
second buffer of a run of three or more buffers that each drive only the
next, and sizes the ones kept to BUFx4. In its third round it took out 15
buffers of the two chains and kept 16, and its fourth round found no
endpoint under a margin::

    eco: 15 chain buffers taken out, 16 kept
    eco: round 4, 0 endpoints under 10 ps of setup, 0 under 12 ps of hold
    eco: after: func_slow 10.1/30.6 func_fast 163.1/12.0 mbist_slow 10.1/30.6 mbist_fast 163.1/12.0 shift_slow 5282.4/30.6 shift_fast 5556.1/12.0 ps (setup/hold)

Results
-------

Both levels ran sign-off whole with ``--record``, the slice first, by the
steps of ``make signoff`` in the working build folder. Those runs began
before the bench gained its reset test, so their function checks ran the
bench of e853fe2. Sign-off's function checks (lock, design, bench, mutants,
coverage, gatesim) were then run again at both levels with the bench of
253ef6e and the mended RTL, each with its own ``--out``, and passed. The
whole runs took 2,243 s (slice) and 12,630 s (top), the function runs 801 s
and 1,443 s. The verdict lines of the whole runs, and the function runs'
results as their reports give them::

    SIGNOFF PASS gw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ermenek_gw: 30 passed; not applicable: frozen, antenna, faults, record
    gw_slice function checks: lock, design, bench 15 of 15, coverage (lines 522 of 522, branches 222 of 222), gatesim 24 of 24, mutants 30 of 30 and 19 of 20
    ermenek_gw function checks: lock, design, bench 17 of 17, coverage (lines 820 of 820, branches 338 of 338), gatesim 24 of 24, mutants 27 of 30 and 19 of 20

.. list-table:: t19 against t18 and 3372ccf
   :header-rows: 1

   * - Figure
     - 3372ccf
     - t18
     - t19
   * - slice sign-off setup / hold (ps)
     - +9.4 / +2.0
     - +12.1 / +2.6 (t17)
     - +12.1 / +2.6
   * - top sign-off setup / hold (ps)
     - +4.9 / +2.3
     - +11.7 / +12.0 (slack check alone)
     - +9.3 / +11.9
   * - flat timing setup / hold (ps)
     - +6.4 / +2.3
     - +11.2 / +2.6
     - +5.6 / +2.6
   * - top power / leakage (mW)
     - 368.7 / 0.20
     - not run
     - 366.69 / 0.19
   * - slice power (mW)
     - 85.08
     - 85.07 (t17)
     - 85.07
   * - top IR drop, VDD / VSS
     - 1.70% / not given
     - not run
     - 1.93% / 1.57%
   * - IR drop, slice + top, VDD / VSS
     - not given
     - not run
     - 2.88% / 2.48%
   * - top hold buffers
     - 17,805
     - 8,505
     - 5,541
   * - slice hold buffers
     - 5,144
     - 2,989
     - 2,989
   * - top cells (slices not counted)
     - 75,356
     - 65,834
     - 62,646
   * - endpoints within 5 ps of sign-off, top / slice
     - not run
     - 99.6% / 87.8% (t17)
     - 99.7% / 87.8%

Flat timing's worst setup is the header input path ``hdr1_data[350]`` to
``u_south1.out_payload[350]``, through two of the kit's delay cells. Sign-off
reads it at +9.3 ps, with the input delay counted from
``u_engine.entry[203]`` (clock at 474.1 ps); flat timing, which sees every
slice register too, counts it from a register clocked at 477.9 ps and reads
+5.6 ps. The top's hold buffers fell from t18's 8,505 to 5,541 because its
recovery took out 4,596 of 10,070 this time, against 1,844 of 9,775 on t17;
the two placements differ throughout, and the reason for the larger share
was not traced. Equivalence of both routed netlists to the RTL, both
simulations (60 chains at the top) and the own checks on t19: 14 of 14 pass.

A CI rehearsal on a clean clone of b51fda7 (the later commits change
records and documents only), with an empty build folder and an empty home
folder and nothing else running, passed all 20 steps in 2,308 s.

What failed or went unchecked
-----------------------------

- The whole sign-off runs ran the bench before its AHB-Lite reset test;
  the function checks with that test ran afterwards, apart from the whole
  runs. No whole run at one commit covers both.
- ``make release`` from a clean checkout was not run, and the hand-off
  views of t19 were not built.
- Flat timing's setup, +5.6 ps, is 0.8 ps short of 3372ccf's +6.4 ps.
- The bench meets 16 of the 37 phases that its applied core clock allows
  at each of the eight reset start edges, and uses SID entries only.
- An AHB-Lite reset right behind a command that waits on the core side for
  one copied before an earlier AHB-Lite reset can lose that command, even
  at the rated clocks (interface specification, section Resets). It was
  seen in a simulation of the target and the command engine, not in the
  bench, and the design does not change there.
- The ECO's chain move keeps no trial that would be undone if a chain's
  endpoint got worse; the stage's last timing decides, and it failed no
  endpoint on t19.
