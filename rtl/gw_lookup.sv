// Slice lookup

module gw_lookup
  import gw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Packet at edge 2, flow hash at edge 3
  input  logic                  a2_valid,
  input  logic                  a2_punt,
  input  logic [3:0]            a2_reason,
  input  logic [127:0]          a2_sid,
  input  logic [2:0]            a2_sl,
  input  logic                  a2_family,
  input  logic [127:0]          a2_dst,
  input  logic [7:0]            a2_strip,
  input  logic [15:0]           a3_flow_hash,

  // Flop-held tables
  input  logic                  loc_we,
  input  logic [3:0]            loc_index,
  input  logic [71:0]           loc_entry,
  input  logic                  grp_we,
  input  logic [127:0]          grp_entry,

  // SRAM writes
  input  logic                  wr_valid,
  input  logic                  wr_all,
  input  logic [3:0]            wr_target,
  input  logic [7:0]            wr_index,
  input  logic [255:0]          wr_data,
  output logic                  wr_done,

  // MBIST
  input  logic                  bist_sel,
  input  logic                  bist_clear,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_value,
  input  logic                  bist_checker,
  output logic [SRAM_COUNT-1:0] bist_fail,

  // Result at edge 13
  output logic                  l13_valid,
  output logic                  l13_punt,
  output logic [3:0]            l13_reason,
  output logic [7:0]            l13_strip,
  output logic                  l13_family,
  output logic [15:0]           l13_flow_hash,
  output logic [23:0]           l13_vni,
  output logic [47:0]           l13_nh_mac,
  output logic [47:0]           l13_rr_mac,
  output logic [127:0]          l13_vtep,
  output logic                  lookup_busy
);

  localparam int CONTEXT_BITS = 25;

  logic [13:3]             stage_valid;
  logic [13:3]             stage_punt;
  logic [3:0]              stage_reason [13:3];
  logic [13:3]             punt_next;
  logic [3:0]              reason_next [13:3];
  logic [7:0]              strip_q;
  logic                    family_q;
  logic                    sl_nonzero_q;
  logic                    sl_nonzero_late_q;
  logic [CONTEXT_BITS-1:0] context_q [4];
  logic                    locator_hit;
  logic [3:0]              locator;
  logic [15:0]             sid_function;
  logic                    sid_hit;
  logic [1:0]              behaviour;
  logic [11:0]             vrf;
  logic [11:0]             vrf_q;
  logic                    family_mismatch;
  logic                    route_hit;
  logic [7:0]              adjacency_index;
  logic [255:0]            adjacency_entry;
  logic                    adjacency_miss;
  logic [SRAM_COUNT-1:0]   write_request;
  logic [SRAM_COUNT-1:0]   write_settled;

  // Locators
  gw_locator_match u_locator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .loc_we       (loc_we),
    .loc_index    (loc_index),
    .loc_entry    (loc_entry),
    .a2_valid     (a2_valid),
    .a2_sid_top   (a2_sid[127:48]),
    .hit          (locator_hit),
    .locator      (locator),
    .sid_function (sid_function)
  );

  // SID function table
  gw_sid_table u_sid (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lookup_slot   (stage_valid[3]),
    .lookup_read   (stage_valid[3] & ~stage_punt[3] & locator_hit),
    .locator       (locator),
    .sid_function  (sid_function),
    .hit           (sid_hit),
    .behaviour     (behaviour),
    .vrf           (vrf),
    .write_request (write_request[FAIL_SID1:FAIL_SID0]),
    .write_done    (wr_done),
    .write_index   (wr_index),
    .write_data    (wr_data[63:0]),
    .write_settled (write_settled[FAIL_SID1:FAIL_SID0]),
    .bist_sel      (bist_sel),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_checker  (bist_checker),
    .bist_fail     (bist_fail[FAIL_SID1:FAIL_SID0])
  );

  // Route groups
  gw_route_engine u_route (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .grp_we          (grp_we),
    .grp_entry       (grp_entry),
    .a2_valid        (a2_valid),
    .a2_family       (a2_family),
    .a2_destination  (a2_dst[127:64]),
    .reload          (stage_valid[5]),
    .lookup_slot     (stage_valid[7]),
    .lookup_active   (stage_valid[7] & ~stage_punt[7]),
    .family          (context_q[1][16]),
    .vrf             (vrf_q),
    .hit             (route_hit),
    .adjacency_index (adjacency_index),
    .write_request   (write_request[FAIL_ADJACENCY0-1:FAIL_ROUTE0]),
    .write_done      (wr_done),
    .write_index     (wr_index),
    .write_data      (wr_data[127:0]),
    .write_settled   (write_settled[FAIL_ADJACENCY0-1:FAIL_ROUTE0]),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_checker    (bist_checker),
    .bist_fail       (bist_fail[FAIL_ADJACENCY0-1:FAIL_ROUTE0])
  );

  // Adjacency table
  gw_adjacency u_adjacency (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lookup_slot   (stage_valid[10]),
    .lookup_read   (stage_valid[10] & ~stage_punt[10] & route_hit),
    .lookup_index  (adjacency_index),
    .entry         (adjacency_entry),
    .write_request (write_request[FAIL_ADJACENCY1:FAIL_ADJACENCY0]),
    .write_done    (wr_done),
    .write_index   (wr_index),
    .write_data    (wr_data),
    .write_settled (write_settled[FAIL_ADJACENCY1:FAIL_ADJACENCY0]),
    .bist_sel      (bist_sel),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_checker  (bist_checker),
    .bist_fail     (bist_fail[FAIL_ADJACENCY1:FAIL_ADJACENCY0])
  );

  // Punt on lookup misses, keeping the first reason
  assign family_mismatch = (behaviour == BEHAVIOUR_DT6) != context_q[0][16];

  always_comb begin
    punt_next[3] = a2_punt;
    reason_next[3] = a2_punt ? a2_reason : REASON_NONE;
    for (int e = 4; e <= 13; e++) begin
      punt_next[e] = stage_punt[e-1];
      reason_next[e] = stage_reason[e-1];
    end

    if (stage_valid[3] & ~stage_punt[3] & ~locator_hit) begin
      punt_next[4] = 1'b1;
      reason_next[4] = REASON_NO_LOCATOR;
    end

    if (stage_valid[6] & ~stage_punt[6]) begin
      if (~sid_hit) begin
        punt_next[7] = 1'b1;
        reason_next[7] = REASON_NO_SID;
      end else if (sl_nonzero_late_q) begin
        punt_next[7] = 1'b1;
        reason_next[7] = REASON_SL_NONZERO;
      end else if (family_mismatch) begin
        punt_next[7] = 1'b1;
        reason_next[7] = REASON_FAMILY;
      end
    end

    if (stage_valid[10] & ~stage_punt[10] & ~route_hit) begin
      punt_next[11] = 1'b1;
      reason_next[11] = REASON_NO_ROUTE;
    end
  end

  // Step the control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_punt <= '0;
      for (int e = 3; e <= 13; e++) begin
        stage_reason[e] <= REASON_NONE;
      end
    end else begin
      stage_valid <= {stage_valid[12:3], a2_valid};
      stage_punt <= punt_next;
      stage_reason <= reason_next;
    end
  end

  // Hold the packet context
  // Packets enter at least three cycles apart, so the context is loaded at
  // every third edge and read during the three cycles that follow.
  always_ff @(posedge clk) begin
    if (a2_valid) begin
      strip_q <= a2_strip;
      family_q <= a2_family;
      sl_nonzero_q <= a2_sl != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      context_q[0] <= {strip_q, family_q, a3_flow_hash};
      sl_nonzero_late_q <= sl_nonzero_q;
    end
    for (int k = 1; k < 4; k++) begin
      if (stage_valid[3*k+3]) begin
        context_q[k] <= context_q[k-1];
      end
    end
  end

  // Hold the VRF for the hashes and tags
  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      vrf_q <= vrf;
    end
  end

  // Decode the SRAMs that a write addresses
  always_comb begin
    for (int s = 0; s < SRAM_COUNT; s++) begin
      write_request[s] = wr_valid & ~wr_done & (wr_all | (wr_target == ((s < FAIL_ADJACENCY0) ? 4'(s) : TARGET_ADJACENCY)));
    end
  end

  // Pulse done at the edge that commits the last SRAM
  // A request in the cycle of the pulse is not sampled, so the writer may
  // step to its next entry on the pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done <= 1'b0;
    end else begin
      wr_done <= wr_valid & ~wr_done & (&write_settled);
    end
  end

  // Report a packet between edges 3 and 13
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
    end else begin
      lookup_busy <= a2_valid | (|stage_valid[12:3]);
    end
  end

  // Result
  assign adjacency_miss = stage_valid[13] & ~stage_punt[13] & ~adjacency_entry[255];

  assign l13_valid = stage_valid[13];
  assign l13_punt = stage_punt[13] | adjacency_miss;
  assign l13_reason = adjacency_miss ? REASON_NO_ADJ : stage_reason[13];
  assign l13_strip = context_q[3][24:17];
  assign l13_family = context_q[3][16];
  assign l13_flow_hash = context_q[3][15:0];
  assign l13_vni = adjacency_entry[254:231];
  assign l13_nh_mac = adjacency_entry[230:183];
  assign l13_rr_mac = adjacency_entry[182:135];
  assign l13_vtep = adjacency_entry[127:0];

endmodule
