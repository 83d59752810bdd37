// Encapsulation builder

module gw_encap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration writes
  input  logic [1:0]   config_we,
  input  logic [127:0] config_entry,

  // Packet context
  input  logic         ctx_valid,
  output logic         ctx_ready,
  input  logic         ctx_punt,
  input  logic [3:0]   ctx_reason,
  input  logic [7:0]   ctx_strip,
  input  logic         ctx_family,
  input  logic [15:0]  ctx_flow_hash,
  input  logic [23:0]  ctx_vni,
  input  logic [47:0]  ctx_nh_mac,
  input  logic [47:0]  ctx_rr_mac,
  input  logic [127:0] ctx_vtep,

  // Results
  output logic         rw_valid,
  output logic [703:0] rw_data,
  output logic         rw_punt,
  output logic [3:0]   rw_reason,
  output logic [7:0]   rw_strip,
  input  logic         rw_ready,
  output logic         rw_taken
);

  logic         config0_clk;
  logic         config1_clk;
  logic [47:0]  source_mac_q;
  logic [11:0]  vlan_q;
  logic [2:0]   pcp_q;
  logic [7:0]   hop_limit_q;
  logic [127:0] source_vtep_q;

  logic         load;
  logic         forward;
  logic         result_clk;
  logic         forward_q;
  logic         inner_ipv4_q;
  logic         inner_ipv6_q;
  logic [47:0]  next_hop_mac_q;
  logic [47:0]  outer_source_mac_q;
  logic [2:0]   outer_pcp_q;
  logic [11:0]  outer_vlan_q;
  logic [15:0]  flow_hash_q;
  logic [7:0]   outer_hop_limit_q;
  logic [127:0] outer_source_q;
  logic [127:0] outer_destination_q;
  logic [23:0]  vni_q;
  logic [47:0]  inner_destination_mac_q;

  // Configuration entry 0, cleared by reset
  clock_gate u_config0_gate (
    .clk     (clk),
    .en      (config_we[0] | ~rst_n),
    .test_en (scan_en),
    .gclk    (config0_clk)
  );

  always_ff @(posedge config0_clk) begin
    if (!rst_n) begin
      source_mac_q <= 48'd0;
      vlan_q <= 12'd0;
      pcp_q <= 3'd0;
      hop_limit_q <= 8'd0;
    end else begin
      source_mac_q <= config_entry[47:0];
      vlan_q <= config_entry[59:48];
      pcp_q <= config_entry[62:60];
      hop_limit_q <= config_entry[71:64];
    end
  end

  // Configuration entry 1, cleared by reset
  clock_gate u_config1_gate (
    .clk     (clk),
    .en      (config_we[1] | ~rst_n),
    .test_en (scan_en),
    .gclk    (config1_clk)
  );

  always_ff @(posedge config1_clk) begin
    if (!rst_n) begin
      source_vtep_q <= 128'd0;
    end else begin
      source_vtep_q <= config_entry;
    end
  end

  // Load the output register when it is empty or being taken
  assign ctx_ready = ~rw_valid | rw_ready;
  assign rw_taken = rw_valid & rw_ready;
  assign load = ctx_valid & ctx_ready;
  assign forward = ~ctx_punt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rw_valid <= 1'b0;
      rw_punt <= 1'b0;
      rw_reason <= 4'd0;
      rw_strip <= 8'd0;
    end else begin
      if (ctx_ready) begin
        rw_valid <= ctx_valid;
      end
      if (load) begin
        rw_punt <= ctx_punt;
        rw_reason <= forward ? 4'd0 : ctx_reason;
        rw_strip <= forward ? ctx_strip : 8'd0;
      end
    end
  end

  // Assemble the rewrite fields, zero for a punted packet
  clock_gate u_result_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    forward_q <= forward;
    inner_ipv4_q <= forward & ~ctx_family;
    inner_ipv6_q <= forward & ctx_family;
    next_hop_mac_q <= forward ? ctx_nh_mac : 48'd0;
    outer_source_mac_q <= forward ? source_mac_q : 48'd0;
    outer_pcp_q <= forward ? pcp_q : 3'd0;
    outer_vlan_q <= forward ? vlan_q : 12'd0;
    flow_hash_q <= forward ? ctx_flow_hash : 16'd0;
    outer_hop_limit_q <= forward ? hop_limit_q : 8'd0;
    outer_source_q <= forward ? source_vtep_q : 128'd0;
    outer_destination_q <= forward ? ctx_vtep : 128'd0;
    vni_q <= forward ? ctx_vni : 24'd0;
    inner_destination_mac_q <= forward ? ctx_rr_mac : 48'd0;
  end

  // Place the fields by byte, constants taken from forward_q so that every
  // bit is a flop output or a tie
  assign rw_data = {
    next_hop_mac_q,                                            // 0-5
    outer_source_mac_q,                                        // 6-11
    {16{forward_q}} & 16'h8100,                                // 12-13
    outer_pcp_q,                                               // 14-15
    1'b0,
    outer_vlan_q,
    {16{forward_q}} & 16'h86dd,                                // 16-17
    {16{forward_q}} & 16'h6000,                                // 18-19
    flow_hash_q,                                               // 20-21
    16'h0000,                                                  // 22-23
    {8{forward_q}} & 8'd17,                                    // 24
    outer_hop_limit_q,                                         // 25
    outer_source_q,                                            // 26-41
    outer_destination_q,                                       // 42-57
    {2{forward_q}},                                            // 58-59
    flow_hash_q[13:0],
    {16{forward_q}} & 16'd4789,                                // 60-61
    32'h0000_0000,                                             // 62-65
    {32{forward_q}} & 32'h0800_0000,                           // 66-69
    vni_q,                                                     // 70-72
    8'h00,                                                     // 73
    inner_destination_mac_q,                                   // 74-79
    outer_source_mac_q,                                        // 80-85
    ({16{inner_ipv6_q}} & 16'h86dd) | ({16{inner_ipv4_q}} & 16'h0800) // 86-87
  };

endmodule
