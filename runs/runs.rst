Runs
====

Each row is one run of the flow that decided something, at the commit
named. Slack is setup slack at SS with 5% OCV and the uncertainties, from
placement parasitics with ideal clocks, the same in func and mbist unless
noted; hold is at SS with ideal clocks. No run has reached routing yet, so
overflow and router DRC counts are not measured. Area is standard-cell area
without taps; figures that rest on the SRAMs' typical-only views are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Placed cells
     - Record
   * - r0
     - 99fd4b8
     - slice
     - placement
     - -66.0
     - -2,074.6
     - +14.3
     - not run
     - not run
     - 42,589
     - 03_placement_timing
   * - r0
     - 99fd4b8
     - top
     - placement
     - -318.3
     - -8,962.1
     - -7.0
     - not run
     - not run
     - 52,327
     - 03_placement_timing
   * - r4
     - 641dd92
     - slice, G = 8
     - placement
     - +32.9
     - 0
     - +15.4
     - not run
     - not run
     - 42,424
     - 02_sizing, 03_placement_timing
   * - r4
     - 641dd92
     - top, G = 8
     - placement
     - +17.8
     - 0
     - -7.6
     - not run
     - not run
     - 52,759
     - 02_sizing, 03_placement_timing
   * - r4g9
     - 641dd92 with G = 9
     - slice
     - placement
     - +35.2
     - 0
     - +23.5
     - not run
     - not run
     - 41,967
     - 02_sizing
   * - r4g9
     - 641dd92 with G = 9
     - top
     - placement
     - +36.5
     - 0
     - not read
     - not run
     - not run
     - 50,093
     - 02_sizing
   * - r5
     - 7fd0888
     - top
     - placement
     - +33.9
     - 0
     - -7.8
     - not run
     - not run
     - 51,863
     - 03_placement_timing
   * - r6
     - 9037b54
     - slice
     - placement
     - +38.7
     - 0
     - +23.5
     - not run
     - not run
     - 42,338
     - 03_placement_timing
   * - r6
     - 9037b54
     - top
     - placement
     - +48.4
     - 0
     - -7.7
     - not run
     - not run
     - 52,004
     - 03_placement_timing
