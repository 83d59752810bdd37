// Route group

module gw_route_group #(
  parameter int GROUP = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Key and hash from edge 7 to 8
  input  logic         lookup_slot,
  input  logic         lookup_read,
  input  logic [63:0]  destination,
  input  logic [6:0]   prefix_length,
  input  logic         family,
  input  logic [11:0]  vrf,

  // Tag compare from edge 10 to 11
  output logic         hit,
  output logic [7:0]   adjacency_index,

  // Table write
  input  logic         write_request,
  input  logic         write_done,
  input  logic [7:0]   write_index,
  input  logic [127:0] write_data,
  output logic         write_settled,

  // MBIST
  input  logic         bist_sel,
  input  logic         bist_clear,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  output logic         bist_fail
);

  localparam int ROTATE = GROUP % 8;

  logic [63:0]  mask;
  logic [63:0]  key;
  logic [7:0]   fold;
  logic [7:0]   rotated;
  logic [7:0]   route_index;
  logic         tag_clk;
  logic         taking_part_q;
  logic [76:0]  tag_q;
  logic [127:0] entry;

  // Mask the destination to the group length
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      mask[i] = prefix_length > 7'(63 - i);
    end
  end

  assign key = destination & mask;

  // Fold the key and add the VRF
  always_comb begin
    fold = '0;
    for (int b = 0; b < 8; b++) begin
      fold = fold ^ key[8*b +: 8];
    end
  end

  if (ROTATE == 0) begin : g_straight
    assign rotated = fold;
  end else begin : g_rotate
    assign rotated = {fold[7-ROTATE:0], fold[7:8-ROTATE]};
  end

  assign route_index = rotated ^ vrf[7:0] ^ {vrf[11:8], 4'b0000};

  // Hold the tag until the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taking_part_q <= 1'b0;
    end else if (lookup_slot) begin
      taking_part_q <= lookup_read;
    end
  end

  clock_gate u_tag_gate (
    .clk     (clk),
    .en      (lookup_slot),
    .test_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_q <= {family, vrf, key};
  end

  gw_sram_collar #(
    .WIDTH (128)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (lookup_read),
    .read_index    (route_index),
    .read_data     (entry),
    .write_request (write_request),
    .write_done    (write_done),
    .slot_busy     (lookup_slot),
    .write_index   (write_index),
    .write_data    (write_data),
    .write_settled (write_settled),
    .bist_sel      (bist_sel),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_checker  (bist_checker),
    .bist_fail     (bist_fail)
  );

  // Compare valid, family, VRF and key
  assign hit = taking_part_q & entry[127] & (entry[126:50] == tag_q);
  assign adjacency_index = entry[49:42];

endmodule
