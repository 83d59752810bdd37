Runs
====

Each row is one run of the flow that decided something, at the commit
named. Slack is setup slack at SS with 5% OCV and the uncertainties, in func
(mbist is the same unless noted). Up to r6 it comes from placement
parasitics with ideal clocks, and hold is at SS with ideal clocks. From r7
on, slack is the flow's own after the repair on extracted wires, with
propagated clocks, and hold is the worst of SS and FF. DRC is the router's
marker count. Area is standard-cell area without taps; figures that rest on
the SRAMs' typical-only views are estimates.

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
   * - r8
     - a70d750
     - slice, 104.27 x 261.36 um
     - routed and repaired
     - -70.5
     - -7,714
     - +5.7
     - 0
     - 0
     - 45,421
     - 06_first_routing
   * - r11
     - abf07e5
     - slice, 105.57 x 258.12 um
     - routed and repaired
     - -123.1
     - -7,645
     - -8.5
     - 0
     - 0
     - not read
     - 06_first_routing
   * - r12
     - 9c3c55a
     - slice, 110.16 x 258.12 um
     - routed and repaired
     - +10.8
     - 0
     - +11.1
     - 0
     - 0
     - not read
     - 06_first_routing
   * - r14
     - 197af70
     - slice, 110.16 x 258.12 um
     - routed and repaired
     - +10.4
     - 0
     - +9.0
     - 0
     - 0
     - 48,213
     - 08_signoff
   * - r15
     - b5b508d
     - slice, 110.16 x 258.12 um
     - routed, repaired and slew ECO
     - +10.4
     - 0
     - +9.0
     - 0
     - 0
     - 48,213
     - 09_eco
   * - t2
     - 9c3c55a
     - top, 439.78 x 525.96 um
     - routed and repaired
     - -149.5 (extracted, bus to core)
     - not read
     - not read
     - 0
     - 0
     - not read
     - 08_signoff
   * - t4
     - 197af70
     - top, 439.78 x 525.96 um
     - routed and repaired
     - +11.4
     - 0
     - +10.7
     - 0
     - 0
     - 81,972
     - 08_signoff
   * - t5
     - 6be84c2
     - top, 439.78 x 525.96 um
     - routed, repaired (func, then shift hold) and slew ECO
     - +10.6
     - 0
     - +9.0
     - 0
     - 0
     - 75,360
     - 09_eco
   * - t6
     - c103865
     - top, 439.78 x 525.96 um
     - routed, repaired (func, then shift hold) and slew ECO, M7 feed over the slices
     - +11.3
     - 0
     - +9.1
     - 0
     - 0
     - 77,218
     - 10_ir, 13_signoff, 15_release
   * - e1
     - 115c3be, with BUFx4_ASAP7_75t_R as the delay cell
     - top, 439.78 x 525.96 um
     - as t6, with PORT_SKEW=1 (input port registers ahead of the mean)
     - +8.0
     - 0
     - +8.4
     - 0
     - 0
     - 71,255
     - 14_port_skew
   * - e2
     - 115c3be
     - top, 439.78 x 525.96 um
     - as t6, with PORT_SKEW=1 (input port registers ahead of the mean)
     - +9.1
     - 0
     - +8.9
     - 0
     - 0
     - 72,270
     - 14_port_skew
   * - e3
     - 4a0351d
     - top, 439.78 x 525.96 um
     - as e2, with at most 12 clock pins a delay buffer
     - +10.1
     - 0
     - +8.5
     - 0
     - 0
     - 74,874
     - 14_port_skew, 16_signoff_port_skew
   * - t7
     - 77870b3, with the placement and routing changes of the record
     - top, 439.78 x 525.96 um
     - routed, repaired (func, then shift hold) and slew ECO; placement -15.4 ps
     - +21.1
     - 0
     - +8.5
     - not read
     - not read
     - 73,614
     - 17_placement_slack
   * - t7b
     - as t7, with the extraction rules in the clock tree stage
     - top, 439.78 x 525.96 um
     - routed, repaired and slew ECO; 251 pins over the slew target
     - not read
     - not read
     - not read
     - not read
     - not read
     - not counted
     - 17_placement_slack
   * - t7c
     - 77870b3, with the region rule of the record alone
     - top, 439.78 x 525.96 um
     - routed, repaired and slew ECO; placement -23.9 ps
     - +11.0
     - 0
     - +8.6
     - not read
     - 0
     - 76,188
     - 17_placement_slack
   * - s1
     - 77870b3, with pin budgets (share at the mean + 43.3 ps)
     - slice, 110.16 x 258.12 um
     - routed and repaired
     - -75.8
     - -9,739
     - +8.3
     - not read
     - not read
     - not counted
     - 18_slice_budgets
   * - s2
     - 77870b3, with pin budgets (share + 6.3 ps) and output loads
     - slice, 110.16 x 258.12 um
     - routed and repaired
     - -64.7
     - -6,094
     - +8.5
     - not read
     - not read
     - not counted
     - 18_slice_budgets
   * - s3
     - as s2, with placement wires from the extraction rules
     - slice, 110.16 x 258.12 um
     - routed, repaired and slew ECO
     - +3.1
     - 0
     - +8.1
     - not read
     - not read
     - not counted
     - 18_slice_budgets
   * - s4
     - as s3, with minimum pin budgets as well
     - slice, 110.16 x 258.12 um
     - routed, repaired and slew ECO
     - -6.0
     - -10.3
     - +8.1
     - not read
     - not read
     - 48,114
     - 18_slice_budgets
   * - t8
     - as t7, around the slice s4
     - top, 439.78 x 525.96 um
     - routed, repaired and slew ECO; placement -56.7 ps
     - +20.1
     - 0
     - +8.4
     - not read
     - not read
     - not counted
     - 18_slice_budgets
   * - t8b
     - 77870b3, around the slice s4
     - top, 439.78 x 525.96 um
     - routed, repaired and slew ECO; placement -2.8 ps, 278 pins over the slew target
     - +10.5
     - 0
     - +9.7
     - not read
     - not read
     - 73,588
     - 18_slice_budgets
   * - t9
     - as t8b, with a buffer on each net from a tied slice output
     - top, 439.78 x 525.96 um
     - routed, repaired and slew ECO; placement -10.5 ps
     - +6.1
     - 0
     - +8.3
     - not read
     - not read
     - 74,773
     - 18_slice_budgets
   * - t10
     - as t9, with 15 ps of setup margin in the slice's repair on routed wires and 12 ps of hold margin in the top's
     - both levels
     - routed, repaired and slew ECO; placement -29.3 ps
     - -5.5
     - -5.5
     - +12.0
     - not read
     - not read
     - not counted
     - 18_slice_budgets
   * - t11
     - as t9, with the slice's setup ECO by threshold voltage (8 ps) and 12 ps of hold margin in the top's repairs on routed wires
     - both levels
     - routed, repaired and ECO; placement -3.8 ps; flat timing passes
     - +11.1
     - 0
     - +12.2
     - not read
     - not read
     - 72,867
     - 18_slice_budgets
   * - t12
     - ffd01dd
     - slice
     - routed, repaired, scan enable tree repaired on routed wires, slew ECO; no pin over 250 ps
     - -6.0
     - -10.3
     - +8.1
     - not read
     - 0
     - 48,142
     - 19_signoff_budgets
   * - t12
     - ffd01dd
     - top
     - routed and repaired; placement -22.8 ps; flat timing -2.9 ps in func at SS
     - -16.8
     - -318.2
     - +12.0
     - not read
     - not read
     - 75,554
     - 19_signoff_budgets
   * - t12r
     - as t12, with six rounds of the top's repair on routed wires
     - top
     - routed and repaired; rounds 4 and 5 undone
     - -16.8
     - -318.2
     - +12.0
     - not read
     - not read
     - not counted
     - 19_signoff_budgets
   * - t12b
     - c0e659c
     - top
     - as t12, with 195 hold buffers taken out of paths under 10 ps of setup; flat timing passes (setup +2.5 ps, hold +2.3 ps)
     - not read
     - not read
     - +9.5 (shift)
     - not read
     - 0
     - 75,359
     - 19_signoff_budgets
   * - t12c
     - 3372ccf
     - top
     - as t12b, with the listed ECO: six buffers to LVT and one hold buffer ahead of a scan input; flat timing passes (setup +6.4 ps, hold +2.3 ps)
     - not read
     - not read
     - not read
     - not read
     - 0
     - 75,360
     - 19_signoff_budgets
   * - x1
     - 79e79db
     - top
     - rebuilt around the slice's views from OpenROAD's extraction of the same slice; stopped at the listed ECO, whose names no longer fit
     - +11.2
     - 0
     - +12.0
     - not read
     - 0
     - not counted
     - 20_correlation
   * - v3
     - 10ce891
     - slice
     - routed, repaired, scan enable tree repaired, slew ECO, hold buffers recovered (2,286 of 5,144 taken out)
     - -5.9
     - -6.1
     - +4.9
     - not read
     - 0
     - 45,856
     - 22_hold_recovery
   * - v3
     - 4346df2
     - top
     - routed, repaired, hold buffers recovered (5,686 of 18,480 taken out), slew ECO, timing ECO (three swaps, one hold buffer); flat timing passes (setup +8.4 ps, hold +4.9 ps)
     - +13.8
     - 0
     - +12.0
     - not read
     - 0
     - 70,043
     - 22_hold_recovery
   * - t13
     - f8fda76
     - top
     - scan chains wired along the clock tree, with t13's listed ECO (b0cd248); flat timing passes (setup +8.1 ps, hold +4.8 ps); 15,294 hold buffers
     - -36.7
     - -580.8
     - +11.9
     - not read
     - 0
     - 72,326
     - 21_scan_chains_tree
   * - e4
     - as f8fda76, with the hold repairs before routing on the extraction rules' estimates
     - top
     - routed; flat timing fails (setup -42.8 ps, hold -1.3 ps); 13,851 hold buffers
     - +10.7
     - 0.0
     - +11.7
     - not read
     - not read
     - 72,165
     - 21_scan_chains_tree
   * - t14
     - 4623489
     - top
     - as t13, with hold margins of 6 and 10 ps before routing and no listed ECO; flat timing passes (setup +8.1 ps, hold +2.5 ps); 14,106 hold buffers
     - -4.3
     - -4.3
     - +11.8
     - not read
     - 0
     - 71,386
     - 21_scan_chains_tree
   * - t15
     - 5cfab65
     - top
     - as t14, with hold margins of 4 and 8 ps before routing and t15's listed ECO (eight registers to LVT); flat timing passes (setup +7.8 ps, hold +4.8 ps); 12,793 hold buffers
     - -4.8
     - -4.8
     - +12.0
     - not read
     - 0
     - 70,253
     - 21_scan_chains_tree
   * - t16
     - 47c0287
     - slice
     - from synthesis at 8 threads: routed, repaired, scan enable tree repaired, slew ECO, hold buffers recovered (2,192 of 5,147 taken out); sign-off failed hold at FF by 0.4 ps
     - -10.0
     - not read
     - +3.8
     - not read
     - 0
     - 46,019
     - 23_delay_cells
   * - t16
     - 47c0287
     - top
     - around t16's slice: hold buffers recovered (3,815 of 14,009 taken out), slew ECO, timing ECO (seven swaps, one hold buffer); 10,195 hold buffers; no sign-off
     - +10.1
     - not read
     - +12.0
     - not read
     - 0
     - not counted
     - 23_delay_cells
   * - t17
     - 657f792
     - slice
     - as t16, with the timing ECO for hold alone after the recovery (34 buffers); whole sign-off passed (setup +12.1 ps, hold +2.6 ps); 2,989 hold buffers
     - -10.0
     - not read
     - +8.0
     - not read
     - 0
     - 46,053
     - 23_delay_cells
   * - t17
     - 657f792
     - top
     - around t17's slice, with the kit's delay cells in the hold repairs before routing; hold buffers recovered (1,844 of 9,775 taken out); 7,931 hold buffers; sign-off failed setup by 1.4 ps on u_slice0/rw_data[693]
     - +10.2
     - not read
     - +12.0
     - not read
     - 0
     - not counted
     - 23_delay_cells
   * - t18
     - 3c6be6d
     - top
     - as t17, with the timing ECO on OpenROAD's extraction (46 swaps, 574 hold buffers); flat timing passes (setup +11.2 ps, hold +2.6 ps); 8,505 hold buffers
     - +11.3
     - not read
     - +12.0
     - not read
     - 0
     - not counted
     - 23_delay_cells
   * - t19
     - cd96454
     - slice
     - from an empty build folder at 8 threads, the flow of t17; whole sign-off passed (setup +12.1 ps, hold +2.6 ps), every figure equal to t17's; 2,989 hold buffers
     - -10.0
     - not read
     - +8.0
     - not read
     - 0
     - 46,053
     - 24_ahb_reset_busy, 26_release
   * - t19
     - cd96454
     - top
     - from synthesis after the AHB-Lite target's busy mend, around t19's slice; hold buffers recovered (4,596 of 10,070 taken out); timing ECO with 278 swaps, 67 hold buffers and 15 chain buffers taken out; 5,541 hold buffers; whole sign-off passed (setup +9.3 ps, hold +11.9 ps)
     - +10.1
     - not read
     - +12.0
     - not read
     - 0
     - 62,646
     - 24_ahb_reset_busy
   * - t20
     - 7dabe86
     - top
     - from synthesis after the command crossing's mend, around t19's slice; hold buffers recovered (3,757 of 9,756 taken out); timing ECO with 15 swaps and 77 hold buffers; 6,076 hold buffers; whole sign-off failed electrical on the clock mux select net (336 ps of slew at SS) and was stopped there
     - +10.1
     - not read
     - +12.0
     - not read
     - 0
     - 63,426
     - 25_commands_between_resets
   * - t21
     - 6989e26
     - top
     - t20 with the slew sizing stage (u_core_clock_mux.u_sel_inv INVx1 to INVx2); whole sign-off passed 29 checks and failed levels on the slice's report of t19 (setup +10.0 ps, hold +12.0 ps); levels passed alone after the slice's run again at this RTL
     - +10.1
     - not read
     - +12.0
     - not read
     - 0
     - 63,426
     - 25_commands_between_resets, 26_release
