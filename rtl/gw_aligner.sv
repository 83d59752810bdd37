// Header aligner

module gw_aligner
  import gw_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Window from the header input
  input  logic [1535:0] window,
  input  logic [1:0]    window_loaded,
  input  logic          win_admit,
  input  logic          win_framing,

  // Parse result at edge 2
  output logic          a2_valid,
  output logic          a2_punt,
  output logic [3:0]    a2_reason,
  output logic [127:0]  a2_sid,
  output logic [2:0]    a2_sl,
  output logic          a2_family,
  output logic [127:0]  a2_dst,
  output logic [7:0]    a2_strip,

  // Flow hash at edge 3
  output logic [15:0]   a3_flow_hash
);

  localparam int INNER_SLOTS = 31;
  localparam int SID_SLOTS = 12;

  // Outer IPv6 start, untagged (0) or tagged (1)
  function automatic int outer_start(input int tag);
    return 14 + 4 * tag;
  endfunction

  // Inner header offset of a slot
  // Slots 0 and 1 have no SRH. From slot 2 on, the SRH length runs from 2
  // up, untagged and tagged in turn, as far as the window reaches.
  function automatic int inner_offset(input int slot);
    if (slot < 2) begin
      return outer_start(slot % 2) + 40;
    end
    return outer_start(slot % 2) + 48 + 8 * (slot / 2 + 1);
  endfunction

  // Active SID offset of a slot: the outer destination, then segments 0 to 4
  function automatic int sid_offset(input int slot);
    if (slot < 2) begin
      return outer_start(slot) + 24;
    end
    return outer_start(slot % 2) + 48 + 16 * (slot / 2 - 1);
  endfunction

  function automatic logic [INNER_SLOTS-1:0][6:0] inner_bases();
    logic [INNER_SLOTS-1:0][6:0] bases;
    for (int slot = 0; slot < INNER_SLOTS; slot++) begin
      bases[slot] = 7'(inner_offset(slot) / 2);
    end
    return bases;
  endfunction

  function automatic logic [SID_SLOTS-1:0][6:0] sid_bases();
    logic [SID_SLOTS-1:0][6:0] bases;
    for (int slot = 0; slot < SID_SLOTS; slot++) begin
      bases[slot] = 7'(sid_offset(slot) / 2);
    end
    return bases;
  endfunction

  // Slots whose field ends past byte 191, by the field's last byte
  function automatic logic [INNER_SLOTS-1:0] past_window(input int last);
    logic [INNER_SLOTS-1:0] past;
    for (int slot = 0; slot < INNER_SLOTS; slot++) begin
      past[slot] = inner_offset(slot) + last > 191;
    end
    return past;
  endfunction

  localparam logic [INNER_SLOTS-1:0][6:0] INNER_BASE = inner_bases();
  localparam logic [SID_SLOTS-1:0][6:0] SID_BASE = sid_bases();
  localparam logic [INNER_SLOTS-1:0] FAR4 = past_window(19);
  localparam logic [INNER_SLOTS-1:0] FAR6 = past_window(39);
  localparam logic [INNER_SLOTS-1:0] PORTS_FAR4 = past_window(23);
  localparam logic [INNER_SLOTS-1:0] PORTS_FAR6 = past_window(43);

  // Stage A: outer headers from beat 0
  logic                   has_tag;
  logic                   plain;
  logic                   has_srh;
  logic [7:0]             length;
  logic [7:0]             left;
  logic                   family4;
  logic                   family6;
  logic [3:0]             outer_reason;
  logic [INNER_SLOTS-1:0] inner_at;
  logic [SID_SLOTS-1:0]   sid_at;
  logic                   stage_a_clk;
  logic [3:0]             reason_a;
  logic                   family_a;
  logic [2:0]             left_a;
  logic [INNER_SLOTS-1:0] inner4_a;
  logic [INNER_SLOTS-1:0] inner6_a;
  logic [SID_SLOTS-1:0]   sid_a;

  gw_outer_parse u_parse (
    .beat    (window[1535:1024]),
    .has_tag (has_tag),
    .plain   (plain),
    .has_srh (has_srh),
    .length  (length),
    .left    (left),
    .family4 (family4),
    .family6 (family6),
    .reason  (outer_reason)
  );

  // Decode the inner header and active SID slots
  for (genvar slot = 0; slot < INNER_SLOTS; slot++) begin : g_inner_at
    if (slot < 2) begin : g_plain
      assign inner_at[slot] = (has_tag == 1'(slot % 2)) & plain;
    end else begin : g_srh
      assign inner_at[slot] = (has_tag == 1'(slot % 2)) & has_srh & (length == 8'(slot / 2 + 1));
    end
  end

  for (genvar slot = 0; slot < SID_SLOTS; slot++) begin : g_sid_at
    if (slot < 2) begin : g_plain
      assign sid_at[slot] = (has_tag == 1'(slot % 2)) & plain;
    end else begin : g_srh
      assign sid_at[slot] = (has_tag == 1'(slot % 2)) & has_srh & (left == 8'(slot / 2 - 1));
    end
  end

  clock_gate u_stage_a_gate (
    .clk     (clk),
    .en      (window_loaded[0]),
    .test_en (scan_en),
    .gclk    (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    reason_a <= outer_reason;
    family_a <= family6;
    left_a <= has_srh ? left[2:0] : 3'd0;
    inner4_a <= inner_at & {INNER_SLOTS{family4}};
    inner6_a <= inner_at & {INNER_SLOTS{family6}};
    sid_a <= sid_at;
  end

  // Stage B: fields that lie in beats 0 and 1
  logic [127:0] sid_low;
  logic [127:0] dst_low;
  logic [31:0]  src_words_low;
  logic [15:0]  ports_fold_low;
  logic [7:0]   protocol_low;
  logic         version_bad_low;
  logic         options_low;
  logic         transport_low;
  logic         stage_b_clk;
  logic [127:0] sid_b;
  logic [127:0] dst_b;
  logic [15:0]  src_fold_b;
  logic [15:0]  ports_fold_b;
  logic [7:0]   protocol_b;
  logic         version_bad_b;
  logic         options_b;
  logic         transport_b;
  logic         far_b;
  logic         ports_far_b;

  gw_sid_pick #(
    .FIRST (0),
    .COUNT (64),
    .SLOTS (SID_SLOTS),
    .BASE  (SID_BASE)
  ) u_sid_low (
    .halves (window[1535:512]),
    .select (sid_a),
    .sid    (sid_low)
  );

  gw_inner_pick #(
    .FIRST (0),
    .COUNT (64),
    .SLOTS (INNER_SLOTS),
    .BASE  (INNER_BASE)
  ) u_inner_low (
    .halves      (window[1535:512]),
    .inner4      (inner4_a),
    .inner6      (inner6_a),
    .dst         (dst_low),
    .src_words   (src_words_low),
    .ports_fold  (ports_fold_low),
    .protocol    (protocol_low),
    .version_bad (version_bad_low),
    .options     (options_low),
    .transport   (transport_low)
  );

  clock_gate u_stage_b_gate (
    .clk     (clk),
    .en      (window_loaded[1]),
    .test_en (scan_en),
    .gclk    (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    sid_b <= sid_low;
    dst_b <= dst_low;
    src_fold_b <= src_words_low[31:16] ^ src_words_low[15:0];
    ports_fold_b <= ports_fold_low;
    protocol_b <= protocol_low;
    version_bad_b <= version_bad_low;
    options_b <= options_low;
    transport_b <= transport_low;
    far_b <= |((inner4_a & FAR4) | (inner6_a & FAR6));
    ports_far_b <= |((inner4_a & PORTS_FAR4) | (inner6_a & PORTS_FAR6));
  end

  // Stage C: add the fields in beat 2
  // The stage A registers are read here directly. They change only at the
  // edge after the next window's beat 0 loads, which is after edge 2.
  logic [127:0] sid_high;
  logic [127:0] dst_high;
  logic [31:0]  src_words_high;
  logic [15:0]  ports_fold_high;
  logic [7:0]   protocol_high;
  logic         version_bad_high;
  logic         options_high;
  logic         transport_high;
  logic         version_bad;
  logic         options;
  logic         transport;
  logic         far;
  logic [7:1]   strip;
  logic [7:1]   strip_c;
  logic [3:0]   reason;
  logic         stage_c_clk;
  logic [15:0]  src_fold_c;
  logic [31:0]  src_words_c;
  logic [15:0]  ports_fold_c;
  logic [7:0]   protocol_c;
  logic         transport_c;

  gw_sid_pick #(
    .FIRST (64),
    .COUNT (32),
    .SLOTS (SID_SLOTS),
    .BASE  (SID_BASE)
  ) u_sid_high (
    .halves (window[511:0]),
    .select (sid_a),
    .sid    (sid_high)
  );

  gw_inner_pick #(
    .FIRST (64),
    .COUNT (32),
    .SLOTS (INNER_SLOTS),
    .BASE  (INNER_BASE)
  ) u_inner_high (
    .halves      (window[511:0]),
    .inner4      (inner4_a),
    .inner6      (inner6_a),
    .dst         (dst_high),
    .src_words   (src_words_high),
    .ports_fold  (ports_fold_high),
    .protocol    (protocol_high),
    .version_bad (version_bad_high),
    .options     (options_high),
    .transport   (transport_high)
  );

  // Check the inner header
  assign version_bad = version_bad_b | version_bad_high;
  assign options = options_b | options_high;
  assign transport = transport_b | transport_high;
  assign far = far_b | (ports_far_b & transport);

  always_comb begin
    if (win_framing) begin
      reason = REASON_FRAMING;
    end else if (reason_a != REASON_NONE) begin
      reason = reason_a;
    end else if (version_bad) begin
      reason = REASON_BAD_INNER;
    end else if (options) begin
      reason = REASON_IPV4_OPTIONS;
    end else if (far) begin
      reason = REASON_WINDOW;
    end else begin
      reason = REASON_NONE;
    end
  end

  // Encode the inner offset, which is always even
  always_comb begin
    strip = '0;
    for (int slot = 0; slot < INNER_SLOTS; slot++) begin
      strip = strip | (7'(inner_offset(slot) / 2) & {7{inner4_a[slot] | inner6_a[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
      a2_punt <= 1'b0;
      a2_reason <= REASON_NONE;
    end else begin
      a2_valid <= win_admit;
      if (win_admit) begin
        a2_punt <= reason != REASON_NONE;
        a2_reason <= reason;
      end
    end
  end

  clock_gate u_stage_c_gate (
    .clk     (clk),
    .en      (win_admit),
    .test_en (scan_en),
    .gclk    (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    a2_sid <= sid_b | sid_high;
    a2_dst <= dst_b | dst_high;
    a2_sl <= left_a;
    a2_family <= family_a;
    strip_c <= strip;
    // Finish the fold of the source words from beat 2 in stage D, where it
    // is off the path through the slot pick.
    src_fold_c <= src_fold_b;
    src_words_c <= src_words_high;
    ports_fold_c <= ports_fold_b ^ ports_fold_high;
    protocol_c <= protocol_b | protocol_high;
    transport_c <= transport;
  end

  assign a2_strip = {strip_c, 1'b0};

  // Stage D: flow hash
  logic [15:0] dst_fold;

  always_comb begin
    dst_fold = '0;
    for (int index = 0; index < 8; index++) begin
      dst_fold = dst_fold ^ a2_dst[127-16*index -: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (a2_valid) begin
      a3_flow_hash <= src_fold_c ^ src_words_c[31:16] ^ src_words_c[15:0] ^ dst_fold ^
                      {8'h00, protocol_c} ^ (ports_fold_c & {16{transport_c}});
    end
  end

endmodule
