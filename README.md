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

**Release 1.0 is commit 858a7d0.** From a clean checkout of it, with an
empty build folder and an empty home folder, `make release` rebuilt both
levels from synthesis to GDS and ended in SIGNOFF PASS under sign-off's
release bars at both levels (slice 29 checks, top 31 checks), passed the
project's 14 own checks and the scan shift and reset simulations, and built
and read back every hand-off view (run record "Release 1.0"). The release
layouts are those of runs r15 (slice) and t6 (top), byte for byte. The RTL
is frozen at commit ef01f40 (implementation plan, section RTL freeze).

Since commit 77870b3 the flow builds the top with a clock plan for its
input port registers by default (run record "Input port registers clocked
ahead of the mean"); `make PORT_SKEW=0` leaves it out, as release 1.0 did.
Release 1.0's layouts are built from its own commit.

Since commit 3372ccf the slice is laid out and signed off against a budget
for each pin, taken from the spine's share on the routed top (implementation
plan, section Slice port budgets). Its scan enable tree is repaired on
routed wires, and the top takes hold buffers out of paths that miss setup
and applies a listed ECO from sign-off's report. Its layouts, t12 (slice)
and t12c (top), passed the whole sign-off at both levels from a clean
checkout of that commit, with the own checks and both simulations (run record "Whole sign-off with the slice budgets
from the routed top"). Neither is a release. Tools and their versions are
in tools/README.rst.

Since commit 4346df2 both levels take out the hold buffers that the routed
wires no longer need, in every mode (`flow/hold_recover.tcl`), and the top
mends the endpoints under its routing margins from its own timing
(`flow/eco_timing.tcl`) in place of the listed ECO. Its layouts, v3, pass
flat timing, equivalence and the routing checks, but have not been through
sign-off (run record "Hold buffer recovery on the routed levels, and a
timing ECO by query").

## Targets and results

Every figure comes from the whole sign-off at 3372ccf (layouts t12 and
t12c), unless the row says otherwise; run record "Release 1.0" gives the
release's. Every figure that rests on the SRAMs' typical-only views is an
estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Header to rewrite | at most 17 cycles | 15 | sign-off bench, `workload` | met |
| Packet interval per pipe | 3 cycles | 3.0 | sign-off bench, `workload` | met |
| MBIST run | under 50,000 cycles | 5,162 | sign-off bench, `mbist` | met |
| Slice setup, SS, all modes | 0 ps | +9.4 ps | sign-off slack, slice | met |
| Slice hold, SS and FF, all modes | 0 ps | +2.0 ps | sign-off slack, slice | met |
| Top setup and hold, SS and FF, all modes | 0 ps | setup +4.9 ps, hold +2.3 ps | sign-off slack (54 of 54), top | met |
| Flat timing across both levels, func, mbist and shift, SS and FF | 0 ps | setup +6.4 ps, hold +2.3 ps at worst | own checks, flat timing | met |
| Slice utilization | 63% | 65.2% after routing (placement at 56.5% on r15) | own checks | met within the check's 62 to 69% |
| SLVT share | at most 28% of cells | slice 9.3%, top 13.9% | own checks | met |
| Static IR drop, top alone, per rail | 2% | VDD 1.70%, VSS 1.49%, with each slice's 85.08 mW counted | sign-off ir, top | met |
| Static IR drop, slice + top, per rail | 3% | VDD 2.65%, VSS 2.40% | own checks | met |
| Scan chains | at most 1,500 flops | slice 838, spine 1,149 | own checks, scan-sim | met |
| Chip cells as placed | about 310,000 | 267,876 standard cells (top 75,356, each slice 48,130) and 48 SRAMs (G = 8) | sign-off placed cells | below; G kept at 8 (record "Choice of G from the first placements") |
| Power, typical corner, workload | none | 368.7 mW (each slice 85.08 mW) | sign-off power, top | estimate (SRAM views) |
| Hold buffers at the top | none | 17,805 (e3: 17,408; release 1.0: 20,308); 12,795 on v3 | flow's count | explained by class (run records "Input port registers clocked ahead of the mean", "Whole sign-off with the slice budgets from the routed top" and "Hold buffer recovery on the routed levels, and a timing ECO by query") |
| Hold buffers in the slice | none | 5,144; 2,858 on v3 | flow's count | explained by class (run record "Hold buffer recovery on the routed levels, and a timing ECO by query") |
| Sign-off at both levels | SIGNOFF PASS | slice PASS, top PASS | `make signoff SIGNOFF_ARGS=--record` at 3372ccf, clean checkout; release 1.0 passed with `--release` at 858a7d0 | met |

## What is closed and what is open

Closed:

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
  the hold buffer recovery of both levels, a slew ECO, the top's timing
  ECO, fill, extraction
  and GDS. The
  flow repeats exactly at its pinned 8 threads, and the GDS files carry no
  time stamps, so the same layout gives the same file.
- The top's static IR drop: an M7 feed over each slice's centre took it
  from 2.13% to 1.49% on VDD and from 2.17% to 1.35% on VSS
  (run record "Static IR drop at the top", with drop maps in doc/images).
- The hand-off views of both levels (`make handoff`), each read back into
  the tool that uses it, the integration notes (doc/integration.rst) and
  the test description (doc/test.rst).
- CI runs in about half an hour (1,197 s on a clean clone of df75a60
  alone on the machine, 1,572 s on one of 3372ccf beside a whole sign-off,
  run record "CI in about half an hour"). Sign-off's slack, constraint
  audits and routing check of the routed top stay in `make signoff`.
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
- The top's placement slack: -22.8 ps against CI's -37 ps bar, so
  signoff/pending is empty (causes in run record "Placement slack at the
  top, at its cause").

Open:

- Timing margins are thinner than at 77870b3: slice hold +2.0 ps, top
  setup +4.9 ps and hold +2.3 ps in sign-off, flat timing +6.4 ps and
  +2.3 ps.
- The layouts of v3, with the hold buffer recovery and the timing ECO,
  have not been through sign-off. Flat timing gives setup +8.4 ps and hold
  +4.9 ps on them. The flow reads the constraints before the parasitics and
  sign-off after them; the port delays then count from different
  registers, and on one top of that series shift hold at FF read 12.0 ps
  one way and 2.1 ps the other.
- The top keeps 12,795 hold buffers after the recovery, most of them on
  input port paths and scan chains, where the 12 ps hold margin needs them.
- The flow now extracts its finished levels with OpenROAD's extractor, as
  sign-off does. On the layouts of 3372ccf, 87.2% of the slice's and 99.8%
  of the top's worst endpoints agree with sign-off within 5 ps (`make
  correlate`); what still parts is output ports' setup, which the layout
  tool counts from the reference register's early clock arrival, up to
  27 ps below sign-off (run record "Flow timing against sign-off's").
- The SRAMs have typical-only timing views and an abstract without layout,
  so their timing is an estimate and their cells are empty in the GDS.

## Building and testing

You need the machine's `signoff` command, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools that
tools/README.rst names with their versions. `build/` may be a link to a
folder elsewhere; everything in it is rebuilt from the committed files.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at each level, both levels through detailed routing, the floorplan checks, placement slack and the early sign-off check of each level, sign-off's layout, constraint and slack checks of the slice, sign-off's placement, macro and grid checks of the top, the routing check of each level, flat timing of both levels in every mode at SS and FF, and the equivalence proofs of the routed netlists (about half an hour, run record "CI in about half an hour") |
| `make signoff` | both levels to GDS, the whole sign-off of each, and the project's own checks (`own-checks`, `scan-sim`, `reset-sim`) |
| `make release` | as `make signoff`, with each level's run under sign-off's release bars (every check, nothing open), then `make handoff` (about 3 hours) |
| `make PORT_SKEW=0 ...` | builds the top without the clock plan for its input port registers, as in release 1.0 |
| `make own-checks` | utilization, SLVT share, the sum of both levels' IR drop, scan chains, flat timing and the routing check of each level; `make own-checks-broken` shows each one failing on a bad input |
| `make correlate SIGNOFF_DIR=DIR` | the flow's slack of each finished level, timed one mode and corner a session, against the sign-off run in DIR (one folder a level, as `signoff run --out` writes it), on the 100 worst setup and hold endpoints of each mode and corner; tables in build/correlate; `make correlate-broken` shows the join failing on bad inputs |
| `make eco-broken` | runs the top's timing ECO once against an 800 ps setup margin, which no layout meets, and passes only if the ECO fails |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset simulations; their `-broken` targets fail on purpose |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, abstract, Liberty and SPEF for each corner, netlist, one SDC for each mode), each read back into the tool that uses it; `make handoff-broken` shows the read-back failing on a broken copy of each view |
| `make pictures` | the layout pictures in doc/images |
| `make drop-maps`, `make signoff-csv` | the drop maps of the top's rails, and runs/signoff.csv from the figures that the whole sign-off runs in build/signoff record |

The integration notes and the test description in doc/ are written for the
chip team that takes the hand-off views.

`make -n release` is no dry run: make runs the recipe lines that call make
again, and that one starts the sign-off.

The continuous-integration entry point is `.ci/run`, which calls `make ci`.
