// Gateway slice

module gw_slice
  import gw_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,

  // Header beats
  input  logic                    hdr_valid,
  input  logic                    hdr_last,
  input  logic [511:0]            hdr_data,
  output logic                    hdr_ready,

  // Results
  output logic                    rw_valid,
  output logic [703:0]            rw_data,
  output logic                    rw_punt,
  output logic [3:0]              rw_reason,
  output logic [7:0]              rw_strip,
  input  logic                    rw_ready,

  // Table writes
  input  logic                    tbl_valid,
  input  logic [1:0]              tbl_beat,
  input  logic [3:0]              tbl_target,
  input  logic [7:0]              tbl_index,
  input  logic [63:0]             tbl_data,
  output logic                    tbl_ready,

  // MBIST
  input  logic                    mbist_mode,
  input  logic                    bist_sel,
  input  logic                    bist_clear,
  input  logic                    bist_valid,
  input  logic                    bist_write,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_value,
  input  logic                    bist_checker,
  output logic                    bist_idle,
  output logic [ROUTE_GROUPS+3:0] bist_fail,

  // Scan
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]             scan_out
);

  localparam int CONTEXT_BITS = 278;

  logic [1535:0]           window;
  logic [1:0]              window_loaded;
  logic                    win_admit;
  logic                    win_framing;
  logic                    front_busy;
  logic                    intake_open;

  logic                    a2_valid;
  logic                    a2_punt;
  logic [3:0]              a2_reason;
  logic [127:0]            a2_sid;
  logic [2:0]              a2_sl;
  logic                    a2_family;
  logic [127:0]            a2_dst;
  logic [7:0]              a2_strip;
  logic [15:0]             a3_flow_hash;

  logic                    loc_we;
  logic [3:0]              loc_index;
  logic [71:0]             loc_entry;
  logic                    grp_we;
  logic [127:0]            grp_entry;
  logic [1:0]              config_we;
  logic [127:0]            config_entry;
  logic                    wr_valid;
  logic                    wr_all;
  logic [3:0]              wr_target;
  logic [7:0]              wr_index;
  logic [255:0]            wr_data;
  logic                    wr_done;
  logic                    clear_pending;

  logic                    l13_valid;
  logic                    l13_punt;
  logic [3:0]              l13_reason;
  logic [7:0]              l13_strip;
  logic                    l13_family;
  logic [15:0]             l13_flow_hash;
  logic [23:0]             l13_vni;
  logic [47:0]             l13_nh_mac;
  logic [47:0]             l13_rr_mac;
  logic [127:0]            l13_vtep;
  logic                    lookup_busy;

  logic [CONTEXT_BITS-1:0] l13_context;
  logic                    ctx_valid;
  logic                    ctx_ready;
  logic [CONTEXT_BITS-1:0] ctx;
  logic                    ctx_punt;
  logic [3:0]              ctx_reason;
  logic [7:0]              ctx_strip;
  logic                    ctx_family;
  logic [15:0]             ctx_flow_hash;
  logic [23:0]             ctx_vni;
  logic [47:0]             ctx_nh_mac;
  logic [47:0]             ctx_rr_mac;
  logic [127:0]            ctx_vtep;
  logic                    rw_taken;

  // Header input and aligner
  gw_hdr_input u_hdr_input (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hdr_valid     (hdr_valid),
    .hdr_last      (hdr_last),
    .hdr_data      (hdr_data),
    .hdr_ready     (hdr_ready),
    .intake_open   (intake_open),
    .window        (window),
    .window_loaded (window_loaded),
    .win_admit     (win_admit),
    .win_framing   (win_framing),
    .front_busy    (front_busy)
  );

  gw_aligner u_aligner (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .window        (window),
    .window_loaded (window_loaded),
    .win_admit     (win_admit),
    .win_framing   (win_framing),
    .a2_valid      (a2_valid),
    .a2_punt       (a2_punt),
    .a2_reason     (a2_reason),
    .a2_sid        (a2_sid),
    .a2_sl         (a2_sl),
    .a2_family     (a2_family),
    .a2_dst        (a2_dst),
    .a2_strip      (a2_strip),
    .a3_flow_hash  (a3_flow_hash)
  );

  // Lookup
  gw_lookup u_lookup (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .a2_valid      (a2_valid),
    .a2_punt       (a2_punt),
    .a2_reason     (a2_reason),
    .a2_sid        (a2_sid),
    .a2_sl         (a2_sl),
    .a2_family     (a2_family),
    .a2_dst        (a2_dst),
    .a2_strip      (a2_strip),
    .a3_flow_hash  (a3_flow_hash),
    .loc_we        (loc_we),
    .loc_index     (loc_index),
    .loc_entry     (loc_entry),
    .grp_we        (grp_we),
    .grp_entry     (grp_entry),
    .wr_valid      (wr_valid),
    .wr_all        (wr_all),
    .wr_target     (wr_target),
    .wr_index      (wr_index),
    .wr_data       (wr_data),
    .wr_done       (wr_done),
    .bist_sel      (bist_sel),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_checker  (bist_checker),
    .bist_fail     (bist_fail),
    .l13_valid     (l13_valid),
    .l13_punt      (l13_punt),
    .l13_reason    (l13_reason),
    .l13_strip     (l13_strip),
    .l13_family    (l13_family),
    .l13_flow_hash (l13_flow_hash),
    .l13_vni       (l13_vni),
    .l13_nh_mac    (l13_nh_mac),
    .l13_rr_mac    (l13_rr_mac),
    .l13_vtep      (l13_vtep),
    .lookup_busy   (lookup_busy)
  );

  // Table writer
  gw_table_writer u_table_writer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tbl_valid     (tbl_valid),
    .tbl_beat      (tbl_beat),
    .tbl_target    (tbl_target),
    .tbl_index     (tbl_index),
    .tbl_data      (tbl_data),
    .tbl_ready     (tbl_ready),
    .mbist_mode    (mbist_mode),
    .bist_sel      (bist_sel),
    .loc_we        (loc_we),
    .loc_index     (loc_index),
    .loc_entry     (loc_entry),
    .grp_we        (grp_we),
    .grp_entry     (grp_entry),
    .config_we     (config_we),
    .config_entry  (config_entry),
    .wr_valid      (wr_valid),
    .wr_all        (wr_all),
    .wr_target     (wr_target),
    .wr_index      (wr_index),
    .wr_data       (wr_data),
    .wr_done       (wr_done),
    .clear_pending (clear_pending)
  );

  // Output queue
  assign l13_context = {
    l13_punt,
    l13_reason,
    l13_strip,
    l13_family,
    l13_flow_hash,
    l13_vni,
    l13_nh_mac,
    l13_rr_mac,
    l13_vtep
  };

  gw_out_queue #(
    .WIDTH (CONTEXT_BITS),
    .DEPTH (6)
  ) u_out_queue (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (l13_valid),
    .in_context   (l13_context),
    .out_valid    (ctx_valid),
    .out_context  (ctx),
    .out_ready    (ctx_ready),
    .win_admit    (win_admit),
    .result_taken (rw_taken),
    .intake_hold  (mbist_mode | bist_sel | clear_pending),
    .intake_open  (intake_open)
  );

  // Encapsulation builder
  assign {
    ctx_punt,
    ctx_reason,
    ctx_strip,
    ctx_family,
    ctx_flow_hash,
    ctx_vni,
    ctx_nh_mac,
    ctx_rr_mac,
    ctx_vtep
  } = ctx;

  gw_encap u_encap (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .config_we     (config_we),
    .config_entry  (config_entry),
    .ctx_valid     (ctx_valid),
    .ctx_ready     (ctx_ready),
    .ctx_punt      (ctx_punt),
    .ctx_reason    (ctx_reason),
    .ctx_strip     (ctx_strip),
    .ctx_family    (ctx_family),
    .ctx_flow_hash (ctx_flow_hash),
    .ctx_vni       (ctx_vni),
    .ctx_nh_mac    (ctx_nh_mac),
    .ctx_rr_mac    (ctx_rr_mac),
    .ctx_vtep      (ctx_vtep),
    .rw_valid      (rw_valid),
    .rw_data       (rw_data),
    .rw_punt       (rw_punt),
    .rw_reason     (rw_reason),
    .rw_strip      (rw_strip),
    .rw_ready      (rw_ready),
    .rw_taken      (rw_taken)
  );

  // Pipeline status for the MBIST controller
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_idle <= 1'b1;
    end else begin
      bist_idle <= ~(front_busy | lookup_busy);
    end
  end

  // Scan chains are stitched by the flow
  assign scan_out = 12'd0;

endmodule
