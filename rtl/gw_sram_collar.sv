// SRAM collar

module gw_sram_collar #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Lookup read, decided one edge before the SRAM edge
  input  logic             read,
  input  logic [7:0]       read_index,
  output logic [WIDTH-1:0] read_data,

  // Table write
  input  logic             write_request,
  input  logic             write_done,
  input  logic             slot_busy,
  input  logic [7:0]       write_index,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_settled,

  // MBIST
  input  logic             bist_sel,
  input  logic             bist_clear,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_value,
  input  logic             bist_checker,
  output logic             bist_fail
);

  logic             bist_sel_q;
  logic             bist_clear_q;
  logic             bist_valid_q;
  logic             bist_write_q;
  logic [7:0]       bist_addr_q;
  logic             bist_value_q;
  logic             bist_checker_q;
  logic             read_q;
  logic [7:0]       read_index_q;
  logic             write_take;
  logic             write_q;
  logic             write_taken_q;
  logic             sram_ce;
  logic             sram_we;
  logic [7:0]       sram_addr;
  logic [WIDTH-1:0] sram_wdata;
  logic [WIDTH-1:0] sram_rdata;
  logic [WIDTH-1:0] bist_pattern;
  logic             capture_q;
  logic             capture_clk;
  logic             check_q;
  logic             compare_q;
  logic [1:0]       expect_q;
  logic [1:0]       compare_expect_q;
  logic [WIDTH-1:0] expected;
  logic             mismatch;

  // Register the MBIST bus beside the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_write_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
      bist_clear_q <= bist_clear;
      bist_valid_q <= bist_valid;
      bist_write_q <= bist_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_value_q <= bist_value;
    bist_checker_q <= bist_checker;
  end

  // Take a write in a cycle that no lookup can claim
  assign write_take = write_request & ~write_taken_q & ~slot_busy & ~bist_sel;
  assign write_settled = ~write_request | write_taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      write_taken_q <= 1'b0;
    end else begin
      read_q <= read;
      write_q <= write_take;
      write_taken_q <= ~write_done & (write_taken_q | write_take);
    end
  end

  // Functional address register
  always_ff @(posedge clk) begin
    read_index_q <= read_index;
  end

  // Build the background word
  for (genvar j = 0; j < WIDTH; j++) begin : g_pattern
    assign bist_pattern[j] = bist_value_q ^ (bist_checker_q & (bist_addr_q[0] ^ 1'(j % 2)));
  end

  // Collar mux
  assign sram_ce = bist_sel_q ? bist_valid_q : (read_q | write_q);
  assign sram_we = bist_sel_q ? bist_write_q : write_q;
  assign sram_addr = bist_sel_q ? bist_addr_q : (write_q ? write_index : read_index_q);
  assign sram_wdata = bist_sel_q ? bist_pattern : write_data;

  if (WIDTH == 64) begin : g_narrow
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata)
    );
  end else begin : g_wide
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata)
    );
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= sram_ce & ~sram_we;
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture_q),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= sram_rdata;
  end

  // Follow each MBIST read to its capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      check_q <= bist_sel_q & bist_valid_q & ~bist_write_q;
      compare_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q[0] <= bist_value_q ^ (bist_checker_q & bist_addr_q[0]);
    expect_q[1] <= bist_value_q ^ (bist_checker_q & ~bist_addr_q[0]);
    compare_expect_q <= expect_q;
  end

  // Compare at the capture register
  for (genvar j = 0; j < WIDTH; j++) begin : g_expected
    assign expected[j] = compare_expect_q[j % 2];
  end

  assign mismatch = |(read_data ^ expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (compare_q & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
