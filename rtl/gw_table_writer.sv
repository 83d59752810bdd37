// Table writer

module gw_table_writer
  import gw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Table beats
  input  logic         tbl_valid,
  input  logic [1:0]   tbl_beat,
  input  logic [3:0]   tbl_target,
  input  logic [7:0]   tbl_index,
  input  logic [63:0]  tbl_data,
  output logic         tbl_ready,

  // MBIST state
  input  logic         mbist_mode,
  input  logic         bist_sel,

  // Flop-held tables
  output logic         loc_we,
  output logic [3:0]   loc_index,
  output logic [71:0]  loc_entry,
  output logic         grp_we,
  output logic [127:0] grp_entry,
  output logic [1:0]   config_we,
  output logic [127:0] config_entry,

  // SRAM write port
  output logic         wr_valid,
  output logic         wr_all,
  output logic [3:0]   wr_target,
  output logic [7:0]   wr_index,
  output logic [255:0] wr_data,
  input  logic         wr_done,

  output logic         clear_pending
);

  localparam logic [4:0] ROUTE_END = 5'(TARGET_ROUTE0) + 5'(ROUTE_GROUPS);

  logic         dirty_q;
  logic         clearing_q;
  logic         start_clear;
  logic         clear_last;
  logic         beat_valid;
  logic         last_beat;
  logic         sram_target;
  logic         locator_target;
  logic         config_target;
  logic [255:0] entry;

  // Ignore beats during a clear so that its zero entry and index stay intact
  assign beat_valid = tbl_valid & ~clearing_q;
  assign last_beat = beat_valid & (tbl_beat == 2'd3);

  // Decode target and index
  assign sram_target = ({1'b0, tbl_target} < ROUTE_END) | (tbl_target == TARGET_ADJACENCY);
  assign locator_target = (tbl_target == TARGET_LOCATOR) & (tbl_index[7:4] == 4'd0);
  assign config_target = tbl_target == TARGET_CONFIG;

  // Clear after reset and MBIST, once the collars have let go and MBIST
  // mode is off
  assign start_clear = dirty_q & ~clearing_q & ~wr_valid & ~bist_sel & ~mbist_mode;
  assign clear_last = clearing_q & wr_done & (wr_index == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_q <= 1'b1;
    end else if (bist_sel) begin
      dirty_q <= 1'b1;
    end else if (start_clear) begin
      dirty_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b0;
    end else if (start_clear) begin
      clearing_q <= 1'b1;
    end else if (clear_last) begin
      clearing_q <= 1'b0;
    end
  end

  assign clear_pending = dirty_q | clearing_q;

  // Hold commands while a clear is due or running
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_ready <= 1'b0;
    end else begin
      tbl_ready <= ~(dirty_q | clearing_q | bist_sel);
    end
  end

  // Collect the entry, one gated bank per beat
  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    logic        beat_clk;
    logic [63:0] beat_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (start_clear | (beat_valid & (tbl_beat == 2'(beat)))),
      .test_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= start_clear ? 64'd0 : tbl_data;
    end

    assign entry[64*beat +: 64] = beat_q;
  end

  assign wr_data = entry;
  assign loc_entry = entry[71:0];
  assign grp_entry = entry[127:0];
  assign config_entry = entry[127:0];

  // Pulse the flop-held table writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_we <= 1'b0;
      grp_we <= 1'b0;
      config_we <= 2'b00;
    end else begin
      loc_we <= last_beat & locator_target;
      grp_we <= last_beat & config_target & (tbl_index == 8'd2);
      config_we[0] <= last_beat & config_target & (tbl_index == 8'd0);
      config_we[1] <= last_beat & config_target & (tbl_index == 8'd1);
    end
  end

  // Hold the SRAM request until done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (start_clear | (last_beat & sram_target)) begin
      wr_valid <= 1'b1;
    end else if (wr_done & (~clearing_q | clear_last)) begin
      wr_valid <= 1'b0;
    end
  end

  assign wr_all = clearing_q;

  // Step the clear one index per completed write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_index <= 8'd0;
      wr_target <= 4'd0;
    end else if (start_clear) begin
      wr_index <= 8'd0;
    end else if (clearing_q) begin
      if (wr_done) begin
        wr_index <= wr_index + 8'd1;
      end
    end else if (last_beat) begin
      wr_index <= tbl_index;
      wr_target <= tbl_target;
    end
  end

  assign loc_index = wr_index[3:0];

endmodule
