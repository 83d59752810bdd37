// Two-entry port buffer

module gw_port_buffer #(
  parameter int WIDTH = 1,
  parameter int SIDEBAND_BITS = 0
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
  localparam int PAYLOAD_BITS = WIDTH - SIDEBAND_BITS;

  logic              skid_valid;
  logic [GROUPS-1:0] skid_select;
  logic [WIDTH-1:0]  skid_data;
  logic [PAYLOAD_BITS-1:0] out_payload;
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
    for (int k = 0; k < PAYLOAD_BITS; k++) begin
      out_payload[k] <= skid_select[k / 64] ? skid_data[k] : in_data[k];
    end
  end

  // Keep the top bits of the word on the free-running clock with a reset,
  // so that sideband flags read 0 rather than unknown until the first word
  if (SIDEBAND_BITS > 0) begin : g_sideband
    logic [SIDEBAND_BITS-1:0] out_sideband;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_sideband <= '0;
      end else if (out_load) begin
        for (int k = PAYLOAD_BITS; k < WIDTH; k++) begin
          out_sideband[k - PAYLOAD_BITS] <= skid_select[k / 64] ? skid_data[k] : in_data[k];
        end
      end
    end

    assign out_data = {out_sideband, out_payload};
  end else begin : g_payload_only
    assign out_data = out_payload;
  end

  // Park a word while the output is held
  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
