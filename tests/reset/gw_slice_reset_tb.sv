// Four-state reset of the slice

`timescale 1ns/1ps

module gw_slice_reset_tb;

  import reset_watch_pkg::*;

  localparam real CORE_PERIOD_NS = 0.7407;
  localparam int RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 40;
  localparam int FAIL_BITS = 12;

  logic                 core_clk = 1'b0;
  logic                 rst_n;
  logic                 hdr_valid;
  logic                 hdr_last;
  logic [511:0]         hdr_data;
  logic                 hdr_ready;
  logic                 rw_valid;
  logic [703:0]         rw_data;
  logic                 rw_punt;
  logic [3:0]           rw_reason;
  logic [7:0]           rw_strip;
  logic                 rw_ready;
  logic                 tbl_valid;
  logic [1:0]           tbl_beat;
  logic [3:0]           tbl_target;
  logic [7:0]           tbl_index;
  logic [63:0]          tbl_data;
  logic                 tbl_ready;
  logic                 mbist_mode;
  logic                 bist_sel;
  logic                 bist_clear;
  logic                 bist_valid;
  logic                 bist_write;
  logic [7:0]           bist_addr;
  logic                 bist_value;
  logic                 bist_checker;
  logic                 bist_idle;
  logic [FAIL_BITS-1:0] bist_fail;
  logic                 scan_en;
  logic [11:0]          scan_in;
  logic [11:0]          scan_out;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  gw_slice dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .hdr_valid    (hdr_valid),
    .hdr_last     (hdr_last),
    .hdr_data     (hdr_data),
    .hdr_ready    (hdr_ready),
    .rw_valid     (rw_valid),
    .rw_data      (rw_data),
    .rw_punt      (rw_punt),
    .rw_reason    (rw_reason),
    .rw_strip     (rw_strip),
    .rw_ready     (rw_ready),
    .tbl_valid    (tbl_valid),
    .tbl_beat     (tbl_beat),
    .tbl_target   (tbl_target),
    .tbl_index    (tbl_index),
    .tbl_data     (tbl_data),
    .tbl_ready    (tbl_ready),
    .mbist_mode   (mbist_mode),
    .bist_sel     (bist_sel),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_idle    (bist_idle),
    .bist_fail    (bist_fail),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  reset_watch watch = new();
  bit         checking = 1'b0;
  int         core_cycle = 0;
  bit         data_idle = 1'b1;

  // Set the handshakes and strobes, and the data they qualify, unknown or idle, with the rewrite port stalled
  // while data is unknown
  function automatic void drive(bit control_idle, bit data_idle);
    hdr_valid = control_idle ? 1'b0 : 1'bx;
    rw_ready = control_idle ? data_idle : 1'bx;
    tbl_valid = control_idle ? 1'b0 : 1'bx;
    bist_sel = control_idle ? 1'b0 : 1'bx;
    bist_clear = control_idle ? 1'b0 : 1'bx;
    bist_valid = control_idle ? 1'b0 : 1'bx;
    hdr_last = data_idle ? 1'b0 : 1'bx;
    hdr_data = data_idle ? '0 : 'x;
    tbl_beat = data_idle ? '0 : 'x;
    tbl_target = data_idle ? '0 : 'x;
    tbl_index = data_idle ? '0 : 'x;
    tbl_data = data_idle ? '0 : 'x;
    bist_write = data_idle ? 1'b0 : 1'bx;
    bist_addr = data_idle ? '0 : 'x;
    bist_value = data_idle ? 1'b0 : 1'bx;
    bist_checker = data_idle ? 1'b0 : 1'bx;
    scan_in = data_idle ? '0 : 'x;
  endfunction

  // Sample the outputs
  always @(negedge core_clk) begin
    if (checking) begin
      watch.sample("hdr_ready", 1'b1, $isunknown(hdr_ready), core_cycle);
      watch.sample("rw_valid", 1'b1, $isunknown(rw_valid), core_cycle);
      watch.sample("rw_punt", 1'b1, $isunknown(rw_punt), core_cycle);
      watch.sample("rw_reason", 1'b1, $isunknown(rw_reason), core_cycle);
      watch.sample("tbl_ready", 1'b1, $isunknown(tbl_ready), core_cycle);
      watch.sample("bist_idle", 1'b1, $isunknown(bist_idle), core_cycle);
      watch.sample("bist_fail", 1'b1, $isunknown(bist_fail), core_cycle);
      watch.sample("rw_strip", 1'b0, $isunknown(rw_strip), core_cycle);
      watch.sample("rw_data", 1'b0, $isunknown(rw_data), core_cycle);
      watch.sample("scan_out", 1'b0, $isunknown(scan_out), core_cycle);
      core_cycle++;
    end
  end

  initial begin
    int failures;
    if ($test$plusargs("data_unknown")) data_idle = 1'b0;
    $display("RESET gw_slice: inputs unknown during reset, then handshakes idle and data %s",
             data_idle ? "idle" : "still unknown, rewrites stalled");

    // Hold the reset with the mode pins low and every other input unknown
    scan_en = 1'b0;
    mbist_mode = 1'b0;
    rst_n = 1'b0;
    drive(1'b0, 1'b0);
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    drive(1'b1, data_idle);
    $display("RESET rst_n released at %.2f ns", $realtime);

    // Watch the outputs for the cycles after the reset
    checking = 1'b1;
    wait (core_cycle == CHECK_CYCLES);
    checking = 1'b0;

    failures = watch.report();
    if (failures > 0) begin
      $display("RESET FAIL gw_slice: %0d control outputs unknown after reset", failures);
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET PASS gw_slice: no control output unknown in %0d core cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
