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

![Placed top level: four slices beside the spine](doc/images/ermenek_gw_placed.png)

The design is not signed off. Both levels are placed at full size; no level
has a clock tree, routing or GDS yet.

## Targets and results

Figures come from commit 9037b54 unless the run named says otherwise
(runs/runs.rst). Placement slack uses ideal clocks, and every figure that
rests on the SRAMs' typical-only views is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Header to rewrite | at most 17 cycles | 15 | testbench `workload` | met |
| Packet interval per pipe | 3 cycles | 3.0 | testbench `workload` | met |
| MBIST run | under 50,000 cycles | 5,159 to 5,162 by the hclk phase | testbench `mbist` | met |
| Setup at placement, slice, func and mbist | -37 ps or better | +38.7 ps | r6 | met |
| Setup at placement, top, func and mbist | -37 ps or better | +48.4 ps | r6 | met |
| Slice utilization | 63% | 63.0% at the floorplan, 66.7% after placement repair | r6 | met at the floorplan |
| SLVT share | at most 28% of cells | slice 7.3%, top 8.2% | r6 | met |
| Scan chains | at most 1,500 flops | slice 838, spine 1,149 | r6 | met |
| Chip cells as placed | about 310,000 | 221,356 (G = 8) | r6 | below; G kept at 8 by the plan's rule (runs/02_sizing.rst) |
| Core clock, SS, after routing | 740.7 ps | not routed | | open |
| Hold at FF | 0 ps | not routed | | open |
| Static IR drop | slice 1.0%, top 2.0% | not measured | | open |
| Sign-off at both levels | SIGNOFF PASS | not run whole | | open |

## What is closed and what is open

Closed at this commit:

- The specification (doc/plan.rst, doc/interface.rst) and the review table
  (doc/design_review.rst).
- Full RTL of both levels, the reference model and the self-checking
  testbench (doc/testbench.rst).
- Constraints of both levels in the three modes, synthesis, and floorplan and
  placement of both levels, with scan flops swapped and chains stitched.
- Sign-off's early check passes at both levels on the placed DEF, the
  placed netlists of both levels are proved equal to the RTL, and the
  testbench passes sign-off's mutant check at both levels.

Open:

- Clock trees, routing, GDS, the slice's routed views, the IR drop and a
  whole sign-off run at each level.
- Coverage, the scan shift simulation, the four-state reset simulation and
  the flat timing run are not written yet.

## Building and testing

You need the machine's `signoff` command, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools that
tools/README.rst names with their versions. `build/` may be a link to a
folder elsewhere; everything in it is rebuilt from the committed files.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at each level, the flow through placement, the floorplan checks, the equivalence proofs, placement slack and the early sign-off check |
| `make all` | synthesis, floorplan, placement, timing reports, slice views, floorplan checks and equivalence proofs of both levels |
| `make pictures` | the layout pictures in doc/images |

The continuous-integration entry point is `.ci/run`, which calls `make ci`.
