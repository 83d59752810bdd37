First whole sign-off of both levels
===================================

Each level ran ``signoff run`` whole, the slice first. This record gives
the misses of each run, their causes and what changed.

Slice
-----

The first whole run (r11, narrow outline) failed slack, electrical,
gatesim, drc and record::

    FAIL  slack        fail setup/func/SS: -0.10508 ns ... 164 of 21685 endpoints miss
    FAIL  electrical   fail slew/func/SS: 232 pins over; worst rebuffer1753/A 0.5417 ns
                       fail port_buffers: 10 ports meet logic with no buffer or pad between
    FAIL  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
    FAIL  gatesim      fail final/test=mbist_fail,seed=10,...: BENCH FAIL: 4 errors

Slack fell to the narrow strips (runs/06_first_routing.rst) and passed once
the outline was sized for routing. The repairs had taken out buffers at
ten ports; those are now kept. The gate-level run of the second MBIST
failure named its stuck SRAM by a path through the slice's levels, which a
netlist renames; the SRAM models now find the slice by its own name. The
V0 cuts came with signal wires on M1; signals now route from M2 up, as in
the kit's stock blocks, and the deck has found none since.

The run of r14 (commit 197af70) passes 26 checks and fails one::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 9 pins over; worst rebuffer1576/A 0.3326 ns (at most 0.32)
    PASS  slack        54 of 54 items passed
    figures: setup_slack_ns=0.013656 hold_slack_ns=0.007033 ir_drop_pct=0.584
      power_mw=85.16 placed_cells=48213 clock_skew_ns=0.028 clock_slew_ps=25.9

The nine pins are the loads of one net: an inverter of the smallest size,
which the placement's repair put on 25 fF across 60 um. The repair on
routed wires reads that net within 250 ps, even with exact extraction, and
leaves it alone. A load limit of 16 fF on the repairs (setup -18 ps after
routing) and leaving the smallest inverter out of the later repairs (the
net was made at placement) did not clear it; both were taken back. The
miss stands in signoff/pending.

Top
---

The first top runs (t1 and t2) built the tree with a fast view of the
slice that was left over from its placement: the top's floorplan
depended on the slow view alone, so the fast and typical views were never
rewritten, and the tree and hold repair saw the slice's clock pin 960 ps
late at FF. All three views are now prerequisites of the top's stages.

Timed on extracted wires, t2 then failed only on the 272 paths from the bus
domain's staging registers to the command engine, by 149.5 ps::

    u_ahb.stage[188] -> hold49755 ... hold51256 (20 buffers) -> u_engine.entry[188]
    -149.5   slack (VIOLATED), against the 740.7 ps bound of the crossing

In shift both domains run on the scan clock, and the bus domain's tree
(about 130 ps) is far shorter than the core tree (about 450 ps at SS), so
the shift hold repair padded every path between them. Nine buffers now
delay the scan clock into the bus domain's clock muxes, and the shift hold
repair leaves those paths alone. The first whole run also found the
mirrored slices away from their places in the GDS, since the DEF reader
placed them while their cells were still empty; the GDS merge now moves
each block to its DEF outline, and LVS passes.

The whole run of t4 (flow at 197af70, GDS at e3fda35) passed every check
that it reached before this record was written::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    12 of 12 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed

Worst setup slack is +11.4 ps at SS in func and mbist, worst hold +10.0 ps
at FF, and the static drop 1.60% on VDD and 1.26% on VSS (the slice adds
0.58%). The check of levels needs the slice's run to pass, which it does
not yet.

The top carries about 25,000 hold buffers (13,300 from the tree's repair
and 11,900 from the shift hold repair), almost all between input ports and
their registers: the port delays count from the mean clock arrival, and
most port registers sit at or after it. Flat timing across both levels
(``make own-checks``) passes in func, mbist and shift at SS and FF, with
+11.3 ps of setup and +1.1 ps of hold at worst.
