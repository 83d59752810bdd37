First routing of the slice
==========================

The slice went from its placement through the new stages (clock tree with
repair at SS and FF, global and detailed routing, repair on extracted wires,
fill and extraction) five times between commits a70d750 and abf07e5. Each
run below changed one cause that the run before showed.

Clock tree
----------

Two ways of clocking the SRAMs were tried on the same placement. With the
SRAM clock pins taken off the net during the tree build and hung afterwards
on the nearest ungated leaf buffer, the tree ended at -0.9 ps setup and
+9.1 ps hold. With the stock tree, which gives the SRAMs their own branch,
it ended at +2.4 ps and +0.7 ps. Both needed about 3,500 hold buffers, most
of them on SRAM inputs, whose models ask 50 ps of hold. Read data leaves
the SRAMs with about 290 ps of slack, so an earlier SRAM clock would pay;
hanging the pins two levels higher in the tree, however, put them on the
root (most leaves sit behind clock gates) and failed setup by 306 ps. The
stock tree was kept: latency 211 to 241 ps, skew 30 ps, largest slew at a
register 37 ps.

Global routing
--------------

The first run repaired timing on the global routes, as the stock flow does.
The repair's cells then overflowed the mouth of the channel between the
route-group columns::

    [WARNING GRT-1285] 1618 nets must cross the edge of the area from (54.1, 0.0)
      to (65.0, 43.3) um, but at these settings the router counts 1344 tracks across it
    [ERROR GRT-0232] Routing congestion too high.

The repair now runs after detailed routing, on extracted wires.

Detailed routing
----------------

Detailed routing then left eight M4 spacing markers, each at the lowest pin
of an SRAM that stood right on top of the one below it::

    violation type: Metal Spacing
      srcs: net:u_lookup.u_sid.g_way[1].u_collar._061_ inst:u_lookup.u_sid.g_way[0]...u_macro
      bbox = (21.3840, 44.1600) - (21.4080, 44.2080) on Layer M4

Stacked SRAMs now stand at least 0.5 um apart on the M4 pitch, and the
router ends with no marker.

Outline
-------

A gap snapped to the 2.16 um macro grid made the slice 261.36 um tall. The
top stands its north slices on an 8.64 um step with at most 12 um between
them, so the channel shrank to 6.48 um, where 185 places could not take the
208 west pins. Rows added to reach the next step (266.22 um) narrowed the
west strip from 17.3 to 15.4 um, and global routing overflowed there twice
(1,748 and 1,892 nets across about 1,700 tracks beside the adjacency SRAM).
With the gaps on the M4 pitch the slice is 105.57 x 258.12 um, the top's
channel 9.72 um, and the strip 18.58 um. The slice floorplan now adds rows
only where the top's channel would come out wider than 12 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Clock tree WNS / hold (ps)
     - Routed WNS / TNS (ps)
     - After repair WNS / TNS / hold (ps)
     - Router markers
   * - r7
     - 106.22 x 256.50
     - +0.2 / +6.0
     - global routing overflowed
     - not reached
     - not reached
   * - r7b
     - 106.22 x 256.50
     - +0.2 / +6.0
     - -172.6 / -9,442
     - not run
     - 8
   * - r8
     - 104.27 x 261.36
     - +11.5 / +7.8
     - -76.2 / -7,239
     - -70.5 / -7,714 / +5.7
     - 0
   * - r9, r10
     - 102.44 x 266.22
     - +11.3 / +0.4, +20.6 / -0.1
     - global routing overflowed
     - not reached
     - not reached
   * - r11
     - 105.57 x 258.12
     - +20.6 / +0.9
     - -127.8 / -7,732
     - -123.1 / -7,645 / -8.5
     - 0

Timing after routing is 75 to 150 ps worse than the clock tree's estimate,
and the repair on routed wires wins only a few ps, since the strips are full
(the repair reports that each round changes few cells). In r8, 245
endpoints failed: 111 inside the lookup (mostly the locator's longest match),
70 in the aligner, 43 on table writes into the SRAMs, and the MBIST
compares. Wider margins at placement and clock tree (60 and 70 ps, r9) only
added area. The cause lies in the pipeline, which the next change takes on.
