// Slice feed registers

module gw_slice_feed #(
  parameter int FAIL_BITS = gw_pkg::SRAM_COUNT
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 tbl_valid_in,
  input  logic [1:0]           tbl_beat_in,
  input  logic [3:0]           tbl_target_in,
  input  logic [7:0]           tbl_index_in,
  input  logic [63:0]          tbl_data_in,
  output logic                 tbl_ready_out,

  input  logic                 mbist_mode_in,
  input  logic                 bist_sel_in,
  input  logic                 bist_clear_in,
  input  logic                 bist_valid_in,
  input  logic                 bist_write_in,
  input  logic [7:0]           bist_addr_in,
  input  logic                 bist_value_in,
  input  logic                 bist_checker_in,
  output logic                 bist_idle_out,
  output logic [FAIL_BITS-1:0] bist_fail_out,

  output logic                 tbl_valid,
  output logic [1:0]           tbl_beat,
  output logic [3:0]           tbl_target,
  output logic [7:0]           tbl_index,
  output logic [63:0]          tbl_data,
  input  logic                 tbl_ready,

  output logic                 mbist_mode,
  output logic                 bist_sel,
  output logic                 bist_clear,
  output logic                 bist_valid,
  output logic                 bist_write,
  output logic [7:0]           bist_addr,
  output logic                 bist_value,
  output logic                 bist_checker,
  input  logic                 bist_idle,
  input  logic [FAIL_BITS-1:0] bist_fail
);

  logic table_clk;

  // Register the controls toward the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid <= 1'b0;
      bist_sel <= 1'b0;
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;
    end else begin
      tbl_valid <= tbl_valid_in;
      bist_sel <= bist_sel_in;
      bist_clear <= bist_clear_in;
      bist_valid <= bist_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    mbist_mode <= mbist_mode_in;
    bist_write <= bist_write_in;
    bist_addr <= bist_addr_in;
    bist_value <= bist_value_in;
    bist_checker <= bist_checker_in;
  end

  // Load the table beat only with a valid beat
  clock_gate u_table_gate (
    .clk     (clk),
    .en      (tbl_valid_in),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_beat <= tbl_beat_in;
    tbl_target <= tbl_target_in;
    tbl_index <= tbl_index_in;
    tbl_data <= tbl_data_in;
  end

  // Register the slice status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_ready_out <= 1'b0;
      bist_idle_out <= 1'b0;
    end else begin
      tbl_ready_out <= tbl_ready;
      bist_idle_out <= bist_idle;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail_out <= bist_fail;
  end

endmodule
