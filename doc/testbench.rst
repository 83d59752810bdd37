Top-level testbench
===================

The testbench ``ermenek_gw_tb`` drives every port of ``ermenek_gw`` and checks
every result against a reference model written from the interface
specification. It never looks inside the design instance ``dut``, overrides
no parameter and writes no file, so the same bench runs on the RTL and on
every netlist.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/gw_model_pkg.sv``
     - The reference model: window parser with every punt reason, locator
       match, SID ways, route groups with their hashes, adjacency, and the
       704-bit rewrite. The class ``gw_shadow`` holds the tables of the four
       slices as software wrote them, with a log of recent table commands.
   * - ``tb/gw_bench_pkg.sv``
     - A repeatable random generator, the window builder, table entry
       encoders, and table plans (the table contents and the flows that use
       them).
   * - ``tb/ermenek_gw_tb.sv``
     - Clocks and resets, one header driver and one result monitor for each
       pipe, the pass-through check, an AHB-Lite master with the bus around
       the target, and the runs.
   * - ``tb/models/fakeram_256x64.v``, ``tb/models/fakeram_256x128.v``
     - The project's SRAM models.

The clocks are ``core_clk`` at ``+period_ns`` (0.7407 ns by default), ``hclk``
at 2.0 ns with a phase drawn from the seed, and ``scan_clk`` at 10 ns.
``test_mode`` and ``scan_en`` stay low. Inputs change on the rising edge of
their clock and outputs are sampled on it, so the bench behaves the same on
RTL and on netlists without delays.

Each header driver keeps a beat offered until it is taken. When it sees the
last beat taken it records edge 0 and an expected entry holding the window.
The monitor takes results in order, checks that a result offered but not
taken stays unchanged, and compares each taken result with the model.
``pass_out`` is compared with ``pass_in`` of three cycles before in every
cycle, through every reset.

The interface specification lets the spine's input buffer take up to two
beats before ``hdrN_ready`` falls. The bench reads this as a buffer of two
entries that fills before the port closes. The slice takes no beat for at
least 256 cycles of the clear after a core reset, so a pipe that keeps a
beat offered through that time must have taken exactly two.

Table writes and the model
--------------------------

Every COMMAND write that the target takes is applied at once to the shadow
tables and numbered. A command counts as ended when a later STATUS read
shows busy low, or when a later STAGE or COMMAND write completes. A packet
reads five table groups in pipeline order (locators with the group settings,
SID ways, route groups, adjacency, rewrite settings). Its result is accepted
when some choice of versions, one for each read and never decreasing along
the pipe, reproduces it exactly. The lowest version is the last command ended
before edge 0. The highest is the last command issued within 18 cycles after
edge 0, or before the result was first offered for the rewrite settings. Each
read therefore sees a whole old or a whole new entry. A torn entry, an entry
mixed across two commands, or a lookup that sees a command out of order fails.
Per pipe, each read group never returns to an older version than an earlier
packet saw.

A clear is numbered like a command. After a core reset the shadow is
cleared whole. After MBIST, once ``mbist_mode`` falls, only the SRAM tables
are cleared, and a command that was held for the clear is applied again after
it. The tables as they stood before the last clear are kept, so a window
admitted before ``mbist_mode`` rose is still checked against them. An
AHB-Lite reset clears STATUS, so busy low no longer shows that a command has
ended; the bench then takes every command as ended 200 cycles later.

Runs
----

Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``. Every run
has a watchdog and ends with ``BENCH PASS`` or with ``BENCH FAIL`` and
``$error``. Progress lines start with ``BENCH``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - Loads a realistic table (thirteen locators from /24 to /64, three nested,
       one not valid, one too long; SID entries in both ways; all groups
       with both families and equal lengths; 48 adjacencies) and sends one
       header every three cycles on every pipe with ``rwN_ready`` high. It
       prints ``FIGURE packet_interval_cycles`` (the worst pipe's steady
       interval between results) and ``FIGURE header_to_rewrite_cycles``
       (the largest latency, counted as in the interface specification,
       section Flow control and timing), and fails below 80% forwarded.
     - throughput and latency, R8, M4
   * - ``backpressure``
     - Random ``rwN_ready`` and random gaps in phases of 250 cycles, with
       some short and long windows. Every window must give exactly one
       result, in order.
     - section Flow control and timing
   * - ``tables``
     - 70 table, locator and configuration commands under full-rate traffic
       with random spacing, so that commits land in every cycle of a
       packet's passage. They rewrite the rewrite settings, group lengths
       and enables (some beyond 32 or 64), the nested locators 0 and 8 and
       other locators (some beyond 64 or not valid), SID entries, routes and
       adjacencies. Some use a partial slice mask, some name no table. The
       run fails unless windows had a COMMAND written in every cycle from 16
       before their edge 0 to 12 after it. Last, all sixteen locators are
       nested on one prefix with random lengths, so that every pair of them
       decides some SID, and are rewritten under traffic. Then locator 15 is
       set to length 32 and the others to 24 on a new prefix, and locators 0
       to 14 are each moved to length 40 and back, twice, under
       full-rate traffic with a SID that all sixteen match. Every move
       changes the winner, and the two winners take their functions from
       different SID bits, so a packet that sees a new length with the old
       ranking, or the reverse, finds no SID entry and fails. Then each
       locator alone is set to every multiple of 8 from 0 to 64, and then to
       the lengths inside octet n mod 8 (locator n) whose offsets are 1, 2, 4
       and 7 for locators 0 to 7 and 3, 5 and 6 for locators 8 to 15, so
       that every length from 0 to 64 is walked. Each route group alone is
       then set to IPv6 /63 and /64 and IPv4 /0, /31 and /32, with a route
       that only it holds on an adjacency that is valid in every slice.
       Every step sends three windows on each pipe that depend on it and
       waits for their results, and the model must forward each of these
       windows. Every locator length bit is thus seen both set and clear,
       and so is every group length bit, bits 0 to 5 in both families.
     - R3, R6, R7, section Tables and configuration
   * - ``punt``
     - Directed windows for every punt reason 1 to 14, each followed by a
       forwarded window: short and long windows, tags, SRH faults, TLVs,
       inner IPv4 options, fields just inside and just past byte 191,
       End.DT4 and End.DT6 with segments left, the wrong inner family with a
       route that would hit, entries that must not hit, an IPv4 group of
       length 33, and an inner header that starts past byte 191. A locator
       of length 0 and an IPv6 group of length 65 are then added, and then
       every group is set too long for its family with an entry that would
       hit. Each directed window goes to every pipe. The bench
       checks that the model gives the intended reason and that every reason
       was seen.
     - section Headers, section Lookup, M1, M2, M5
   * - ``ahb``
     - Reset values, STAGE read back, the two-cycle ERROR response for every
       bad size, unaligned and unmapped address and read-only register with
       nothing changed, IDLE and BUSY, SEQ, a transfer held while another
       target inserts waits, busy after a COMMAND write, waits on STAGE and
       COMMAND writes while busy, back-to-back table writes under traffic,
       and an MBIST command with ``mbist_mode`` low. It ends with 6,400
       results of full-rate traffic on the loaded tables.
     - section AHB-Lite registers, R3
   * - ``mbist``
     - Raises ``mbist_mode`` under traffic and runs MBIST on good memories.
       Prints ``FIGURE mbist_cycles`` (from the COMMAND write's data phase to
       the first STATUS read showing done). A second run after
       ``mbist_mode`` fell and rose must not show done before its own
       result. A table command written after the run must stay busy until
       ``mbist_mode`` falls, and the tables are then cleared and rewritten.
       Locator 0, which that command changed, is put back, and 6,400
       results of full-rate traffic follow.
     - section MBIST, R2, R6
   * - ``mbist_fail``
     - The SRAMs that ``+sram_stuck`` names fail. The run checks the fail
       bit in the right MBIST_FAILn register and no other, STATUS failed, a
       run aborted after the fail was found, and the clear by an AHB-Lite
       reset with a read in its first cycle. It then puts a core reset or an
       AHB-Lite reset in each cycle of the result's crossing after
       ``mbist_mode`` falls. Every read must show the run going, cleared, or
       the whole result. One sign-off run makes route group 3 fail in every
       slice and sweeps the resets; another makes one adjacency half of
       slice 1 fail and leaves the sweep out, and a third makes SID way 0 of
       slice 0 fail, also without the sweep. Last, the run loads a table and
       sends 1,600 windows. The stuck bit lies in a field that no lookup
       reads (bit 3 of a SID or route entry, bit 131 of an adjacency entry),
       so every result must still match the model.
     - section MBIST, section Resets, R3, R6
   * - ``mbist_traffic``
     - Raises ``mbist_mode`` and starts MBIST under full-rate traffic. Every
       window admitted before is delivered and checked. ``mbist_mode`` falls
       in mid-run (done and aborted), a table command is offered at once,
       and traffic and table writes go on after the clear. Then
       ``mbist_mode`` falls right after the COMMAND write, before the run
       starts. Last, the fall comes one core cycle later after each new
       COMMAND write, until the first fall after which the tables are
       cleared, so that the run is stopped in each cycle from the command's
       arrival to the collars taking the SRAMs. Every step must end with
       STATUS done and aborted and no fail bit. The run ends with 6,400
       results of full-rate traffic on the rewritten tables.
     - section MBIST, R2, R4
   * - ``resets``
     - A core reset alone in mid-traffic, with a header and a COMMAND write
       in the first cycle after it; a core reset in each beat of a header;
       an AHB-Lite reset alone in mid-traffic with a write and a read in its
       first cycle; both together; an AHB-Lite reset and a core reset in
       each cycle of a table-write crossing. Every reset has the
       specification's minimum length, and the core reset starts at a
       random phase. A pipe that still offers a beat 128 cycles after a core
       reset ends must have taken exactly two beats by then, and the run
       fails if no pipe was checked. Next, a SID way 1 entry is written and
       ``ahb_hresetn`` is first sampled low at one of the eight edges after
       the edge that ends the COMMAND data phase, 16 times for each of these
       edges. From the first cycle after the release, eight back-to-back
       STATUS reads and the STAGE0, STAGE1 and COMMAND writes of a SID way 0
       entry follow. STAGE0 comes after the first read in half of the
       repetitions and after the last in the others. Busy may read 1 only
       until it first reads 0, the other STATUS bits must read 0, and a
       write after a read of busy 0 must not wait. Windows through both
       entries on every pipe then show that both commands were carried out
       whole. The run prints for each edge how many repetitions read busy 1
       after the release. Last, a command B is written between two AHB-Lite
       resets while the core side still carries out a command A from before
       the first. A is either a SID way 1 entry written right after a core
       reset, which waits for the clear, or an MBIST command with
       ``mbist_mode`` high. The first reset is first sampled low 10 to 30
       ``hclk`` cycles after A's data phase and lasts 4 cycles. B, a SID way
       0 entry, is written from the first cycle after the release, and its
       STAGE0 must not complete before A can have ended (256 ``core_clk``
       cycles after the core reset, 5,120 after the MBIST command). The
       second reset is first sampled low 1 to 20 cycles after B's data phase
       and lasts 4 to 6 cycles. STATUS is read throughout, busy must never
       read 0 and then 1 without a COMMAND write between, and the other
       STATUS bits must read 0. Once A has ended, and after MBIST once
       ``mbist_mode`` has fallen and its clear has ended, the tables are
       loaded again. Windows on every pipe through B's entry, and through
       A's entry after a core reset, must then be forwarded. After MBIST a
       window through an entry loaded before the run must be punted. The two
       kinds of A alternate, six repetitions each, with random offsets,
       lengths and phases.
     - section Resets, section AHB-Lite registers, section MBIST, R1, R2, R3, M1, M3

In the resets from edges 1 to 8 after a COMMAND write, the bench chooses the
start of each repetition so that the COMMAND data phase ends at the
``core_clk`` phase farthest from those already met, and prints the number of
phases met for each edge. The run fails if an edge met fewer than 16. The
simulator applies the core clock as 0.740 ns, so ``hclk`` edges can fall on 37
phases 20 ps apart.

Forwarded and punted results
----------------------------

A punted result carries no rewrite, so it checks only the reason. Every run
therefore ends with a line ``BENCH run NAME: N results, F forwarded, P
punted`` and fails when it took no result or forwarded fewer than 60% of its
results. The ``ahb``, ``mbist`` and ``mbist_traffic`` runs, which load or
clear tables under traffic, close with 6,400 results of full-rate traffic,
and each ``mbist_fail`` run closes with a table and 1,600 windows.

.. list-table:: Results of the sign-off runs (slice bench check at 7bbc5e6, Verilator)
   :header-rows: 1

   * - Run
     - Results
     - Forwarded
     - Punted
     - Forwarded share
   * - ``workload``, seed 1
     - 1,624
     - 1,553
     - 71
     - 95.6%
   * - ``backpressure``, seed 2
     - 5,592
     - 4,968
     - 624
     - 88.8%
   * - ``tables``, seed 3
     - 12,308
     - 9,541
     - 2,767
     - 77.5%
   * - ``punt``, seed 4
     - 1,328
     - 832
     - 496
     - 62.7%
   * - ``ahb``, seed 5
     - 12,044
     - 7,740
     - 4,304
     - 64.3%
   * - ``mbist``, seed 6
     - 11,456
     - 7,739
     - 3,717
     - 67.6%
   * - ``mbist_fail``, seed 7
     - 1,624
     - 1,624
     - 0
     - 100%
   * - ``mbist_traffic``, seed 8
     - 21,944
     - 14,737
     - 7,207
     - 67.2%
   * - ``resets``, seed 9
     - 13,672
     - 11,050
     - 2,622
     - 80.8%
   * - ``mbist_fail``, seed 10
     - 1,624
     - 1,624
     - 0
     - 100%
   * - ``tables``, seed 11
     - 12,512
     - 11,230
     - 1,282
     - 89.8%
   * - ``mbist_fail``, seed 12
     - 1,624
     - 1,624
     - 0
     - 100%

The ``resets`` row comes from the top's bench check on the RTL at 6aaaaf6
with STATUS busy held after an AHB-Lite reset while the core side still
carries out a command from before it, as the interface specification, section
Resets, asks. On the RTL at 6aaaaf6 itself, the run stops after 20 errors.
There, the second STAGE0 completes without a wait while the core side still
carries out the first command, the command written between the two AHB-Lite
resets is lost, and every window through its entry is punted.

Before the closing traffic was added (bench at d56e04b), ``ahb`` forwarded
1,316 of 5,620 results (23.4%), ``mbist`` 1,321 of 5,036 (26.2%) and
``mbist_traffic`` 8,337 of 15,544 (53.6%), and the ``mbist_fail`` runs took
none. The new check failed on the first three, and on an ``mbist_fail`` run
with its closing traffic left out. Most punts in these runs come from
traffic that meets empty or half-loaded tables while software writes them,
which is what those phases test. The four-state simulator takes the same
number of results but forwards a different number in some runs (10,144 of
12,512 in ``tables`` seed 11), because its COMMAND writes land in slightly
different core cycles against the windows.

Outcomes that the specification leaves open
-------------------------------------------

Some cases allow more than one outcome. The bench accepts these outcomes and
no others.

* The latency of 15 cycles is checked whenever the port buffer is empty,
  that is when no beat of the pipe has waited and no short window has been
  taken since the pipe last idled for two cycles. Otherwise a window may take
  up to the limit of 17.
* A window whose last beat was taken less than two cycles after
  ``mbist_mode`` rose is admitted. It must have its result before MBIST
  starts, and it sees the tables as they were before the clear even when
  ``mbist_mode`` falls first. A window that the port buffer completes later
  may wait for the end of MBIST and the clear, and is then checked against
  the cleared tables.
* When ``mbist_mode`` falls before the controller has started the run, the
  collars never took the SRAMs, and the slices may keep the tables or clear
  them. The bench tells the two apart by whether a window is taken within 256
  cycles, and then checks every result against that outcome.
* A core reset in the crossing of a table command ends in one of two ways.
  If STATUS stays busy past the clear, the command must be carried out after
  it. If busy falls during the reset, the command is lost with the clear. A
  reset that begins less than 10 cycles after the COMMAND write's data phase
  comes before the core side can have committed anything, so the command
  must then be carried out after the clear.
* STATUS may show done while busy is still high, since the command ends
  after the result is copied.
* An inner header that starts past byte 191 has no version byte to check.
  The model punts it with WINDOW, since that byte is needed, unless the
  inner type taken from the SRH is already wrong (BAD_INNER).

Plusargs
--------

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - the run
   * - ``+seed=N``
     - 1
     - seed of every random choice, and of the ``hclk`` phase
   * - ``+period_ns=X``
     - 0.7407
     - ``core_clk`` period
   * - ``+packets=N``
     - 1600
     - windows in the workload
   * - ``+phases=N``
     - 24
     - back-pressure phases
   * - ``+commands=N``
     - 70
     - table commands in the ``tables`` run
   * - ``+sram_stuck=TEXT``
     - none
     - read by the SRAM models: the instance whose name contains TEXT reads
       data bit 3 as 1
   * - ``+stuck_slices=MASK``, ``+stuck_bit=B``
     - none
     - the slices (a decimal mask) and the fail bit of the SRAMs that
       ``+sram_stuck`` names; ``mbist_fail`` fails without them
   * - ``+sweep=0``
     - 1
     - ``mbist_fail`` leaves out the resets across the result's crossing
   * - ``+watchdog_cycles=N``
     - 400000
     - ``core_clk`` cycles before the watchdog ends the run

The sign-off runs are:

.. code-block:: text

   +test=workload +seed=1
   +test=backpressure +seed=2
   +test=tables +seed=3
   +test=punt +seed=4
   +test=ahb +seed=5
   +test=mbist +seed=6
   +test=mbist_fail +seed=7 +sram_stuck=u_route.g_group[3]. +stuck_slices=15 +stuck_bit=5
   +test=mbist_traffic +seed=8
   +test=resets +seed=9
   +test=mbist_fail +seed=10 +sram_stuck=u_adjacency.g_half[1]. +stuck_slices=2 +stuck_bit=11 +sweep=0
   +test=tables +seed=11
   +test=mbist_fail +seed=12 +sram_stuck=u_sid.g_way[0]. +stuck_slices=1 +stuck_bit=0 +sweep=0

SID way 0 is fail bit 0, route group 3 is fail bit 5, and adjacency half 1 is
fail bit 11 (G + 3).
The instance paths follow the RTL hierarchy, so you must change them
together with the RTL.

Running it
----------

The sources are the RTL package first, the RTL, the SRAM models, the model
package, the bench package and the bench. The clock gate and clock mux
wrappers instantiate ASAP7 cells, so a simulation outside sign-off also needs
the platform's cell models (``$FLOW_HOME/platforms/asap7/verilog/stdcell``)
as libraries.

.. code-block:: sh

   cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
   printf '%s\n' rtl/gw_pkg.sv rtl/*.sv tb/models/*.v model/gw_model_pkg.sv \
      tb/gw_bench_pkg.sv tb/ermenek_gw_tb.sv | awk '!seen[$0]++' > build/bench/files.f
   for f in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
     echo "-v $cells/asap7sc7p5t_$f.v"
   done >> build/bench/files.f

   verilator --binary --timing -Wno-fatal -j 4 --top-module ermenek_gw_tb \
     -f build/bench/files.f --Mdir build/bench/obj -o ermenek_gw_tb
   build/bench/obj/ermenek_gw_tb +test=tables +seed=3 +period_ns=0.7407

The four-state simulator listed under ``tools/`` takes the same list
and the same plusargs. The twelve runs take 21 to 24 s together in Verilator
(the bench checks of both levels at 7bbc5e6, on a loaded machine), against
the 40 s that sign-off allows. With the ``resets`` run as it now stands, the
top's twelve runs take 25.0 to 28.5 s together (two bench checks on the RTL
of the ``resets`` row above, on a loaded machine).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Specification
     - Measured
   * - ``packet_interval_cycles``
     - ``workload``
     - 3
     - 3.00
   * - ``header_to_rewrite_cycles``
     - ``workload``
     - 15, limit 17
     - 15
   * - ``mbist_cycles``
     - ``mbist``
     - under 50,000
     - 5,159 to 5,162, by the phase of hclk

Coverage
--------

All runs together cover every line and branch of the RTL at both levels
(sign-off's coverage check at 7bbc5e6).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``gw_slice``
     - 522 of 522
     - 222 of 222
   * - ``ermenek_gw``
     - 819 of 819
     - 338 of 338

At the top, the default arm of the MBIST controller's state decode is
excluded, because no input leads to the three unused state codes.

Mutant check
------------

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and runs the bench against each of them. A mutant is caught when some run
fails or hangs. The slice's mutants are placed in slice 0 of the top bench
(``dut.u_slice0``), so the bench sees them only at the ports of
``ermenek_gw``.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``ermenek_gw``, before the locator moves and the buffer check
     - 26 of 30
     - 18 of 20
   * - ``ermenek_gw``, with them
     - 27 of 30
     - 19 of 20
   * - ``ermenek_gw``, with the length walks and the SID way run
     - 27 of 30
     - 19 of 20
   * - ``ermenek_gw``, with the walks between multiples of 8, IPv4 /32 and
       the closing traffic (7bbc5e6)
     - 27 of 30
     - 19 of 20
   * - ``gw_slice``, before the length walks and the SID way run
     - 27 of 30
     - 19 of 20
   * - ``gw_slice``, with them
     - 30 of 30
     - 19 of 20
   * - ``gw_slice``, with the walks between multiples of 8, IPv4 /32 and the
       closing traffic (7bbc5e6)
     - 30 of 30
     - 19 of 20

The locator moves in ``tables`` catch a locator entry whose clock gate runs
on the inverted clock. Its prefix and length then load half a cycle before
its valid bit and the ranking, so one packet sees a torn entry. The buffer
check in ``resets`` catches a port buffer that parks the first beat in its
skid entry when the slice is not ready, and so lowers ``hdrN_ready`` after
one beat.

The length walks in ``tables`` catch two slice mutants. One clears bit 1 of
route group 2's length in the copy that the route engine takes at edge 3,
which no realistic length shows because every one is a multiple of 8. The
other sets bit 3 of locator 11's length in the compare ``length_q > 16``,
which only a /16 locator 11 shows. The ``mbist_fail`` run with SID way 0
of slice 0 stuck catches a collar that never compares the reads of that way.

The walk of locator lengths between multiples of 8 and the IPv4 /32 step of
the group walk leave sign-off's mutant figures as they were. Two faults
placed in a copy of the RTL outside the repository show what they add.
Locator 5 ignoring bit 0 of its length passed the ``tables`` run with seed 3
before the walk and fails it now (seed 11 caught it before through the
nested locators). IPv4 route group 6 taking no part at /32 passed both
``tables`` runs before and fails both now.

The following survivors change nothing that you can see at the ports of
``ermenek_gw`` in a simulation without delays, so no port-level test can
catch them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why the ports cannot show it
   * - ``rtl/gw_inner_pick.sv:55``, ``value == 8'd6`` stuck at 1 in
       ``u_inner_high.choice6`` of slice 2
     - The mutated compare belongs to the inner IPv6 header at offset 158.
       Its destination ends at byte 197, past the window, so every such
       packet is punted, with WINDOW or an earlier reason, whatever its next
       header. The transport
       flag only changes the flow hash, which a punted result does not
       carry.
   * - ``rtl/sram_256x64.sv:12``, ``ce`` stuck at 1 at the SID way 1 macro
       of slice 3
     - The macro also reads in idle cycles, but the collar loads its
       capture register only in the cycle after a read that the collar
       asked for, so the extra data is never registered. The only extra
       writes come while the collars hold the SRAMs for MBIST, between
       operations whose write flag stayed high, and every table SRAM is
       cleared after MBIST before the next lookup.
   * - ``rtl/gw_sram_collar.sv:83``, ``~write_taken_q`` stuck at 1 in a route
       group collar of slice 3
     - A write request that was already taken is taken again until the
       writer sees it done. The repeat writes the same entry at the same
       index, and the slot check still keeps it out of every cycle that a
       lookup claims.
   * - ``rtl/gw_lookup.sv:108``, ``~stage_punt[3]`` stuck at 1 in the SID read
       of slice 2
     - The SID ways are also read for a packet that the parser has already
       punted. The read uses the slot that the packet holds anyway, so no
       table write waits longer, and the entry that it captures is read only
       for that packet, whose reason is already decided.
   * - ``rtl/gw_encap.sv:101``, ``ctx_valid`` stuck at 1 in
       ``ctx_valid & ctx_ready`` of slice 0
     - The output register of the slice then also loads while no context is
       offered, but ``rw_valid`` still falls, so only the slice's rewrite
       word changes while it is not valid. The spine's port buffer takes
       that word only with ``rw_valid`` high, so it never reaches
       ``rwN_data``, ``rwN_punt``, ``rwN_reason`` or ``rwN_strip``.

Scan shift and reset simulations
--------------------------------

Two short simulations stand beside the bench. Both run in the four-state
simulator listed under ``tools/``, and every make target below prints
its progress, ends with one line that starts with ``PASSED`` or ``FAILED``,
and exits non-zero on failure. Logs and generated files are placed in
``build/tests/``.

Scan flush
~~~~~~~~~~

The flush runs on the layout's netlists without timing, with the kit's cell
models and the project's SRAM models, so every flop starts unknown. The kit
models only its RVT cells. The LVT and SLVT cells have the same functions, so
their models are copies with the cell suffix changed.

``tests/scan/chain_params.tcl`` reads the chain order that the flow writes at
each level. It checks that the order names every scan flop of the netlist and
no other, and that each chain runs from its ``scan_in`` port through the
netlist's SI and QN pins, past buffers and inverters, in the order given. It
then writes each chain's length and polarity for the bench. A chain
inverts when it holds an odd number of flops, because every scan flop has
only an inverted output. At the top, chain ``12N+k`` is chain ``k`` of slice
N, and chains 48 to 59 are the spine's.

The bench holds the reset for 20 cycles of the 10 ns ``scan_clk`` with
``scan_en`` low, releases it, raises ``scan_en`` and shifts a pseudo-random
pattern into every chain at once for the longest chain plus 64 cycles. Each
chain gets its own pattern, so that two swapped chains of equal length still
fail. At the top, ``test_mode`` is high and ``core_clk`` and ``hclk`` are held
low, so every flop must shift on ``scan_clk`` through its clock mux. For each
chain the bench finds the delay and polarity at which ``scan_out`` repeats
the pattern, and prints them beside the chain order's figures.

A chain passes when its measured length and polarity equal the order's and
its output is known in every cycle after the first bit arrives. The run
passes when every chain passes and the number of chains equals the number of
scan ports (12 in the slice, 60 at the top). A missing netlist or chain
order, an order without chains and an order that does not match the netlist
all fail. The chain order and the netlist must therefore come from the same
layout run.

.. list-table:: Flush of the placed netlists
   :header-rows: 1

   * - Level
     - Chains
     - Measured length
     - Polarity
     - Run time
   * - ``gw_slice``
     - 0 to 10, 11
     - 838, 830
     - not inverting
     - 1 s
   * - ``ermenek_gw``
     - 0 to 47 (four slices)
     - as in the slice
     - not inverting
     - 3 s
   * - ``ermenek_gw``
     - 48 to 52, 54 to 57
     - 1,148
     - not inverting
     -
   * - ``ermenek_gw``
     - 53, 58
     - 1,149
     - inverting
     -
   * - ``ermenek_gw``
     - 59 (``hclk`` flops)
     - 370
     - not inverting
     -

Every measured figure equals the chain order's. The flush of the routed
netlists of runs r15 and t5 passes with the same lengths and polarities.

Four-state reset
~~~~~~~~~~~~~~~~

The reset benches (``tests/reset/``) start from unknown state. They hold
``core_rst_n`` low for 24 ``core_clk`` cycles and ``ahb_hresetn`` for 6
``hclk`` cycles, more than the minimum lengths in the interface
specification, section Resets. ``test_mode``, ``scan_en`` and
``mbist_mode`` are low, ``scan_clk`` is held low, and every other input that
is not a clock or a reset is unknown. In the slice bench, ``rst_n`` takes the
place of both resets. When the resets end, the handshakes go idle: no header
or table beat is offered, no MBIST operation, and no AHB-Lite transfer, with
``ahb_hready`` high. The bench then samples the outputs in each of the 40
``core_clk`` cycles after the later reset ends, and the AHB-Lite outputs in
each ``hclk`` cycle of that time.

Each level has two runs. In the first, the data inputs are idle and the
rewrite ports are ready. In the second (``+data_unknown``), the data inputs
stay unknown and ``rw_ready`` is low, which shows that unknown data reaches
no control output and that a valid flop without its reset stays unknown for
the whole run. Unknown handshakes after reset are not tested, because the
ports rightly pass them on. For example, ``hdrN_ready`` becomes unknown
when ``hdrN_valid`` stays unknown, since the spine's input buffer may take
beats while the slice clears its tables.

A run fails when a control output is unknown in any sample. Data outputs
are reported and may be unknown.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
     - Data outputs, and why they may be unknown
   * - ``ermenek_gw``
     - ``hdrN_ready``, ``rwN_valid``, ``rwN_punt``, ``rwN_reason``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, and ``pass_out``
       from the fourth cycle after ``pass_in`` is idle
     - ``rwN_data`` and ``rwN_strip``, which ``rwN_valid`` qualifies;
       ``pass_out`` while unknown words from ``pass_in`` pass, because the
       bus has no valid; ``scan_out``, which is used only in shift mode
   * - ``gw_slice``
     - ``hdr_ready``, ``rw_valid``, ``rw_punt``, ``rw_reason``,
       ``tbl_ready``, ``bist_idle``, ``bist_fail``
     - ``rw_data`` and ``rw_strip``, which ``rw_valid`` qualifies;
       ``scan_out``

``ahb_hrdata`` is held to a known value even outside a read data phase,
which is stricter than AHB-Lite asks.

Every run of both levels passes on the RTL and on the placed netlists, each
in about a second. A top netlist placed before the port buffers reset their
sideband bits failed, with ``rwN_punt`` and ``rwN_reason`` unknown in all
40 cycles, because those flops were on the gated clock of the output word,
which does not run during reset.

Checks on broken inputs
~~~~~~~~~~~~~~~~~~~~~~~

``make scan-sim-broken`` writes copies of the netlists in which one flop is
bypassed (``tests/scan/break_chain.tcl`` connects a flop's scan input to that
of the flop before it): slice chain 5 at position 400, and spine chain 50 at
position 600. ``make reset-sim-broken`` writes a copy of ``gw_encap.sv``
without the reset of ``rw_valid``. Each target passes only when the
simulation fails on the expected fault: exactly one chain wrong, named in the
report, or ``rw_valid`` (``rw0_valid`` at the top) unknown after reset.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``scan-sim-broken``
     - slice chain 5 measured 837 inverting against 838, spine chain 50
       measured 1,147 inverting against 1,148
   * - ``reset-sim-broken``
     - ``rw_valid`` unknown in the slice, ``rw0_valid`` to ``rw3_valid``
       unknown at the top

Running them
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make scan-sim``
     - the flush at both levels
   * - ``make scan-sim-broken``
     - the flush on the broken netlist copies
   * - ``make reset-sim``
     - both reset runs at both levels on the RTL
   * - ``make reset-sim-netlist``
     - both reset runs at both levels on the netlists
   * - ``make reset-sim-broken``
     - the reset runs on the broken RTL copy

The netlists are ``SLICE_NETLIST`` and ``TOP_NETLIST``, by default the
routed ``build/gw_slice/final.v`` and ``build/ermenek_gw/final.v``. The
slice netlist serves all four slice instances at the top. The chain orders
are ``SLICE_CHAINS`` and ``TOP_CHAINS``, by default the ``scan_chains.txt``
of each level. ``TEST_SEED`` (1) seeds the patterns, and a run that takes
longer than ``TEST_TIMEOUT`` (900 s) fails. Before routing you can run the
flush on placed netlists written from the same databases as the chain
orders:

.. code-block:: sh

   make scan-sim SLICE_NETLIST=build/gw_slice/placed.v TOP_NETLIST=build/ermenek_gw/placed.v \
     TOP_CHAINS=build/ermenek_gw/scan_chains.placed.txt
