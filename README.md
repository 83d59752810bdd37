# Ermenek-GW

Ermenek-GW is a four-pipe SRv6-to-VXLAN gateway for a data-center border
switch, in ASAP7 at 1.35 GHz. Each pipe's slice takes a 192-byte header
window every three cycles, ends End.DT4 and End.DT6 tunnels through a
locator match, a two-way SID table, eight route groups and an adjacency
table held in twelve SRAMs, and hands a 704-bit VXLAN rewrite to the
switch's editor 15 cycles later. The top level, `ermenek_gw`, places four
copies of the hardened slice `gw_slice` beside a spine that holds the port
registers, the 600-bit pass-through bus, the AHB-Lite target for table
writes and MBIST results, and the MBIST controller.

![Routed top level: four slices beside the spine](doc/images/ermenek_gw_routed.png)

**Release 1.1 is commit 8b25c97.** Its layouts are those of runs t19 (slice) and t21
(top): the top laid out again from synthesis after the command crossing's
mend of 7dabe86, which keeps STATUS busy high after an AHB-Lite reset while
the core side still carries out a command (interface specification, section
Resets), with one driver sized up by the slew sizing stage on the routed
top. A clean clone of 798b4f8, with an empty build folder and an empty home
folder, rebuilt both levels from synthesis to GDS in 18 minutes, byte for
byte as t19 and t21, and proved them equal to the RTL. `make release`
in that clone at 8b25c97 then ended in SIGNOFF PASS under sign-off's release
bars at both levels (slice 29 checks, top 31 checks), passed the project's
14 own checks and the scan shift and reset simulations, and read back every
hand-off view, which the run at 798b4f8 had built (run record "Release
1.1"). An earlier `make
release` in the same clone at 798b4f8 passed the same sign-off runs and
checks and failed only the top's hand-off read-back, on the unread input
`ahb_htrans[0]`, which has no wire and so no parasitics. 8b25c97 mends the
read-back and changes nothing that the layout or sign-off reads.
runs/signoff.csv holds the figures of the `--record` runs of t21 and of the
slice at this RTL, which both release runs measured again.

**Release 1.0 is commit 858a7d0.** From a clean checkout of it, with an
empty build folder and an empty home folder, `make release` rebuilt both
levels from synthesis to GDS and ended in SIGNOFF PASS under sign-off's
release bars at both levels (slice 29 checks, top 31 checks), passed the
project's 14 own checks and the scan shift and reset simulations, and built
and read back every hand-off view (run record "Release 1.0"). The release
layouts are those of runs r15 (slice) and t6 (top), byte for byte. Its
RTL is that of ef01f40, where the RTL was frozen; main's RTL differs by two
mends of the spine's command crossing, at cd96454 and 7dabe86
(implementation plan, section RTL freeze). Later commits build other
layouts: to rebuild release 1.0, check out 858a7d0 and run `make release` there with an empty build folder.

What the flow does since release 1.0, each by default:

- The top's input port registers are clocked ahead of the mean within
  sign-off's 37 ps window (since 77870b3, run record "Input port registers
  clocked ahead of the mean"); `make PORT_SKEW=0` leaves the plan out.
- The slice is laid out and signed off against a budget for each pin from
  the spine's share on the routed top (since 3372ccf, implementation plan,
  section Slice port budgets), and its scan enable tree is repaired on
  routed wires.
- The scan chains are wired along the clock tree, leaf net by leaf net, and
  the hold repairs before routing keep 4 ps (8 ps in shift) at the top (run
  record "Scan chains along the clock tree and hold buffers at their
  cause").
- Both levels take out the hold buffers that the routed wires no longer
  need (`flow/hold_recover.tcl`), and mend the endpoints under the routing
  margins from their own timing (`flow/eco_timing.tcl`; hold alone at the
  slice) in place of a listed ECO (run record "Hold buffer recovery on the
  routed levels, and a timing ECO by query"). On a setup path with no cell
  left to swap, the ECO takes out every second buffer of a chain of repair
  buffers and sizes the rest up (since 75037bd).
- A driver whose net stays over 300 ps of slew on sign-off's extraction,
  with no faster flavour left, goes one drive strength up on the routed top
  (`flow/top/slew_size.tcl`, since 6989e26).
- The top's hold repairs before routing may use the kit's delay cells
  HB2xp67 to HB4xp67 (run record "Hold buffers with the kit's delay cells,
  and the slice's hold ECO").
- The finished levels are extracted by OpenROAD's extractor, as sign-off
  extracts them, and `make correlate` compares the flow's final slack with
  sign-off's endpoint by endpoint (run record "Flow timing against
  sign-off's").

Tools and their versions are in tools/README.rst.

## Targets and results

Figures of the top come from run t21 (commit 6989e26): its whole sign-off,
the own checks, `make correlate` and `make hold-classes`, in run record "A
table command between two AHB-Lite resets, and the top rebuilt around the
mend". The slice's layout is that of t17. Its whole sign-off ran again at
the current RTL and gave every figure of t19 (run record "STATUS busy after
an AHB-Lite reset, and the top rebuilt around it"), so the slice's rows name
t19. The release runs of 798b4f8 and 8b25c97 measured the same figures on
the same layouts (run record "Release 1.1"). Release 1.0's are in run
record "Release 1.0". Every
figure that rests on the SRAMs' typical-only views is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Header to rewrite, three-beat windows at one every three cycles as the requirements send them (bound behind short windows: interface specification, section Flow control and timing) | at most 17 cycles | 15 | sign-off bench, `workload` (t21) | met |
| Packet interval per pipe | 3 cycles | 3.0 | sign-off bench, `workload` (t21) | met |
| MBIST run | under 50,000 cycles | 5,162 | sign-off bench, `mbist` (t21) | met |
| A command between two AHB-Lite resets | carried out, behind a table clear or an MBIST run | carried out in 6 of 6 and 6 of 6 repetitions | sign-off bench, `resets` (t21) | met |
| STATUS busy after an AHB-Lite reset | 1 while a command from before the reset runs, then 0 until the next COMMAND write; no write waiting after a busy-0 read | never 0 and then 1, and no such wait, in 128 resets after a COMMAND and in the 12 repetitions above | sign-off bench, `resets` (t21) | met |
| Slice setup, SS, all modes | 0 ps; no worse than +9.4 ps (3372ccf) | +12.1 ps | sign-off slack, slice (t19) | met |
| Slice hold, SS and FF, all modes | 0 ps; no worse than +2.0 ps | +2.6 ps | sign-off slack, slice (t19) | met |
| Top setup and hold, SS and FF, all modes | 0 ps; no worse than +4.9 ps and +2.3 ps | setup +10.0 ps, hold +12.0 ps | sign-off slack, top (t21) | met |
| Flat timing across both levels, func, mbist and shift, SS and FF | 0 ps; no worse than +6.4 ps and +2.3 ps | setup +11.0 ps, hold +2.6 ps at worst | own checks, flat timing (t21) | met |
| Slice utilization | 63% | 63.9% after routing | own checks (t21) | met within the check's 62 to 69% |
| SLVT share | at most 28% of cells | slice 10.0%, top 15.6% | own checks (t21) | met |
| Static IR drop, top alone, per rail | 2% | VDD 1.55%, VSS 1.41% | sign-off ir, top (t21) | met |
| Static IR drop, slice + top, per rail | 3% | VDD 2.50%, VSS 2.33% | own checks (t21) | met |
| Scan chains | at most 1,500 flops | slice 838, spine 1,149 | own checks, scan-sim (t21) | met |
| Chip cells as placed | about 310,000 | 247,638 standard cells (top 63,426, each slice 46,053) and 48 SRAMs (G = 8) | own checks' cell counts (t21) | below; G kept at 8 (record "Choice of G from the first placements") |
| Power, typical corner, workload | none; before and after | top 366.6 mW, leakage 0.19 mW; slice 85.07 mW, leakage 1.66 mW | sign-off power (top t21, slice t19; 3372ccf: top 368.7 mW, leakage 0.20 mW; slice 85.08 mW, leakage 1.65 mW) | estimate (SRAM views) |
| Hold buffers at the top | at most 9,000, from 17,805 | 6,076 (9,756 before the recovery) | `make hold-classes` (t21) | met |
| Hold buffers in the slice | fewer than 5,144 | 2,989 | `make hold-classes` (t21) | met |
| Flow timing against sign-off's | 95% of the 100 worst endpoints of each mode and corner within 5 ps | slice 87.8%, top 99.9% | `make correlate` (t21) | met at the top; not at the slice, where every miss is an output port's setup (run record "Hold buffers with the kit's delay cells, and the slice's hold ECO") |
| Sign-off at both levels | SIGNOFF PASS | slice PASS (29 checks), top PASS (31 checks), each in one whole run under the release bars | `make release` at 8b25c97 (release 1.1) and at 798b4f8 | met |

## What is closed and what is open

Closed:

- Release 1.1: `make release` at 8b25c97 in a clean clone whose build
  folder the same flow had filled from empty at 798b4f8, with both levels'
  whole sign-off under the release bars, the own checks, the simulations
  and the hand-off views of t19 and t21 (run record "Release 1.1").
- Release 1.0: `make release` from a clean checkout at 858a7d0, with both
  levels' whole sign-off under the release bars, the own checks, the
  simulations and the hand-off views (run record "Release 1.0").
- The specification (doc/plan.rst, doc/interface.rst), the review table
  (doc/design_review.rst), full RTL of both levels, the reference model and
  the self-checking testbench, with 100% line and branch coverage at both
  levels and the mutant check passing. The bench walks every locator
  length from 0 to 64 and IPv4 length bit 5, and every run prints and
  checks its forwarded and punted results (doc/testbench.rst).
- Constraints of both levels in the three modes, and the flow of both levels
  from synthesis through scan, floorplan, placement, clock trees, routing,
  the repairs on routed wires (the slice's scan enable tree among them),
  the hold buffer recovery of both levels, a slew ECO, the timing ECO of
  each level, fill, extraction and GDS. The
  flow repeats exactly at its pinned 8 threads, and the GDS files carry no
  time stamps, so the same layout gives the same file.
- The top's static IR drop: an M7 feed over each slice's centre took it
  from 2.13% to 1.49% on VDD and from 2.17% to 1.35% on VSS
  (run record "Static IR drop at the top", with drop maps in doc/images).
- The hand-off views of both levels (`make handoff`), each read back into
  the tool that uses it, the integration notes (doc/integration.rst) and
  the test description (doc/test.rst).
- The top's hold buffers, by the clock plan that puts the input port
  registers ahead of the mean within sign-off's 37 ps window: 17,408
  against the release's 20,308, with setup at SS going from +2.6 ps to
  +7.8 ps. It is the default since 77870b3, and `make signoff` from a clean
  checkout of that commit passed at both levels (run record "Whole sign-off
  with the clock plan as the default"). The buffers that remain are
  explained by class in run record "Input port registers clocked ahead of
  the mean". The top of 3372ccf holds 17,805.
- The slice port budgets: the slice is laid out and signed off against a
  budget for each pin from the spine's share on the routed top, and the top
  built around it passes the whole sign-off and flat timing at 3372ccf
  (run record "Whole sign-off with the slice budgets from the routed top").
- Hold buffers: 6,076 at the top (from 17,805 at 3372ccf) and 2,989 in
  the slice (from 5,144), counted by class before and after the recovery
  (`make hold-classes`); the top's input port paths' hold against what
  their buffers give (`make input-hold`). The top's sign-off slack is
  +10.0 ps and +12.0 ps, against +4.9 and +2.3 at 3372ccf.
- Table commands and AHB-Lite resets: a command whose COMMAND write has
  completed is carried out whatever AHB-Lite resets follow, and STATUS busy
  reads 1 after a reset while the core side still carries out a command
  from before it, then 0 until the next COMMAND write, tested by the
  bench's `resets` run with commands written between two resets behind a
  table clear and behind an MBIST run (interface specification, section
  Resets; run record "A table command between two AHB-Lite resets, and the
  top rebuilt around the mend").
- CI within the half hour that the requirements aim at: CI's run of
  798b4f8, on a clean checkout of main on this machine, passed in 1,519 s.
- The top's placement slack: -22.8 ps against CI's -37 ps bar, so
  signoff/pending is empty (causes in run record "Placement slack at the
  top, at its cause").

Open:

- The testbench runs at the rated clocks only. The reset length that the
  interface specification (section Resets) gives for a slow `core_clk` was
  checked only in a simulation of the AHB-Lite target and command engine
  that is not part of the project, and the reset order at power-up that
  keeps the power-up content of staging and COMMAND from being carried out
  rests on reasoning from the RTL.
- The stages between routing and fill time on the layout tool's
  extraction, which differs from sign-off's on long spine wires and on a
  slice clock branch; the slice's hold ECO and the top's timing ECO on
  OpenROAD's extraction stand between them and fill. The slice's final
  timing agrees with sign-off's within 5 ps on 87.8% of its worst
  endpoints, short of 95%: every miss is an output port's setup (run
  records "Flow timing against sign-off's" and "Hold buffers with the
  kit's delay cells, and the slice's hold ECO").
- The SRAMs have typical-only timing views and an abstract without layout,
  so their timing is an estimate and their cells are empty in the GDS.

## Building and testing

You need the machine's `signoff` command, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools that
tools/README.rst names with their versions. `build/` may be a link to a
folder elsewhere; everything in it is rebuilt from the committed files.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at each level, both levels through detailed routing, the floorplan checks, placement slack and the early sign-off check of each level, sign-off's layout, constraint and slack checks of the slice, sign-off's placement, macro and grid checks of the top, the routing check of each level, flat timing of both levels in every mode at SS and FF, and the equivalence proofs of the routed netlists |
| `make signoff` | both levels to GDS, the whole sign-off of each, and the project's own checks (`own-checks`, `scan-sim`, `reset-sim`) |
| `make release` | as `make signoff`, with each level's run under sign-off's release bars (every check, nothing open), then `make handoff` (about 3 hours) |
| `make PORT_SKEW=0 ...` | builds the top without the clock plan for its input port registers, as in release 1.0 |
| `make own-checks` | utilization, SLVT share, the sum of both levels' IR drop, scan chains, flat timing and the routing check of each level; `make own-checks-broken` shows each one failing on a bad input |
| `make correlate SIGNOFF_DIR=DIR` | the flow's slack of each finished level, timed one mode and corner a session, against the sign-off run in DIR (one folder a level, as `signoff run --out` writes it), on the 100 worst setup and hold endpoints of each mode and corner; tables in build/correlate; `make correlate-broken` shows the join failing on bad inputs |
| `make eco-broken` | runs the top's timing ECO once against an 800 ps setup margin, which no layout meets, and passes only if the ECO fails |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset simulations; their `-broken` targets fail on purpose |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, abstract, Liberty and SPEF for each corner, netlist, one SDC for each mode), each read back into the tool that uses it; `make handoff-broken` shows the read-back failing on a broken copy of each view |
| `make hold-classes`, `make input-hold` | each level's hold buffers by class on the recovery's input and the final database, and the top's input port paths' hold at FF against what their buffers give; tables in build/classes |
| `make pictures` | the layout pictures in doc/images |
| `make drop-maps`, `make signoff-csv` | the drop maps of the top's rails, and runs/signoff.csv from the figures that the whole sign-off runs in build/signoff record |

The integration notes and the test description in doc/ are written for the
chip team that takes the hand-off views.

`make -n release` is no dry run: make runs the recipe lines that call make
again, and that one starts the sign-off.

The continuous-integration entry point is `.ci/run`, which calls `make ci`.
