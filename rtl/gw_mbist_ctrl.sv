// MBIST controller

module gw_mbist_ctrl #(
  parameter int SLICES = 4,
  parameter int FAIL_BITS = gw_pkg::SRAM_COUNT
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        mbist_mode,
  output logic                        mode,

  input  logic                        start,
  output logic                        done,
  output logic                        aborted,
  output logic [SLICES*FAIL_BITS-1:0] result,

  input  logic [SLICES-1:0]           slice_idle,
  input  logic [SLICES*FAIL_BITS-1:0] slice_fail,

  output logic                        bist_sel,
  output logic                        bist_clear,
  output logic                        bist_valid,
  output logic                        bist_write,
  output logic [7:0]                  bist_addr,
  output logic                        bist_value,
  output logic                        bist_checker
);

  // Lead-in after the select rises, and the wait for the last compares to
  // reach the fail bits and come back through the spine registers
  localparam int LEAD_CYCLES = 4;
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_IDLE,
    LEAD,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic       mode_sync;
  logic       stopped;
  logic [3:0] count;
  logic       background;
  logic [2:0] element;
  logic [7:0] step;
  logic       second;

  logic       descending;
  logic       op_write;
  logic       op_value;
  logic       step_last;
  logic       element_last;

  // Synchronize the mode pin and register it for the slices
  sync_2ff u_mode_sync (
    .clk (clk),
    .d   (mbist_mode),
    .q   (mode_sync)
  );

  always_ff @(posedge clk) begin
    mode <= mode_sync;
  end

  // Decode the March C- operation: w0; up r0,w1; up r1,w0; down r0,w1;
  // down r1,w0; r0. The step counts up in every element and is inverted
  // into the address for the two descending ones.
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | second;
  assign op_value = ((element == 3'd2) | (element == 3'd4)) ^ second;
  assign element_last = (element == 3'd0) | (element == 3'd5) | second;
  assign step_last = &step;

  // Step through the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      stopped <= 1'b0;
      bist_sel <= 1'b0;
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_IDLE;
          end
        end

        WAIT_IDLE: begin
          if (!mode) begin
            done <= 1'b1;
            state <= IDLE;
          end else if (&slice_idle) begin
            stopped <= 1'b0;
            bist_sel <= 1'b1;
            count <= 4'd0;
            state <= LEAD;
          end
        end

        LEAD: begin
          bist_clear <= count == 4'd0;
          count <= count + 4'd1;
          if (!mode) begin
            stopped <= 1'b1;
            count <= 4'd0;
            state <= DRAIN;
          end else if (count == 4'(LEAD_CYCLES - 1)) begin
            background <= 1'b0;
            element <= 3'd0;
            step <= 8'd0;
            second <= 1'b0;
            state <= RUN;
          end
        end

        RUN: begin
          if (!mode) begin
            stopped <= 1'b1;
            count <= 4'd0;
            state <= DRAIN;
          end else begin
            bist_valid <= 1'b1;
            bist_write <= op_write;
            bist_addr <= descending ? ~step : step;
            bist_value <= op_value;
            bist_checker <= background;
            second <= ~element_last;
            if (element_last) begin
              step <= step + 8'd1;
            end
            if (element_last & step_last) begin
              element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
            end
            if (element_last & step_last & (element == 3'd5)) begin
              background <= 1'b1;
            end
            if (element_last & step_last & (element == 3'd5) & background) begin
              count <= 4'd0;
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          count <= count + 4'd1;
          if (count == 4'(DRAIN_CYCLES - 1)) begin
            bist_sel <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the results, which have no reset and stay until the next run
  // ends, so the AHB-Lite side can sample them on the acknowledge
  always_ff @(posedge clk) begin
    if (rst_n & (state == WAIT_IDLE) & ~mode) begin
      aborted <= 1'b1;
      result <= '0;
    end else if (rst_n & (state == DRAIN) & (count == 4'(DRAIN_CYCLES - 1))) begin
      aborted <= stopped;
      result <= slice_fail;
    end
  end

endmodule
