// Route engine

module gw_route_engine
  import gw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Group settings
  input  logic                    grp_we,
  input  logic [127:0]            grp_entry,

  // Packet at edge 2
  input  logic                    a2_valid,
  input  logic                    a2_family,
  input  logic [63:0]             a2_destination,

  // Packet at edges 5 and 7
  input  logic                    reload,
  input  logic                    lookup_slot,
  input  logic                    lookup_active,
  input  logic                    family,
  input  logic [11:0]             vrf,

  // Longest hit from edge 10 to 11
  output logic                    hit,
  output logic [7:0]              adjacency_index,

  // Table write
  input  logic [ROUTE_GROUPS-1:0] write_request,
  input  logic                    write_done,
  input  logic [7:0]              write_index,
  input  logic [127:0]            write_data,
  output logic [ROUTE_GROUPS-1:0] write_settled,

  // MBIST
  input  logic                    bist_sel,
  input  logic                    bist_clear,
  input  logic                    bist_valid,
  input  logic                    bist_write,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_value,
  input  logic                    bist_checker,
  output logic [ROUTE_GROUPS-1:0] bist_fail
);

  localparam int PAIRS = ROUTE_GROUPS * (ROUTE_GROUPS - 1) / 2;

  // Place of pair (g, h), g < h, in the order matrix
  function automatic int pair(input int g, input int h);
    return g * (2 * ROUTE_GROUPS - g - 1) / 2 + h - g - 1;
  endfunction

  logic [6:0]              length_q [ROUTE_GROUPS];
  logic [ROUTE_GROUPS-1:0] family_q;
  logic [ROUTE_GROUPS-1:0] enable_q;
  logic                    settings_clk;
  logic [ROUTE_GROUPS-1:0] taking_part;
  logic                    first_clk;
  logic [63:0]             destination_first_q;
  logic [6:0]              length_first_q [ROUTE_GROUPS];
  logic [ROUTE_GROUPS-1:0] part_first_q;
  logic                    second_clk;
  logic [63:0]             destination_second_q;
  logic [6:0]              length_second_q [ROUTE_GROUPS];
  logic [ROUTE_GROUPS-1:0] part_second_q;
  logic [PAIRS-1:0]        ahead;
  logic [PAIRS-1:0]        ahead_q;
  logic [ROUTE_GROUPS-1:0] group_hit;
  logic [7:0]              group_index [ROUTE_GROUPS];
  logic [ROUTE_GROUPS-1:0] beaten;
  logic [ROUTE_GROUPS-1:0] winner;

  // Store group settings
  clock_gate u_settings_gate (
    .clk     (clk),
    .en      (grp_we),
    .test_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    for (int g = 0; g < ROUTE_GROUPS; g++) begin
      length_q[g] <= grp_entry[8*g +: 7];
      family_q[g] <= grp_entry[8*g+7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else if (grp_we) begin
      enable_q <= grp_entry[96 +: ROUTE_GROUPS];
    end
  end

  // Select the groups that take part
  always_comb begin
    for (int g = 0; g < ROUTE_GROUPS; g++) begin
      taking_part[g] = enable_q[g] & (family_q[g] == a2_family) & (length_q[g] <= (a2_family ? 7'd64 : 7'd32));
    end
  end

  // Read the settings once at edge 3
  // Packets enter at least three cycles apart, so each copy is loaded once
  // and read during the three cycles that follow.
  clock_gate u_first_gate (
    .clk     (clk),
    .en      (a2_valid),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    destination_first_q <= a2_destination;
    length_first_q <= length_q;
    part_first_q <= taking_part;
  end

  // Copy them at edge 6 for the hashes
  clock_gate u_second_gate (
    .clk     (clk),
    .en      (reload),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    destination_second_q <= destination_first_q;
    length_second_q <= length_first_q;
    part_second_q <= part_first_q;
  end

  // Rank the group lengths at edge 8
  always_comb begin
    for (int g = 0; g < ROUTE_GROUPS; g++) begin
      for (int h = g + 1; h < ROUTE_GROUPS; h++) begin
        ahead[pair(g, h)] = length_second_q[g] >= length_second_q[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_slot) begin
      ahead_q <= ahead;
    end
  end

  // Route groups
  for (genvar g = 0; g < ROUTE_GROUPS; g++) begin : g_group
    gw_route_group #(
      .GROUP (g)
    ) u_group (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .lookup_slot     (lookup_slot),
      .lookup_read     (lookup_active & part_second_q[g]),
      .destination     (destination_second_q),
      .prefix_length   (length_second_q[g]),
      .family          (family),
      .vrf             (vrf),
      .hit             (group_hit[g]),
      .adjacency_index (group_index[g]),
      .write_request   (write_request[g]),
      .write_done      (write_done),
      .write_index     (write_index),
      .write_data      (write_data),
      .write_settled   (write_settled[g]),
      .bist_sel        (bist_sel),
      .bist_clear      (bist_clear),
      .bist_valid      (bist_valid),
      .bist_write      (bist_write),
      .bist_addr       (bist_addr),
      .bist_value      (bist_value),
      .bist_checker    (bist_checker),
      .bist_fail       (bist_fail[g])
    );
  end

  // Keep the longest hit
  always_comb begin
    for (int g = 0; g < ROUTE_GROUPS; g++) begin
      beaten[g] = 1'b0;
      for (int h = 0; h < g; h++) begin
        beaten[g] = beaten[g] | (group_hit[h] & ahead_q[pair(h, g)]);
      end
      for (int h = g + 1; h < ROUTE_GROUPS; h++) begin
        beaten[g] = beaten[g] | (group_hit[h] & ~ahead_q[pair(g, h)]);
      end
      winner[g] = group_hit[g] & ~beaten[g];
    end
  end

  assign hit = |group_hit;

  always_comb begin
    adjacency_index = '0;
    for (int g = 0; g < ROUTE_GROUPS; g++) begin
      adjacency_index = adjacency_index | ({8{winner[g]}} & group_index[g]);
    end
  end

endmodule
