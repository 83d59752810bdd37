// Scan flush of the top netlist

`timescale 1ns/1ps

module ermenek_gw_scan_tb;

  `include "chains.svh"

  localparam int PORTS = 60;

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

  // Hold both functional clocks low, so that every flop must shift on scan_clk through its clock mux
  ermenek_gw dut (
    .core_clk      (1'b0),
    .core_rst_n    (reset_n),
    .hdr0_valid    (1'b0),
    .hdr0_last     (1'b0),
    .hdr0_data     (512'd0),
    .hdr0_ready    (),
    .hdr1_valid    (1'b0),
    .hdr1_last     (1'b0),
    .hdr1_data     (512'd0),
    .hdr1_ready    (),
    .hdr2_valid    (1'b0),
    .hdr2_last     (1'b0),
    .hdr2_data     (512'd0),
    .hdr2_ready    (),
    .hdr3_valid    (1'b0),
    .hdr3_last     (1'b0),
    .hdr3_data     (512'd0),
    .hdr3_ready    (),
    .rw0_valid     (),
    .rw0_data      (),
    .rw0_punt      (),
    .rw0_reason    (),
    .rw0_strip     (),
    .rw0_ready     (1'b0),
    .rw1_valid     (),
    .rw1_data      (),
    .rw1_punt      (),
    .rw1_reason    (),
    .rw1_strip     (),
    .rw1_ready     (1'b0),
    .rw2_valid     (),
    .rw2_data      (),
    .rw2_punt      (),
    .rw2_reason    (),
    .rw2_strip     (),
    .rw2_ready     (1'b0),
    .rw3_valid     (),
    .rw3_data      (),
    .rw3_punt      (),
    .rw3_reason    (),
    .rw3_strip     (),
    .rw3_ready     (1'b0),
    .pass_in       (600'd0),
    .pass_out      (),
    .hclk          (1'b0),
    .ahb_hresetn   (reset_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (6'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .mbist_mode    (1'b0),
    .test_mode     (1'b1),
    .scan_clk      (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
