// Scan flush of the slice netlist

`timescale 1ns/1ps

module gw_slice_scan_tb;

  `include "chains.svh"

  localparam int PORTS = 12;

  logic              clk;
  logic              reset_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_flush #(
    .CHAINS (CHAINS),
    .LENGTH (LENGTH),
    .INVERT (INVERT)
  ) u_flush (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold every functional input idle
  gw_slice dut (
    .core_clk     (clk),
    .rst_n        (reset_n),
    .hdr_valid    (1'b0),
    .hdr_last     (1'b0),
    .hdr_data     (512'd0),
    .hdr_ready    (),
    .rw_valid     (),
    .rw_data      (),
    .rw_punt      (),
    .rw_reason    (),
    .rw_strip     (),
    .rw_ready     (1'b0),
    .tbl_valid    (1'b0),
    .tbl_beat     (2'd0),
    .tbl_target   (4'd0),
    .tbl_index    (8'd0),
    .tbl_data     (64'd0),
    .tbl_ready    (),
    .mbist_mode   (1'b0),
    .bist_sel     (1'b0),
    .bist_clear   (1'b0),
    .bist_valid   (1'b0),
    .bist_write   (1'b0),
    .bist_addr    (8'd0),
    .bist_value   (1'b0),
    .bist_checker (1'b0),
    .bist_idle    (),
    .bist_fail    (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Fail when the chain order and the scan ports disagree
  initial begin
    if (CHAINS != PORTS) begin
      $display("SCAN FAIL the chain order gives %0d chains for %0d scan ports", CHAINS, PORTS);
      $error("chain count");
      $finish;
    end
  end

endmodule
