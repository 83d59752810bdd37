// Table command engine

module gw_cmd_engine #(
  parameter int SLICES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              req,
  input  logic [255:0]      stage,
  input  logic [16:0]       command,
  output logic              ack,
  output logic              engaged,

  input  logic [SLICES-1:0] tbl_ready,
  output logic [SLICES-1:0] tbl_valid,
  output logic [1:0]        tbl_beat,
  output logic [3:0]        tbl_target,
  output logic [7:0]        tbl_index,
  output logic [63:0]       tbl_data,

  output logic              mbist_start,
  input  logic              mbist_done
);

  localparam int GAP_CYCLES = 4;
  localparam int ROUTE_LAST = gw_pkg::ROUTE_GROUPS + 1;

  typedef enum logic [2:0] {
    IDLE,
    DISPATCH,
    WAIT_READY,
    BEATS,
    MBIST,
    GAP,
    FINISH,
    ACKED
  } state_t;

  state_t            state;
  logic              req_sync;
  logic              req_dropped;
  logic [1:0]        gap_count;
  logic [255:0]      entry;
  logic [16:0]       order;
  logic [SLICES-1:0] mask;
  logic              target_ok;
  logic              copy;
  logic              copy_clk;
  logic [1:0]        beat_next;

  // Synchronize the request
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Copy the staged entry and command in the first idle cycle that sees the
  // request. Both are stable then, because the AHB-Lite side holds every
  // staging and command write while req or the synchronized ack is high,
  // and after an AHB reset until the synchronized engaged has fallen.
  assign copy = (state == IDLE) & req_sync;

  clock_gate u_copy_gate (
    .clk     (clk),
    .en      (copy),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    entry <= stage;
    order <= command;
  end

  assign tbl_index = order[7:0];
  assign tbl_target = order[11:8];
  assign mask = order[15:12];

  assign beat_next = tbl_beat + 2'd1;

  // Check the target and index against the table map
  always_comb begin
    target_ok = 1'b0;
    if (tbl_target <= 4'(ROUTE_LAST)) begin
      target_ok = 1'b1;
    end else if (tbl_target == gw_pkg::TARGET_ADJACENCY) begin
      target_ok = 1'b1;
    end else if (tbl_target == gw_pkg::TARGET_LOCATOR) begin
      target_ok = tbl_index <= 8'd15;
    end else if (tbl_target == gw_pkg::TARGET_CONFIG) begin
      target_ok = tbl_index <= 8'd2;
    end
  end

  // Step through the command. engaged is high while the synchronized req is
  // high or a command is under way, one cycle late on both edges, so it has
  // no gap from a copy until the engine is idle with req low again. The
  // AHB-Lite side reads it after an AHB reset to learn when this side can no
  // longer copy, carry out or acknowledge a command from before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      engaged <= 1'b0;
      req_dropped <= 1'b0;
      tbl_valid <= '0;
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      engaged <= req_sync | (state != IDLE);
      if ((state != IDLE) & (state != ACKED) & ~req_sync) begin
        req_dropped <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (req_sync) begin
            req_dropped <= 1'b0;
            state <= DISPATCH;
          end
        end

        DISPATCH: begin
          if (order[16]) begin
            mbist_start <= 1'b1;
            state <= MBIST;
          end else if (target_ok) begin
            state <= WAIT_READY;
          end else begin
            gap_count <= 2'(GAP_CYCLES - 1);
            state <= GAP;
          end
        end

        WAIT_READY: begin
          if ((tbl_ready & mask) == mask) begin
            tbl_valid <= mask;
            tbl_beat <= 2'd0;
            tbl_data <= entry[63:0];
            state <= BEATS;
          end
        end

        BEATS: begin
          if (tbl_beat == 2'd3) begin
            tbl_valid <= '0;
            gap_count <= 2'(GAP_CYCLES - 1);
            state <= GAP;
          end else begin
            tbl_beat <= beat_next;
            tbl_data <= entry[64*beat_next +: 64];
          end
        end

        MBIST: begin
          if (mbist_done) begin
            gap_count <= 2'(GAP_CYCLES - 1);
            state <= GAP;
          end
        end

        GAP: begin
          if (gap_count == 2'd0) begin
            state <= FINISH;
          end else begin
            gap_count <= gap_count - 2'd1;
          end
        end

        // Skip the acknowledge when an AHB reset dropped the request during
        // the command, so that a newer request is not taken as answered.
        FINISH: begin
          if (req_dropped | ~req_sync) begin
            state <= IDLE;
          end else begin
            ack <= 1'b1;
            state <= ACKED;
          end
        end

        ACKED: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
