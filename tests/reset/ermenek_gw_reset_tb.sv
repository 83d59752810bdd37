// Four-state reset of the top level

`timescale 1ns/1ps

module ermenek_gw_reset_tb;

  import reset_watch_pkg::*;

  localparam real CORE_PERIOD_NS = 0.7407;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int HCLK_RESET_CYCLES = 6;
  localparam int CHECK_CYCLES = 40;
  localparam int PASS_DELAY = 3;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n;
  logic         ahb_hresetn;
  logic [3:0]   hdr_valid;
  logic [3:0]   hdr_last;
  logic [511:0] hdr_data [4];
  logic [3:0]   hdr_ready;
  logic [3:0]   rw_valid;
  logic [703:0] rw_data [4];
  logic [3:0]   rw_punt;
  logic [3:0]   rw_reason [4];
  logic [7:0]   rw_strip [4];
  logic [3:0]   rw_ready;
  logic [599:0] pass_in;
  logic [599:0] pass_out;
  logic         ahb_hsel;
  logic [5:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         mbist_mode;
  logic         test_mode;
  logic         scan_clk;
  logic         scan_en;
  logic [59:0]  scan_in;
  logic [59:0]  scan_out;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  ermenek_gw dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hdr0_valid    (hdr_valid[0]),
    .hdr0_last     (hdr_last[0]),
    .hdr0_data     (hdr_data[0]),
    .hdr0_ready    (hdr_ready[0]),
    .hdr1_valid    (hdr_valid[1]),
    .hdr1_last     (hdr_last[1]),
    .hdr1_data     (hdr_data[1]),
    .hdr1_ready    (hdr_ready[1]),
    .hdr2_valid    (hdr_valid[2]),
    .hdr2_last     (hdr_last[2]),
    .hdr2_data     (hdr_data[2]),
    .hdr2_ready    (hdr_ready[2]),
    .hdr3_valid    (hdr_valid[3]),
    .hdr3_last     (hdr_last[3]),
    .hdr3_data     (hdr_data[3]),
    .hdr3_ready    (hdr_ready[3]),
    .rw0_valid     (rw_valid[0]),
    .rw0_data      (rw_data[0]),
    .rw0_punt      (rw_punt[0]),
    .rw0_reason    (rw_reason[0]),
    .rw0_strip     (rw_strip[0]),
    .rw0_ready     (rw_ready[0]),
    .rw1_valid     (rw_valid[1]),
    .rw1_data      (rw_data[1]),
    .rw1_punt      (rw_punt[1]),
    .rw1_reason    (rw_reason[1]),
    .rw1_strip     (rw_strip[1]),
    .rw1_ready     (rw_ready[1]),
    .rw2_valid     (rw_valid[2]),
    .rw2_data      (rw_data[2]),
    .rw2_punt      (rw_punt[2]),
    .rw2_reason    (rw_reason[2]),
    .rw2_strip     (rw_strip[2]),
    .rw2_ready     (rw_ready[2]),
    .rw3_valid     (rw_valid[3]),
    .rw3_data      (rw_data[3]),
    .rw3_punt      (rw_punt[3]),
    .rw3_reason    (rw_reason[3]),
    .rw3_strip     (rw_strip[3]),
    .rw3_ready     (rw_ready[3]),
    .pass_in       (pass_in),
    .pass_out      (pass_out),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .mbist_mode    (mbist_mode),
    .test_mode     (test_mode),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  reset_watch watch = new();
  bit         checking = 1'b0;
  int         core_cycle = 0;
  int         hclk_cycle = 0;
  int         idle_core_cycle = -1;
  bit         data_idle = 1'b1;

  // Set the core-side handshakes and data unknown or idle, with the rewrite ports stalled while data is unknown
  function automatic void drive_core(bit control_idle, bit data_idle);
    for (int pipe = 0; pipe < 4; pipe++) begin
      hdr_valid[pipe] = control_idle ? 1'b0 : 1'bx;
      rw_ready[pipe] = control_idle ? data_idle : 1'bx;
      hdr_last[pipe] = data_idle ? 1'b0 : 1'bx;
      hdr_data[pipe] = data_idle ? '0 : 'x;
    end
    pass_in = data_idle ? '0 : 'x;
    scan_in = data_idle ? '0 : 'x;
  endfunction

  // Set the AHB-Lite transfer controls and data unknown or idle
  function automatic void drive_ahb(bit control_idle, bit data_idle);
    ahb_hsel = control_idle ? 1'b0 : 1'bx;
    ahb_htrans = control_idle ? 2'd0 : 'x;
    ahb_hready = control_idle ? 1'b1 : 1'bx;
    ahb_haddr = data_idle ? '0 : 'x;
    ahb_hwrite = data_idle ? 1'b0 : 1'bx;
    ahb_hsize = data_idle ? 3'd2 : 'x;
    ahb_hwdata = data_idle ? '0 : 'x;
  endfunction

  // Sample the core-side outputs
  always @(negedge core_clk) begin
    if (checking) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        watch.sample($sformatf("hdr%0d_ready", pipe), 1'b1, $isunknown(hdr_ready[pipe]), core_cycle);
        watch.sample($sformatf("rw%0d_valid", pipe), 1'b1, $isunknown(rw_valid[pipe]), core_cycle);
        watch.sample($sformatf("rw%0d_punt", pipe), 1'b1, $isunknown(rw_punt[pipe]), core_cycle);
        watch.sample($sformatf("rw%0d_reason", pipe), 1'b1, $isunknown(rw_reason[pipe]), core_cycle);
        watch.sample($sformatf("rw%0d_strip", pipe), 1'b0, $isunknown(rw_strip[pipe]), core_cycle);
        watch.sample($sformatf("rw%0d_data", pipe), 1'b0, $isunknown(rw_data[pipe]), core_cycle);
      end

      // pass_out has no valid, so it is held to pass_in once three idle words have passed
      if (data_idle && idle_core_cycle >= 0 && core_cycle - idle_core_cycle > PASS_DELAY) begin
        watch.sample("pass_out", 1'b1, $isunknown(pass_out), core_cycle);
      end else begin
        watch.sample("pass_out (pass_in unknown within three cycles)", 1'b0, $isunknown(pass_out), core_cycle);
      end
      watch.sample("scan_out", 1'b0, $isunknown(scan_out), core_cycle);
      core_cycle++;
    end
  end

  // Sample the AHB-Lite outputs
  always @(negedge hclk) begin
    if (checking) begin
      watch.sample("ahb_hreadyout", 1'b1, $isunknown(ahb_hreadyout), hclk_cycle);
      watch.sample("ahb_hresp", 1'b1, $isunknown(ahb_hresp), hclk_cycle);
      watch.sample("ahb_hrdata", 1'b1, $isunknown(ahb_hrdata), hclk_cycle);
      hclk_cycle++;
    end
  end

  initial begin
    int failures;
    if ($test$plusargs("data_unknown")) data_idle = 1'b0;
    $display("RESET ermenek_gw: inputs unknown during reset, then handshakes idle and data %s",
             data_idle ? "idle" : "still unknown, rewrites stalled");

    // Hold both resets with the mode pins low and every other input unknown
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_mode = 1'b0;
    scan_clk = 1'b0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    drive_core(1'b0, 1'b0);
    drive_ahb(1'b0, 1'b0);

    // Release the AHB-Lite reset in step with hclk, and the core reset after it
    fork
      begin
        repeat (HCLK_RESET_CYCLES) @(negedge hclk);
        ahb_hresetn = 1'b1;
        $display("RESET ahb_hresetn released at %.2f ns", $realtime);
        drive_ahb(1'b1, data_idle);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("RESET core_rst_n released at %.2f ns", $realtime);
      end
    join
    drive_core(1'b1, data_idle);
    idle_core_cycle = 0;

    // Watch the outputs for the cycles after both resets
    checking = 1'b1;
    wait (core_cycle == CHECK_CYCLES);
    checking = 1'b0;

    failures = watch.report();
    if (failures > 0) begin
      $display("RESET FAIL ermenek_gw: %0d control outputs unknown after reset", failures);
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET PASS ermenek_gw: no control output unknown in %0d core cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
