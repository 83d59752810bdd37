First synthesis of the full RTL
===============================

The full RTL of both levels was synthesized at the real clock (740.7 ps) with
the slow-corner Liberty of RVT, LVT and SLVT cells, registers kept under
their RTL names, and flops without a scan twin barred. The slice was
synthesized alone, and the top with its slices as black boxes.

.. list-table:: Slice cells by unit, G = 8
   :header-rows: 1

   * - Unit
     - Cells
   * - aligner
     - 7,058
   * - header input (window slots and skid buffer 2,305)
     - 3,921
   * - locator match
     - 6,988
   * - route engine, eight groups (about 1,270 a group: collar 900, hash and compare 370)
     - 7,323
   * - SID table
     - 1,363
   * - adjacency table
     - 1,204
   * - lookup pipeline registers and punt logic
     - 1,945
   * - encapsulation builder
     - 2,255
   * - output queue
     - 1,743
   * - table writer
     - 419
   * - slice top
     - 1,255
   * - total
     - 35,479 (10,000 registers, 5,590 um2)

.. list-table:: Spine cells by unit
   :header-rows: 1

   * - Unit
     - Cells
   * - north port buffers, each of four
     - 2,886
   * - south port buffers, each of four
     - 2,069
   * - pass-through pipeline
     - 3,000
   * - AHB-Lite target
     - 1,160
   * - command engine and table broadcast
     - 1,158
   * - MBIST controller
     - 306
   * - slice feeds, each of four
     - 112
   * - top level
     - 6,340
   * - total
     - 31,823 (13,000 registers)

The slice came out at half the plan's estimate of 70,000 cells. The plan's
figure is an estimate, and the RTL neither pads the design nor cuts its
function, so the estimate is corrected here and G is set from placed counts
(see the sizing record). The SLVT share was 9.7% of the slice's cells and
11.3% of the spine's, against 28%.

Two choices were made at this point. SLVT cells were added to the libraries
after the first placement with RVT and LVT alone missed by 129 ps (64 ps with
SLVT). FAx1 was barred, because its sum output took 270 ps into 7 fF: the
slice's worst slack went from -135 to -66 ps and its total from -8.4 to
-2.1 ns.
