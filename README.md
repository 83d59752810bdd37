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

Both levels are signed off. The slice's whole sign-off ends in SIGNOFF
PASS at 1fa0eb8 (29 checks, layout of run r15), and the top's at 1051d2c
(31 checks, layout of run t6), on the same RTL, bench, constraints and
flow. The top's static IR drop, its one failure in t5, is 1.49% on VDD and
1.35% on VSS in t6 (run records "Static IR drop at the top" and "Whole sign-off on t6"). A `make signoff`
from a clean checkout at c103865 passed the slice but lost the top's run to
the machine's memory, so the whole runs of record were made in the working
build folder. The RTL is frozen at commit ef01f40 (implementation plan, section
RTL freeze).

## Targets and results

The slice's figures come from its whole sign-off at 1fa0eb8 on the layout
of run r15, and the top's from its whole sign-off at 1051d2c on the layout
of run t6 (run record "Whole sign-off on t6", and the table of runs in runs/), unless the row says
otherwise. Every figure that rests on the SRAMs' typical-only views is an
estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Header to rewrite | at most 17 cycles | 15 | sign-off bench, `workload` | met |
| Packet interval per pipe | 3 cycles | 3.0 | sign-off bench, `workload` | met |
| MBIST run | under 50,000 cycles | 5,162 | sign-off bench, `mbist` | met |
| Slice setup, SS, all modes | 0 ps | +13.7 ps | sign-off, slice | met |
| Slice hold, SS and FF, all modes | 0 ps | +7.0 ps | sign-off, slice | met |
| Top setup and hold, SS and FF, all modes | 0 ps | setup +2.6 ps, hold +6.4 ps | sign-off slack (54 of 54), top t6 | met |
| Flat timing across both levels, func, mbist and shift, SS and FF | 0 ps | setup +2.7 ps, hold +8.4 ps at worst | `make own-checks`, flat timing, t6 | met |
| Slice utilization | 63% | 65.2% after routing (placement at 56.5%) | `make own-checks` | met within the check's 62 to 69% |
| SLVT share | at most 28% of cells | slice 8.8%, top 12.4% | `make own-checks`, t6 | met |
| Static IR drop, top alone, per rail | 2% | VDD 1.49%, VSS 1.35%, with each slice's 85.16 mW counted | sign-off ir, top t6 | met |
| Static IR drop, slice + top, per rail | 3% | VDD 2.08%, VSS 1.92% | `make own-checks`, r15 and t6 | met |
| Scan chains | at most 1,500 flops | slice 838, spine 1,149 | `make own-checks`, scan-sim | met |
| Chip cells as placed | about 310,000 | 270,070 standard cells (top 77,218, each slice 48,213) and 48 SRAMs (G = 8) | sign-off placed cells, t6 | below; G kept at 8 (record "Choice of G from the first placements") |
| Power, typical corner, workload | none | 368.5 mW (each slice 85.16 mW) | sign-off power, top t6 | estimate (SRAM views) |
| Sign-off at both levels | SIGNOFF PASS | slice PASS (1fa0eb8), top PASS (1051d2c) | whole runs | met; not from one clean checkout |

## What is closed and what is open

Closed at this commit:

- The specification (doc/plan.rst, doc/interface.rst), the review table
  (doc/design_review.rst), full RTL of both levels, the reference model and
  the self-checking testbench, with 100% line and branch coverage at both
  levels and the mutant check passing. The bench walks every locator
  length from 0 to 64 and IPv4 length bit 5, and every run prints and
  checks its forwarded and punted results (doc/testbench.rst).
- Constraints of both levels in the three modes, and the flow of both levels
  from synthesis through scan, floorplan, placement, clock trees, routing,
  the repairs on routed wires, a slew ECO, fill, extraction and GDS. The
  GDS files carry no time stamps, so the same layout gives the same file.
- The top's static IR drop: an M7 feed over each slice's centre took it
  from 2.13% to 1.49% on VDD and from 2.17% to 1.35% on VSS
  (run record "Static IR drop at the top", with drop maps in doc/images).
- Flat timing across both levels passes in all three modes at SS and FF.
  The scan shift simulation flushes all 60 chains, and the four-state reset
  simulation finds no unknown control output, at both levels.
- The hand-off views of both levels (`make handoff`), each read back into
  the tool that uses it, the integration notes (doc/integration.rst) and
  the test description (doc/test.rst).
- CI runs in about half an hour (1,716 s on a clean clone of 8f5f434,
  run record "CI in about half an hour"). Sign-off's slack, constraint audits and routing check
  of the routed top stay in `make signoff`.

Open:

- The top's hold buffers: t5 carried 18,650, of which 10,609 sit between
  input ports and their registers (run record "Placement slack, slice port budgets and hold buffers at the top"). The input delays
  count from the reference register's late arrival while the capturing
  register takes its own early one, with no credit for the shared clock
  path, which costs about 42 ps at FF on every input path. Clocking the
  input registers early within sign-off's window would spare an estimated
  2,600 to 4,800 buffers; no clock plan for it has been built.
- The top's placement slack is -43.7 ps against CI's -37 ps bar (listed in
  signoff/pending). The report now prices wires from the extraction rules
  (it read -60.6 ps on t5 with the kit's one resistance per micron); the
  worst paths are the headers into u_slice2, whose spine share exceeds the
  slice's budget. The routed top meets setup and hold.
- The slice port budgets are not re-derived. The spine's share measured on
  t5 exceeds every budget but `rst_n`'s, by up to 195 ps; budgets that
  cover it are given in doc/integration.rst, but the routed slice does not
  meet them pin for pin, so the slice is still signed off against the
  plan's budgets. Flat timing across both levels passes.
- Setup margin at the top is thin: +2.6 ps at SS on the south port
  registers, which sit behind hold buffers.
- `make signoff` has not yet passed whole from one clean checkout (the top's
  run there was stopped by the kernel for memory, run record "Whole sign-off on t6"), and
  release 1.0 has not been made.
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
| `make release` | as `make signoff`, with each level's run under sign-off's release bars (every check, nothing open), then `make handoff` |
| `make own-checks` | utilization, SLVT share, the sum of both levels' IR drop, scan chains, flat timing and the routing check of each level; `make own-checks-broken` shows each one failing on a bad input |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset simulations; their `-broken` targets fail on purpose |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, abstract, Liberty and SPEF for each corner, netlist, one SDC for each mode), each read back into the tool that uses it; `make handoff-broken` shows the read-back failing on a broken copy of each view |
| `make pictures` | the layout pictures in doc/images |
| `make drop-maps`, `make signoff-csv` | the drop maps of the top's rails and runs/signoff.csv, from the whole sign-off runs in build/signoff |

The integration notes and the test description in doc/ are written for the
chip team that takes the hand-off views.

The continuous-integration entry point is `.ci/run`, which calls `make ci`.
