Choice of G from the first placements
=====================================

The plan sets ``ROUTE_GROUPS`` (G) to the value that brings the chip nearest
310,000 placed cells and 48 SRAMs, judged by the larger of the two relative
errors. Both levels were placed at G = 8 and at G = 9 from commit 641dd92
(the second with only ``ROUTE_GROUPS`` changed), with the same flow and four
threads. Placed cells are standard cells after placement and repair, without
taps, SRAMs or slices.

.. list-table::
   :header-rows: 1

   * - G
     - Slice placed cells
     - Spine placed cells
     - Chip placed cells
     - Cell error
     - SRAMs
     - SRAM error
     - Larger error
   * - 8
     - 42,424
     - 52,759
     - 222,455
     - 28.2%
     - 48
     - 0%
     - 28.2%
   * - 9
     - 41,967
     - 50,093
     - 217,961
     - 29.7%
     - 52
     - 8.3%
     - 29.7%

One more route group adds about 1,270 synthesized cells to a slice, but the
placement of the ninth group also took less repair, so the placed count of
the chip fell. G = 8 gives the smaller larger error and stays. G = 10 and above
lie outside the accepted range of 3 to 9, and G = 7 moves the count further
from 310,000.

The chip misses 310,000 placed cells by 28%, because the slice synthesized to
half the plan's estimate (see the first synthesis record). The count will
grow with the clock trees, hold repair at the SRAM pins and routing repair,
and G will be judged again on the routed count.

Placement slack of these runs, at SS with 5% OCV and the uncertainties:

.. list-table::
   :header-rows: 1

   * - G
     - Slice func and mbist
     - Top func and mbist
   * - 8
     - +32.9 ps
     - +17.8 ps
   * - 9
     - +35.2 ps
     - +36.5 ps
