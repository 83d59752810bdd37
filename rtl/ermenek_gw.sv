// Ermenek-GW top level

module ermenek_gw (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         hdr0_valid,
  input  logic         hdr0_last,
  input  logic [511:0] hdr0_data,
  output logic         hdr0_ready,
  input  logic         hdr1_valid,
  input  logic         hdr1_last,
  input  logic [511:0] hdr1_data,
  output logic         hdr1_ready,
  input  logic         hdr2_valid,
  input  logic         hdr2_last,
  input  logic [511:0] hdr2_data,
  output logic         hdr2_ready,
  input  logic         hdr3_valid,
  input  logic         hdr3_last,
  input  logic [511:0] hdr3_data,
  output logic         hdr3_ready,

  output logic         rw0_valid,
  output logic [703:0] rw0_data,
  output logic         rw0_punt,
  output logic [3:0]   rw0_reason,
  output logic [7:0]   rw0_strip,
  input  logic         rw0_ready,
  output logic         rw1_valid,
  output logic [703:0] rw1_data,
  output logic         rw1_punt,
  output logic [3:0]   rw1_reason,
  output logic [7:0]   rw1_strip,
  input  logic         rw1_ready,
  output logic         rw2_valid,
  output logic [703:0] rw2_data,
  output logic         rw2_punt,
  output logic [3:0]   rw2_reason,
  output logic [7:0]   rw2_strip,
  input  logic         rw2_ready,
  output logic         rw3_valid,
  output logic [703:0] rw3_data,
  output logic         rw3_punt,
  output logic [3:0]   rw3_reason,
  output logic [7:0]   rw3_strip,
  input  logic         rw3_ready,

  input  logic [599:0] pass_in,
  output logic [599:0] pass_out,

  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [5:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         mbist_mode,
  input  logic         test_mode,
  input  logic         scan_clk,
  input  logic         scan_en,
  // Chains 48 to 59 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [59:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [59:0]  scan_out
);

  localparam int FAIL_BITS = gw_pkg::SRAM_COUNT;
  localparam int HDR_BITS = 513;
  localparam int RW_BITS = 717;

  // Clocks and resets
  logic                     clk;
  logic                     bus_clk;
  logic [5:0]               reset_copy_n;
  logic                     south_rst_n;
  logic                     north_rst_n;
  logic                     middle_rst_n;

  // Port buffers
  logic [HDR_BITS-1:0]      south_out [4];
  logic [3:0]               south_valid;
  logic [RW_BITS-1:0]       north_in [4];
  logic [RW_BITS-1:0]       north_out [4];

  // Slice ports
  logic [3:0]               slice_hdr_ready;
  logic [3:0]               slice_rw_valid;
  logic [703:0]             slice_rw_data [4];
  logic [3:0]               slice_rw_punt;
  logic [3:0]               slice_rw_reason [4];
  logic [7:0]               slice_rw_strip [4];
  logic [3:0]               slice_rw_ready;
  logic [3:0]               slice_tbl_valid;
  logic [1:0]               slice_tbl_beat [4];
  logic [3:0]               slice_tbl_target [4];
  logic [7:0]               slice_tbl_index [4];
  logic [63:0]              slice_tbl_data [4];
  logic [3:0]               slice_tbl_ready;
  logic [3:0]               slice_mbist_mode;
  logic [3:0]               slice_bist_sel;
  logic [3:0]               slice_bist_clear;
  logic [3:0]               slice_bist_valid;
  logic [3:0]               slice_bist_write;
  logic [7:0]               slice_bist_addr [4];
  logic [3:0]               slice_bist_value;
  logic [3:0]               slice_bist_checker;
  logic [3:0]               slice_bist_idle;
  logic [FAIL_BITS-1:0]     slice_bist_fail [4];
  logic [11:0]              slice_scan_out [4];

  // Command crossing
  logic                     req;
  logic                     ack;
  logic                     engaged;
  logic [255:0]             stage;
  logic [16:0]              command;

  // Table broadcast
  logic [3:0]               tbl_valid;
  logic [1:0]               tbl_beat;
  logic [3:0]               tbl_target;
  logic [7:0]               tbl_index;
  logic [63:0]              tbl_data;
  logic [3:0]               tbl_ready;

  // MBIST
  logic                     mode;
  logic                     mbist_start;
  logic                     mbist_done;
  logic                     mbist_aborted;
  logic [4*FAIL_BITS-1:0]   mbist_result;
  logic [3:0]               bist_idle;
  logic [4*FAIL_BITS-1:0]   bist_fail;
  logic                     bist_sel;
  logic                     bist_clear;
  logic                     bist_valid;
  logic                     bist_write;
  logic [7:0]               bist_addr;
  logic                     bist_value;
  logic                     bist_checker;

  // Select scan_clk for both domains in test mode
  clock_mux u_core_clock_mux (
    .clk0 (core_clk),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .clk  (clk)
  );

  clock_mux u_bus_clock_mux (
    .clk0 (hclk),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .clk  (bus_clk)
  );

  // Synchronize the core reset, one copy per slice, one for each end of the
  // spine and an earlier one for the middle
  gw_reset_sync #(
    .COPIES (6)
  ) u_reset_sync (
    .clk         (clk),
    .rst_async_n (core_rst_n),
    .rst_early_n (middle_rst_n),
    .rst_n       (reset_copy_n)
  );

  assign south_rst_n = reset_copy_n[4];
  assign north_rst_n = reset_copy_n[5];

  // South port buffers
  gw_port_buffer #(
    .WIDTH (HDR_BITS)
  ) u_south0 (
    .clk       (clk),
    .rst_n     (south_rst_n),
    .scan_en   (scan_en),
    .in_valid  (hdr0_valid),
    .in_data   ({hdr0_last, hdr0_data}),
    .in_ready  (hdr0_ready),
    .out_valid (south_valid[0]),
    .out_data  (south_out[0]),
    .out_ready (slice_hdr_ready[0])
  );

  gw_port_buffer #(
    .WIDTH (HDR_BITS)
  ) u_south1 (
    .clk       (clk),
    .rst_n     (south_rst_n),
    .scan_en   (scan_en),
    .in_valid  (hdr1_valid),
    .in_data   ({hdr1_last, hdr1_data}),
    .in_ready  (hdr1_ready),
    .out_valid (south_valid[1]),
    .out_data  (south_out[1]),
    .out_ready (slice_hdr_ready[1])
  );

  gw_port_buffer #(
    .WIDTH (HDR_BITS)
  ) u_south2 (
    .clk       (clk),
    .rst_n     (south_rst_n),
    .scan_en   (scan_en),
    .in_valid  (hdr2_valid),
    .in_data   ({hdr2_last, hdr2_data}),
    .in_ready  (hdr2_ready),
    .out_valid (south_valid[2]),
    .out_data  (south_out[2]),
    .out_ready (slice_hdr_ready[2])
  );

  gw_port_buffer #(
    .WIDTH (HDR_BITS)
  ) u_south3 (
    .clk       (clk),
    .rst_n     (south_rst_n),
    .scan_en   (scan_en),
    .in_valid  (hdr3_valid),
    .in_data   ({hdr3_last, hdr3_data}),
    .in_ready  (hdr3_ready),
    .out_valid (south_valid[3]),
    .out_data  (south_out[3]),
    .out_ready (slice_hdr_ready[3])
  );

  // North port buffers
  assign north_in[0] = {slice_rw_punt[0], slice_rw_reason[0], slice_rw_strip[0], slice_rw_data[0]};
  assign north_in[1] = {slice_rw_punt[1], slice_rw_reason[1], slice_rw_strip[1], slice_rw_data[1]};
  assign north_in[2] = {slice_rw_punt[2], slice_rw_reason[2], slice_rw_strip[2], slice_rw_data[2]};
  assign north_in[3] = {slice_rw_punt[3], slice_rw_reason[3], slice_rw_strip[3], slice_rw_data[3]};

  gw_port_buffer #(
    .WIDTH         (RW_BITS),
    .SIDEBAND_BITS (RW_BITS - 704)
  ) u_north0 (
    .clk       (clk),
    .rst_n     (north_rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_rw_valid[0]),
    .in_data   (north_in[0]),
    .in_ready  (slice_rw_ready[0]),
    .out_valid (rw0_valid),
    .out_data  (north_out[0]),
    .out_ready (rw0_ready)
  );

  gw_port_buffer #(
    .WIDTH         (RW_BITS),
    .SIDEBAND_BITS (RW_BITS - 704)
  ) u_north1 (
    .clk       (clk),
    .rst_n     (north_rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_rw_valid[1]),
    .in_data   (north_in[1]),
    .in_ready  (slice_rw_ready[1]),
    .out_valid (rw1_valid),
    .out_data  (north_out[1]),
    .out_ready (rw1_ready)
  );

  gw_port_buffer #(
    .WIDTH         (RW_BITS),
    .SIDEBAND_BITS (RW_BITS - 704)
  ) u_north2 (
    .clk       (clk),
    .rst_n     (north_rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_rw_valid[2]),
    .in_data   (north_in[2]),
    .in_ready  (slice_rw_ready[2]),
    .out_valid (rw2_valid),
    .out_data  (north_out[2]),
    .out_ready (rw2_ready)
  );

  gw_port_buffer #(
    .WIDTH         (RW_BITS),
    .SIDEBAND_BITS (RW_BITS - 704)
  ) u_north3 (
    .clk       (clk),
    .rst_n     (north_rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_rw_valid[3]),
    .in_data   (north_in[3]),
    .in_ready  (slice_rw_ready[3]),
    .out_valid (rw3_valid),
    .out_data  (north_out[3]),
    .out_ready (rw3_ready)
  );

  assign rw0_data = north_out[0][703:0];
  assign rw0_strip = north_out[0][711:704];
  assign rw0_reason = north_out[0][715:712];
  assign rw0_punt = north_out[0][716];
  assign rw1_data = north_out[1][703:0];
  assign rw1_strip = north_out[1][711:704];
  assign rw1_reason = north_out[1][715:712];
  assign rw1_punt = north_out[1][716];
  assign rw2_data = north_out[2][703:0];
  assign rw2_strip = north_out[2][711:704];
  assign rw2_reason = north_out[2][715:712];
  assign rw2_punt = north_out[2][716];
  assign rw3_data = north_out[3][703:0];
  assign rw3_strip = north_out[3][711:704];
  assign rw3_reason = north_out[3][715:712];
  assign rw3_punt = north_out[3][716];

  // Pass-through bus
  gw_pass_pipe #(
    .WIDTH (600)
  ) u_pass (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // AHB-Lite target
  gw_ahb_target #(
    .FAIL_BITS (FAIL_BITS)
  ) u_ahb (
    .clk          (bus_clk),
    .hresetn      (ahb_hresetn),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hrdata       (ahb_hrdata),
    .hresp        (ahb_hresp),
    .req          (req),
    .ack          (ack),
    .engaged      (engaged),
    .stage        (stage),
    .command      (command),
    .core_aborted (mbist_aborted),
    .core_fail    (mbist_result)
  );

  // Command engine
  gw_cmd_engine #(
    .SLICES (4)
  ) u_engine (
    .clk         (clk),
    .rst_n       (middle_rst_n),
    .scan_en     (scan_en),
    .req         (req),
    .stage       (stage),
    .command     (command),
    .ack         (ack),
    .engaged     (engaged),
    .tbl_ready   (tbl_ready),
    .tbl_valid   (tbl_valid),
    .tbl_beat    (tbl_beat),
    .tbl_target  (tbl_target),
    .tbl_index   (tbl_index),
    .tbl_data    (tbl_data),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done)
  );

  // MBIST controller
  gw_mbist_ctrl #(
    .SLICES    (4),
    .FAIL_BITS (FAIL_BITS)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (middle_rst_n),
    .mbist_mode   (mbist_mode),
    .mode         (mode),
    .start        (mbist_start),
    .done         (mbist_done),
    .aborted      (mbist_aborted),
    .result       (mbist_result),
    .slice_idle   (bist_idle),
    .slice_fail   (bist_fail),
    .bist_sel     (bist_sel),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker)
  );

  // Slice feed registers
  gw_slice_feed #(
    .FAIL_BITS (FAIL_BITS)
  ) u_feed0 (
    .clk             (clk),
    .rst_n           (middle_rst_n),
    .scan_en         (scan_en),
    .tbl_valid_in    (tbl_valid[0]),
    .tbl_beat_in     (tbl_beat),
    .tbl_target_in   (tbl_target),
    .tbl_index_in    (tbl_index),
    .tbl_data_in     (tbl_data),
    .tbl_ready_out   (tbl_ready[0]),
    .mbist_mode_in   (mode),
    .bist_sel_in     (bist_sel),
    .bist_clear_in   (bist_clear),
    .bist_valid_in   (bist_valid),
    .bist_write_in   (bist_write),
    .bist_addr_in    (bist_addr),
    .bist_value_in   (bist_value),
    .bist_checker_in (bist_checker),
    .bist_idle_out   (bist_idle[0]),
    .bist_fail_out   (bist_fail[0*FAIL_BITS +: FAIL_BITS]),
    .tbl_valid       (slice_tbl_valid[0]),
    .tbl_beat        (slice_tbl_beat[0]),
    .tbl_target      (slice_tbl_target[0]),
    .tbl_index       (slice_tbl_index[0]),
    .tbl_data        (slice_tbl_data[0]),
    .tbl_ready       (slice_tbl_ready[0]),
    .mbist_mode      (slice_mbist_mode[0]),
    .bist_sel        (slice_bist_sel[0]),
    .bist_clear      (slice_bist_clear[0]),
    .bist_valid      (slice_bist_valid[0]),
    .bist_write      (slice_bist_write[0]),
    .bist_addr       (slice_bist_addr[0]),
    .bist_value      (slice_bist_value[0]),
    .bist_checker    (slice_bist_checker[0]),
    .bist_idle       (slice_bist_idle[0]),
    .bist_fail       (slice_bist_fail[0])
  );

  gw_slice_feed #(
    .FAIL_BITS (FAIL_BITS)
  ) u_feed1 (
    .clk             (clk),
    .rst_n           (middle_rst_n),
    .scan_en         (scan_en),
    .tbl_valid_in    (tbl_valid[1]),
    .tbl_beat_in     (tbl_beat),
    .tbl_target_in   (tbl_target),
    .tbl_index_in    (tbl_index),
    .tbl_data_in     (tbl_data),
    .tbl_ready_out   (tbl_ready[1]),
    .mbist_mode_in   (mode),
    .bist_sel_in     (bist_sel),
    .bist_clear_in   (bist_clear),
    .bist_valid_in   (bist_valid),
    .bist_write_in   (bist_write),
    .bist_addr_in    (bist_addr),
    .bist_value_in   (bist_value),
    .bist_checker_in (bist_checker),
    .bist_idle_out   (bist_idle[1]),
    .bist_fail_out   (bist_fail[1*FAIL_BITS +: FAIL_BITS]),
    .tbl_valid       (slice_tbl_valid[1]),
    .tbl_beat        (slice_tbl_beat[1]),
    .tbl_target      (slice_tbl_target[1]),
    .tbl_index       (slice_tbl_index[1]),
    .tbl_data        (slice_tbl_data[1]),
    .tbl_ready       (slice_tbl_ready[1]),
    .mbist_mode      (slice_mbist_mode[1]),
    .bist_sel        (slice_bist_sel[1]),
    .bist_clear      (slice_bist_clear[1]),
    .bist_valid      (slice_bist_valid[1]),
    .bist_write      (slice_bist_write[1]),
    .bist_addr       (slice_bist_addr[1]),
    .bist_value      (slice_bist_value[1]),
    .bist_checker    (slice_bist_checker[1]),
    .bist_idle       (slice_bist_idle[1]),
    .bist_fail       (slice_bist_fail[1])
  );

  gw_slice_feed #(
    .FAIL_BITS (FAIL_BITS)
  ) u_feed2 (
    .clk             (clk),
    .rst_n           (middle_rst_n),
    .scan_en         (scan_en),
    .tbl_valid_in    (tbl_valid[2]),
    .tbl_beat_in     (tbl_beat),
    .tbl_target_in   (tbl_target),
    .tbl_index_in    (tbl_index),
    .tbl_data_in     (tbl_data),
    .tbl_ready_out   (tbl_ready[2]),
    .mbist_mode_in   (mode),
    .bist_sel_in     (bist_sel),
    .bist_clear_in   (bist_clear),
    .bist_valid_in   (bist_valid),
    .bist_write_in   (bist_write),
    .bist_addr_in    (bist_addr),
    .bist_value_in   (bist_value),
    .bist_checker_in (bist_checker),
    .bist_idle_out   (bist_idle[2]),
    .bist_fail_out   (bist_fail[2*FAIL_BITS +: FAIL_BITS]),
    .tbl_valid       (slice_tbl_valid[2]),
    .tbl_beat        (slice_tbl_beat[2]),
    .tbl_target      (slice_tbl_target[2]),
    .tbl_index       (slice_tbl_index[2]),
    .tbl_data        (slice_tbl_data[2]),
    .tbl_ready       (slice_tbl_ready[2]),
    .mbist_mode      (slice_mbist_mode[2]),
    .bist_sel        (slice_bist_sel[2]),
    .bist_clear      (slice_bist_clear[2]),
    .bist_valid      (slice_bist_valid[2]),
    .bist_write      (slice_bist_write[2]),
    .bist_addr       (slice_bist_addr[2]),
    .bist_value      (slice_bist_value[2]),
    .bist_checker    (slice_bist_checker[2]),
    .bist_idle       (slice_bist_idle[2]),
    .bist_fail       (slice_bist_fail[2])
  );

  gw_slice_feed #(
    .FAIL_BITS (FAIL_BITS)
  ) u_feed3 (
    .clk             (clk),
    .rst_n           (middle_rst_n),
    .scan_en         (scan_en),
    .tbl_valid_in    (tbl_valid[3]),
    .tbl_beat_in     (tbl_beat),
    .tbl_target_in   (tbl_target),
    .tbl_index_in    (tbl_index),
    .tbl_data_in     (tbl_data),
    .tbl_ready_out   (tbl_ready[3]),
    .mbist_mode_in   (mode),
    .bist_sel_in     (bist_sel),
    .bist_clear_in   (bist_clear),
    .bist_valid_in   (bist_valid),
    .bist_write_in   (bist_write),
    .bist_addr_in    (bist_addr),
    .bist_value_in   (bist_value),
    .bist_checker_in (bist_checker),
    .bist_idle_out   (bist_idle[3]),
    .bist_fail_out   (bist_fail[3*FAIL_BITS +: FAIL_BITS]),
    .tbl_valid       (slice_tbl_valid[3]),
    .tbl_beat        (slice_tbl_beat[3]),
    .tbl_target      (slice_tbl_target[3]),
    .tbl_index       (slice_tbl_index[3]),
    .tbl_data        (slice_tbl_data[3]),
    .tbl_ready       (slice_tbl_ready[3]),
    .mbist_mode      (slice_mbist_mode[3]),
    .bist_sel        (slice_bist_sel[3]),
    .bist_clear      (slice_bist_clear[3]),
    .bist_valid      (slice_bist_valid[3]),
    .bist_write      (slice_bist_write[3]),
    .bist_addr       (slice_bist_addr[3]),
    .bist_value      (slice_bist_value[3]),
    .bist_checker    (slice_bist_checker[3]),
    .bist_idle       (slice_bist_idle[3]),
    .bist_fail       (slice_bist_fail[3])
  );

  // Slices
  gw_slice u_slice0 (
    .core_clk     (clk),
    .rst_n        (reset_copy_n[0]),
    .hdr_valid    (south_valid[0]),
    .hdr_last     (south_out[0][512]),
    .hdr_data     (south_out[0][511:0]),
    .hdr_ready    (slice_hdr_ready[0]),
    .rw_valid     (slice_rw_valid[0]),
    .rw_data      (slice_rw_data[0]),
    .rw_punt      (slice_rw_punt[0]),
    .rw_reason    (slice_rw_reason[0]),
    .rw_strip     (slice_rw_strip[0]),
    .rw_ready     (slice_rw_ready[0]),
    .tbl_valid    (slice_tbl_valid[0]),
    .tbl_beat     (slice_tbl_beat[0]),
    .tbl_target   (slice_tbl_target[0]),
    .tbl_index    (slice_tbl_index[0]),
    .tbl_data     (slice_tbl_data[0]),
    .tbl_ready    (slice_tbl_ready[0]),
    .mbist_mode   (slice_mbist_mode[0]),
    .bist_sel     (slice_bist_sel[0]),
    .bist_clear   (slice_bist_clear[0]),
    .bist_valid   (slice_bist_valid[0]),
    .bist_write   (slice_bist_write[0]),
    .bist_addr    (slice_bist_addr[0]),
    .bist_value   (slice_bist_value[0]),
    .bist_checker (slice_bist_checker[0]),
    .bist_idle    (slice_bist_idle[0]),
    .bist_fail    (slice_bist_fail[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:0]),
    .scan_out     (slice_scan_out[0])
  );

  gw_slice u_slice1 (
    .core_clk     (clk),
    .rst_n        (reset_copy_n[1]),
    .hdr_valid    (south_valid[1]),
    .hdr_last     (south_out[1][512]),
    .hdr_data     (south_out[1][511:0]),
    .hdr_ready    (slice_hdr_ready[1]),
    .rw_valid     (slice_rw_valid[1]),
    .rw_data      (slice_rw_data[1]),
    .rw_punt      (slice_rw_punt[1]),
    .rw_reason    (slice_rw_reason[1]),
    .rw_strip     (slice_rw_strip[1]),
    .rw_ready     (slice_rw_ready[1]),
    .tbl_valid    (slice_tbl_valid[1]),
    .tbl_beat     (slice_tbl_beat[1]),
    .tbl_target   (slice_tbl_target[1]),
    .tbl_index    (slice_tbl_index[1]),
    .tbl_data     (slice_tbl_data[1]),
    .tbl_ready    (slice_tbl_ready[1]),
    .mbist_mode   (slice_mbist_mode[1]),
    .bist_sel     (slice_bist_sel[1]),
    .bist_clear   (slice_bist_clear[1]),
    .bist_valid   (slice_bist_valid[1]),
    .bist_write   (slice_bist_write[1]),
    .bist_addr    (slice_bist_addr[1]),
    .bist_value   (slice_bist_value[1]),
    .bist_checker (slice_bist_checker[1]),
    .bist_idle    (slice_bist_idle[1]),
    .bist_fail    (slice_bist_fail[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:12]),
    .scan_out     (slice_scan_out[1])
  );

  gw_slice u_slice2 (
    .core_clk     (clk),
    .rst_n        (reset_copy_n[2]),
    .hdr_valid    (south_valid[2]),
    .hdr_last     (south_out[2][512]),
    .hdr_data     (south_out[2][511:0]),
    .hdr_ready    (slice_hdr_ready[2]),
    .rw_valid     (slice_rw_valid[2]),
    .rw_data      (slice_rw_data[2]),
    .rw_punt      (slice_rw_punt[2]),
    .rw_reason    (slice_rw_reason[2]),
    .rw_strip     (slice_rw_strip[2]),
    .rw_ready     (slice_rw_ready[2]),
    .tbl_valid    (slice_tbl_valid[2]),
    .tbl_beat     (slice_tbl_beat[2]),
    .tbl_target   (slice_tbl_target[2]),
    .tbl_index    (slice_tbl_index[2]),
    .tbl_data     (slice_tbl_data[2]),
    .tbl_ready    (slice_tbl_ready[2]),
    .mbist_mode   (slice_mbist_mode[2]),
    .bist_sel     (slice_bist_sel[2]),
    .bist_clear   (slice_bist_clear[2]),
    .bist_valid   (slice_bist_valid[2]),
    .bist_write   (slice_bist_write[2]),
    .bist_addr    (slice_bist_addr[2]),
    .bist_value   (slice_bist_value[2]),
    .bist_checker (slice_bist_checker[2]),
    .bist_idle    (slice_bist_idle[2]),
    .bist_fail    (slice_bist_fail[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[35:24]),
    .scan_out     (slice_scan_out[2])
  );

  gw_slice u_slice3 (
    .core_clk     (clk),
    .rst_n        (reset_copy_n[3]),
    .hdr_valid    (south_valid[3]),
    .hdr_last     (south_out[3][512]),
    .hdr_data     (south_out[3][511:0]),
    .hdr_ready    (slice_hdr_ready[3]),
    .rw_valid     (slice_rw_valid[3]),
    .rw_data      (slice_rw_data[3]),
    .rw_punt      (slice_rw_punt[3]),
    .rw_reason    (slice_rw_reason[3]),
    .rw_strip     (slice_rw_strip[3]),
    .rw_ready     (slice_rw_ready[3]),
    .tbl_valid    (slice_tbl_valid[3]),
    .tbl_beat     (slice_tbl_beat[3]),
    .tbl_target   (slice_tbl_target[3]),
    .tbl_index    (slice_tbl_index[3]),
    .tbl_data     (slice_tbl_data[3]),
    .tbl_ready    (slice_tbl_ready[3]),
    .mbist_mode   (slice_mbist_mode[3]),
    .bist_sel     (slice_bist_sel[3]),
    .bist_clear   (slice_bist_clear[3]),
    .bist_valid   (slice_bist_valid[3]),
    .bist_write   (slice_bist_write[3]),
    .bist_addr    (slice_bist_addr[3]),
    .bist_value   (slice_bist_value[3]),
    .bist_checker (slice_bist_checker[3]),
    .bist_idle    (slice_bist_idle[3]),
    .bist_fail    (slice_bist_fail[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:36]),
    .scan_out     (slice_scan_out[3])
  );

  // Scan outputs; the spine's chains are stitched by the flow
  assign scan_out[11:0] = slice_scan_out[0];
  assign scan_out[23:12] = slice_scan_out[1];
  assign scan_out[35:24] = slice_scan_out[2];
  assign scan_out[47:36] = slice_scan_out[3];
  assign scan_out[59:48] = 12'd0;

endmodule
