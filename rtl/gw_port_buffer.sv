// Two-entry port buffer

module gw_port_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int GROUPS = (WIDTH + 63) / 64;

  logic              skid_valid;
  logic [GROUPS-1:0] skid_select;
  logic [WIDTH-1:0]  skid_data;
  logic              in_fire;
  logic              out_free;
  logic              out_load;
  logic              skid_load;
  logic              skid_valid_next;
  logic              out_clk;
  logic              skid_clk;

  // Decide the moves
  assign in_fire = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (skid_valid | in_fire);
  assign skid_load = ~out_free & in_fire;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid | in_fire);

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // Copy the skid flag once for every 64 data bits, because one flop
  // cannot drive the select of the whole word within a core cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_select <= '0;
    end else begin
      skid_select <= {GROUPS{skid_valid_next}};
    end
  end

  // Gate the data registers
  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  // Load the output word, from the skid entry first
  always_ff @(posedge out_clk) begin
    for (int k = 0; k < WIDTH; k++) begin
      out_data[k] <= skid_select[k / 64] ? skid_data[k] : in_data[k];
    end
  end

  // Park a word while the output is held
  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
