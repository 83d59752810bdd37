// Gateway testbench package
package gw_bench_pkg;
  import gw_model_pkg::*;

  // Repeatable random numbers, the same in every simulator
  class random_stream;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 64'h0) begin
        state = 64'h1;
      end
      for (int k = 0; k < 8; k++) begin
        void'(next64());
      end
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next64();
      return int'(value[62:32] % 31'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] bits128();
      return {next64(), next64()};
    endfunction

    function window_t bits1536();
      window_t value;
      for (int k = 0; k < 24; k++) begin
        value[64 * k +: 64] = next64();
      end
      return value;
    endfunction
  endclass

  // Packet description for the window builder
  typedef struct packed {
    logic with_tag;
    logic [15:0] ether_type;
    logic [15:0] inner_tag_type;
    logic [3:0] outer_version;
    logic [7:0] outer_next;
    logic [127:0] outer_destination;
    logic with_srh;
    logic [7:0] srh_next;
    logic [7:0] header_length;
    logic [7:0] routing_type;
    logic [7:0] segments_left;
    logic [7:0] last_entry;
    logic [4:0][127:0] segments;
    logic [3:0] inner_version;
    logic [3:0] ihl;
    logic [7:0] protocol;
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0] source_port;
    logic [15:0] destination_port;
  } packet_t;

  // Window writes; bytes past the window are dropped
  function automatic window_t put_byte(window_t window, int position, logic [7:0] value);
    if (position >= 0 && position < WINDOW_BYTES) begin
      window[1535 - 8 * position -: 8] = value;
    end
    return window;
  endfunction

  function automatic window_t put_half(window_t window, int position, logic [15:0] value);
    window = put_byte(window, position, value[15:8]);
    return put_byte(window, position + 1, value[7:0]);
  endfunction

  function automatic window_t put_bytes(window_t window, int position, logic [127:0] value, int count);
    for (int k = 0; k < count; k++) begin
      window = put_byte(window, position + k, value[8 * (count - 1 - k) +: 8]);
    end
    return window;
  endfunction

  function automatic int inner_offset(packet_t packet);
    int outer;
    outer = packet.with_tag ? 18 : 14;
    if (packet.with_srh) begin
      return outer + 48 + 8 * int'(packet.header_length);
    end
    return outer + 40;
  endfunction

  function automatic window_t build_window(packet_t packet, window_t filler);
    window_t window;
    int outer;
    int srh;
    int inner;
    int segment_count;
    window = filler;

    // Outer Ethernet
    if (packet.with_tag) begin
      window = put_half(window, 12, 16'h8100);
      window = put_half(window, 16, packet.ether_type);
      outer = 18;
    end else begin
      window = put_half(window, 12, packet.ether_type);
      outer = 14;
    end

    // Outer IPv6
    window = put_byte(window, outer, {packet.outer_version, 4'h0});
    window = put_byte(window, outer + 6, packet.outer_next);
    window = put_bytes(window, outer + 24, packet.outer_destination, 16);

    // Segment routing header
    inner = outer + 40;
    if (packet.with_srh) begin
      srh = outer + 40;
      window = put_byte(window, srh, packet.srh_next);
      window = put_byte(window, srh + 1, packet.header_length);
      window = put_byte(window, srh + 2, packet.routing_type);
      window = put_byte(window, srh + 3, packet.segments_left);
      window = put_byte(window, srh + 4, packet.last_entry);
      segment_count = (packet.last_entry > 8'd4) ? 5 : int'(packet.last_entry) + 1;
      for (int k = 0; k < segment_count; k++) begin
        window = put_bytes(window, srh + 8 + 16 * k, packet.segments[k], 16);
      end
      inner = srh + 8 + 8 * int'(packet.header_length);
    end

    // Inner header
    if (packet.inner_version == 4'd4) begin
      window = put_byte(window, inner, {packet.inner_version, packet.ihl});
      window = put_byte(window, inner + 9, packet.protocol);
      window = put_bytes(window, inner + 12, packet.source[127:96], 4);
      window = put_bytes(window, inner + 16, packet.destination[127:96], 4);
      window = put_half(window, inner + 20, packet.source_port);
      window = put_half(window, inner + 22, packet.destination_port);
    end else begin
      window = put_byte(window, inner, {packet.inner_version, 4'h0});
      window = put_byte(window, inner + 6, packet.protocol);
      window = put_bytes(window, inner + 8, packet.source, 16);
      window = put_bytes(window, inner + 24, packet.destination, 16);
      window = put_half(window, inner + 40, packet.source_port);
      window = put_half(window, inner + 42, packet.destination_port);
    end
    return window;
  endfunction

  // Table entry encoders
  function automatic entry_t locator_entry(logic [63:0] prefix, int length, bit valid);
    entry_t entry;
    entry = '0;
    entry[63:0] = prefix;
    entry[70:64] = 7'(length);
    entry[71] = valid;
    return entry;
  endfunction

  function automatic entry_t sid_entry(bit valid, logic [1:0] behaviour, logic [3:0] locator,
                                       logic [15:0] function_bits, logic [11:0] vrf);
    entry_t entry;
    entry = '0;
    entry[63] = valid;
    entry[62:61] = behaviour;
    entry[60:57] = locator;
    entry[56:41] = function_bits;
    entry[40:29] = vrf;
    return entry;
  endfunction

  function automatic entry_t route_entry(bit valid, bit family, logic [11:0] vrf, logic [63:0] key,
                                         logic [7:0] adjacency);
    entry_t entry;
    entry = '0;
    entry[127] = valid;
    entry[126] = family;
    entry[125:114] = vrf;
    entry[113:50] = key;
    entry[49:42] = adjacency;
    return entry;
  endfunction

  function automatic entry_t adjacency_entry(bit valid, logic [23:0] vni, logic [47:0] next_hop,
                                             logic [47:0] router_mac, logic [127:0] vtep);
    entry_t entry;
    entry = '0;
    entry[255] = valid;
    entry[254:231] = vni;
    entry[230:183] = next_hop;
    entry[182:135] = router_mac;
    entry[127:0] = vtep;
    return entry;
  endfunction

  function automatic entry_t rewrite_entry(logic [47:0] source_mac, logic [11:0] vlan, logic [2:0] pcp,
                                           logic [7:0] hop_limit);
    entry_t entry;
    entry = '0;
    entry[47:0] = source_mac;
    entry[59:48] = vlan;
    entry[62:60] = pcp;
    entry[71:64] = hop_limit;
    return entry;
  endfunction

  // Words of STAGE that carry a target's bits
  function automatic int stage_words(int target, int index);
    if (target == TARGET_SID0 || target == TARGET_SID1) begin
      return 2;
    end
    if (target == TARGET_ADJACENCY) begin
      return 8;
    end
    if (target == TARGET_LOCATOR || (target == TARGET_CONFIG && index == 0)) begin
      return 3;
    end
    if (target == TARGET_CONFIG && index == 2) begin
      return 4;
    end
    if (target >= 14) begin
      return 8;
    end
    return 4;
  endfunction

  typedef struct packed {
    logic [3:0] target;
    logic [7:0] index;
    entry_t entry;
  } table_write_t;

  typedef struct packed {
    logic [3:0] locator;
    logic [15:0] function_bits;
    logic [1:0] behaviour;
    logic [11:0] vrf;
  } sid_plan_t;

  typedef struct packed {
    logic [3:0] group;
    logic family;
    logic [11:0] vrf;
    logic [63:0] key;
    logic [6:0] length;
    logic [7:0] adjacency;
  } route_plan_t;

  // Table contents and the flows that use them
  class table_plan;
    logic [63:0] locator_prefix [16];
    int locator_length [16];
    bit locator_valid [16];
    logic [127:0] groups;
    entry_t rewrite0;
    entry_t rewrite1;
    sid_plan_t sids [$];
    route_plan_t routes [$];
    entry_t adjacencies [256];
    bit sid_used [2][256];
    bit route_used [GROUPS][256];
    logic [11:0] vrfs [$];
    table_write_t writes [$];

    function new();
      groups = '0;
      rewrite0 = '0;
      rewrite1 = '0;
      for (int n = 0; n < 16; n++) begin
        locator_prefix[n] = '0;
        locator_length[n] = 0;
        locator_valid[n] = 1'b0;
      end
      for (int i = 0; i < 256; i++) begin
        adjacencies[i] = '0;
        sid_used[0][i] = 1'b0;
        sid_used[1][i] = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
          route_used[g][i] = 1'b0;
        end
      end
    endfunction

    function void set_group(int group, int length, bit family, bit enable);
      if (group >= GROUPS) begin
        return;
      end
      groups[8 * group +: 7] = 7'(length);
      groups[8 * group + 7] = family;
      groups[96 + group] = enable;
    endfunction

    function void add_locator(int number, logic [63:0] prefix, int length, bit valid);
      locator_prefix[number] = prefix;
      locator_length[number] = length;
      locator_valid[number] = valid;
      writes.push_back({4'(TARGET_LOCATOR), 8'(number), locator_entry(prefix, length, valid)});
    endfunction

    // Place a SID entry in a free way at its index; returns 0 when both ways are taken
    function bit add_sid(logic [3:0] locator, logic [15:0] function_bits, logic [1:0] behaviour,
                         logic [11:0] vrf, int prefer_way);
      logic [7:0] index;
      int way;
      index = sid_index(locator, function_bits);
      way = prefer_way;
      if (sid_used[way][index]) begin
        way = 1 - way;
      end
      if (sid_used[way][index]) begin
        return 1'b0;
      end
      sid_used[way][index] = 1'b1;
      sids.push_back({locator, function_bits, behaviour, vrf});
      writes.push_back({4'(TARGET_SID0 + way), index, sid_entry(1'b1, behaviour, locator, function_bits, vrf)});
      return 1'b1;
    endfunction

    // Place a route at its group's hashed index; returns 0 when the index is taken
    function bit add_route(int group, logic [11:0] vrf, logic [127:0] destination, logic [7:0] adjacency);
      bit family;
      int length;
      logic [63:0] key;
      logic [7:0] index;
      if (group >= GROUPS) begin
        return 1'b0;
      end
      family = group_family(groups, group);
      length = group_length(groups, group);
      key = route_key(destination, family, length);
      index = route_index(group, key, vrf);
      if (route_used[group][index]) begin
        return 1'b0;
      end
      route_used[group][index] = 1'b1;
      routes.push_back({4'(group), family, vrf, key, 7'(length), adjacency});
      writes.push_back({4'(TARGET_ROUTE0 + group), index, route_entry(1'b1, family, vrf, key, adjacency)});
      return 1'b1;
    endfunction

    function void add_adjacency(int index, entry_t entry);
      adjacencies[index] = entry;
      writes.push_back({4'(TARGET_ADJACENCY), 8'(index), entry});
    endfunction

    function void add_config(random_stream rng);
      rewrite0 = rewrite_entry(rng.next64(), 12'(rng.next64()), 3'(rng.next64()), 8'(rng.below(255) + 1));
      rewrite1 = entry_t'(rng.bits128());
      writes.push_back({4'(TARGET_CONFIG), 8'd0, rewrite0});
      writes.push_back({4'(TARGET_CONFIG), 8'd1, rewrite1});
      writes.push_back({4'(TARGET_CONFIG), 8'd2, entry_t'(groups)});
    endfunction

    // Locators of several lengths, both SID ways, every group, both families
    function void make_realistic(random_stream rng, int vrf_count, int sids_per_locator, int adjacency_count,
                                 bit punt_groups);
      int lengths [9];
      logic [63:0] prefix;
      logic [15:0] function_bits;
      logic [127:0] site;
      logic [127:0] destination;
      int count;
      int tries;
      lengths = '{48, 40, 64, 32, 56, 44, 24, 60, 56};

      // Route groups: lengths and families, with equal lengths to exercise ties
      set_group(0, 64, 1'b1, 1'b1);
      set_group(1, 48, 1'b1, 1'b1);
      set_group(2, 32, 1'b1, 1'b1);
      set_group(3, 48, 1'b1, 1'b1);
      set_group(4, 32, 1'b0, 1'b1);
      set_group(5, 24, 1'b0, 1'b1);
      set_group(6, 16, 1'b0, 1'b1);
      set_group(7, 24, 1'b0, 1'b1);
      for (int g = 8; g < GROUPS; g++) begin
        set_group(g, 40 + g, 1'b1, 1'b1);
      end

      // Punt run: a default IPv6 group, a disabled group and an IPv4 group too long to take part
      if (punt_groups) begin
        set_group(3, 0, 1'b1, 1'b1);
        set_group(6, 16, 1'b0, 1'b0);
        set_group(7, 33, 1'b0, 1'b1);
      end
      add_config(rng);

      // Locators; 8, 11 and 12 nest inside 0, 1 and 3, 9 is not valid, 10 is too long
      for (int n = 0; n < 8; n++) begin
        add_locator(n, rng.next64() & mask64(lengths[n]), lengths[n], 1'b1);
      end
      prefix = locator_prefix[0] | (rng.next64() & mask64(56) & ~mask64(48));
      add_locator(8, prefix, 56, 1'b1);
      add_locator(9, rng.next64() & mask64(36), 36, 1'b0);
      add_locator(10, rng.next64(), 70, 1'b1);
      add_locator(11, locator_prefix[1] | (rng.next64() & mask64(52) & ~mask64(40)), 52, 1'b1);
      add_locator(12, locator_prefix[3] | (rng.next64() & mask64(44) & ~mask64(32)), 44, 1'b1);

      // VRFs
      for (int v = 0; v < vrf_count; v++) begin
        vrfs.push_back(12'(rng.next64()));
      end

      // SID entries, with partners at the same index to fill way 1
      for (int n = 0; n < 13; n++) begin
        if (n == 9 || n == 10) begin
          continue;
        end
        for (int s = 0; s < sids_per_locator; s++) begin
          function_bits = 16'(rng.next64());
          if (add_sid(4'(n), function_bits, (s % 2 == 0) ? BEHAVIOUR_DT6 : BEHAVIOUR_DT4,
                      vrfs[rng.below(vrf_count)], 0) && s == 0) begin
            void'(add_sid(4'(n), function_bits ^ 16'h5A5A, (n % 2 == 0) ? BEHAVIOUR_DT4 : BEHAVIOUR_DT6,
                          vrfs[rng.below(vrf_count)], 1));
          end
        end
      end

      // Adjacencies
      for (int a = 0; a < adjacency_count; a++) begin
        add_adjacency(a, adjacency_entry(1'b1, 24'(rng.next64()), 48'(rng.next64()), 48'(rng.next64()),
                                         rng.bits128()));
      end

      // Routes: a site per VRF and family, refined in the longer groups
      foreach (vrfs[v]) begin
        site = rng.bits128();
        void'(add_route(2, vrfs[v], site, 8'(rng.below(adjacency_count))));
        for (int r = 0; r < 2; r++) begin
          destination = site;
          destination[95:80] = 16'(rng.next64());
          void'(add_route(1 + 2 * r, vrfs[v], destination, 8'(rng.below(adjacency_count))));
          void'(add_route(1 + 2 * (1 - r), vrfs[v], destination, 8'(rng.below(adjacency_count))));
          destination[79:64] = 16'(rng.next64());
          void'(add_route(0, vrfs[v], destination, 8'(rng.below(adjacency_count))));
        end
        site = rng.bits128();
        void'(add_route(6, vrfs[v], site, 8'(rng.below(adjacency_count))));
        for (int r = 0; r < 2; r++) begin
          destination = site;
          destination[111:104] = 8'(rng.next64());
          void'(add_route(5 + 2 * r, vrfs[v], destination, 8'(rng.below(adjacency_count))));
          void'(add_route(5 + 2 * (1 - r), vrfs[v], destination, 8'(rng.below(adjacency_count))));
          destination[103:96] = 8'(rng.next64());
          void'(add_route(4, vrfs[v], destination, 8'(rng.below(adjacency_count))));
        end
        for (int g = 8; g < GROUPS; g++) begin
          void'(add_route(g, vrfs[v], rng.bits128(), 8'(rng.below(adjacency_count))));
        end
      end
    endfunction

    // One locator, one SID of each behaviour, one route of each family
    function void make_minimal(random_stream rng);
      logic [11:0] vrf;
      logic [15:0] function_bits;
      for (int g = 0; g < GROUPS; g++) begin
        set_group(g, 16, 1'b1, 1'b0);
      end
      set_group(0, 64, 1'b1, 1'b1);
      set_group(1, 32, 1'b0, 1'b1);
      add_config(rng);
      add_locator(0, rng.next64() & mask64(48), 48, 1'b1);
      vrf = 12'(rng.next64());
      vrfs.push_back(vrf);
      function_bits = 16'(rng.next64());
      void'(add_sid(4'd0, function_bits, BEHAVIOUR_DT6, vrf, 0));
      void'(add_sid(4'd0, function_bits ^ 16'h0101, BEHAVIOUR_DT4, vrf, 1));
      add_adjacency(0, adjacency_entry(1'b1, 24'(rng.next64()), 48'(rng.next64()), 48'(rng.next64()),
                                       rng.bits128()));
      add_adjacency(1, adjacency_entry(1'b1, 24'(rng.next64()), 48'(rng.next64()), 48'(rng.next64()),
                                       rng.bits128()));
      void'(add_route(0, vrf, rng.bits128(), 8'd0));
      void'(add_route(1, vrf, rng.bits128(), 8'd1));
    endfunction

    // Active SID for a planned SID entry
    function logic [127:0] make_sid(random_stream rng, sid_plan_t sid);
      logic [127:0] value;
      int length;
      length = locator_length[sid.locator];
      value = rng.bits128();
      value[127:64] = (value[127:64] & ~mask64(length)) | (locator_prefix[sid.locator] & mask64(length));
      value[127 - length -: 16] = sid.function_bits;
      return value;
    endfunction

    // Inner destination under a planned route
    function logic [127:0] make_destination(random_stream rng, route_plan_t route);
      logic [127:0] value;
      value = rng.bits128();
      if (route.family) begin
        value[127:64] = (value[127:64] & ~mask64(route.length)) | route.key;
      end else begin
        value[127:96] = (value[127:96] & ~mask32(route.length)) | route.key[63:32];
        value[95:0] = '0;
      end
      return value;
    endfunction

    // A well-formed packet around an active SID and an inner destination
    function packet_t make_packet(random_stream rng, logic [127:0] sid, bit inner_ipv6, logic [127:0] destination);
      packet_t packet;
      int room;
      int extra;
      packet = '0;
      packet.with_tag = rng.chance(50);
      packet.ether_type = 16'h86DD;
      packet.outer_version = 4'd6;
      packet.inner_version = inner_ipv6 ? 4'd6 : 4'd4;
      packet.ihl = 4'd5;
      packet.protocol = rng.chance(70) ? (rng.chance(50) ? 8'd6 : 8'd17) : (inner_ipv6 ? 8'd58 : 8'd1);
      packet.source = inner_ipv6 ? rng.bits128() : {32'(rng.next64()), 96'h0};
      packet.destination = destination;
      packet.source_port = 16'(rng.next64());
      packet.destination_port = 16'(rng.next64());
      if (rng.chance(25)) begin
        packet.outer_next = inner_ipv6 ? 8'd41 : 8'd4;
        packet.outer_destination = sid;
        return packet;
      end
      packet.outer_destination = rng.bits128();
      packet.with_srh = 1'b1;
      packet.srh_next = inner_ipv6 ? 8'd41 : 8'd4;
      packet.outer_next = 8'd43;
      packet.routing_type = 8'd4;
      packet.last_entry = 8'(rng.below(5));
      packet.segments_left = 8'd0;
      for (int k = 0; k < 5; k++) begin
        packet.segments[k] = rng.bits128();
      end
      packet.segments[0] = sid;

      // TLVs where the inner fields still fit
      room = WINDOW_BYTES - ((packet.with_tag ? 18 : 14) + 48 + 16 * (int'(packet.last_entry) + 1) +
                             (inner_ipv6 ? 44 : 24));
      extra = (room >= 8) ? rng.below(room / 8 + 1) : 0;
      packet.header_length = 8'(2 * (int'(packet.last_entry) + 1) + extra);
      return packet;
    endfunction

    // A planned SID entry, of one behaviour when asked
    function sid_plan_t pick_sid(random_stream rng, int behaviour);
      sid_plan_t candidates [$];
      foreach (sids[s]) begin
        if (behaviour == 0 || sids[s].behaviour == 2'(behaviour)) begin
          candidates.push_back(sids[s]);
        end
      end
      return candidates[rng.below(candidates.size())];
    endfunction

    // A destination under a route of this VRF and family, or a random one
    function logic [127:0] pick_destination(random_stream rng, logic [11:0] vrf, bit inner_ipv6);
      route_plan_t candidates [$];
      foreach (routes[r]) begin
        if (routes[r].vrf == vrf && routes[r].family == inner_ipv6 &&
            group_takes_part(groups, int'(routes[r].group), inner_ipv6)) begin
          candidates.push_back(routes[r]);
        end
      end
      if (candidates.size() == 0) begin
        return inner_ipv6 ? rng.bits128() : {32'(rng.next64()), 96'h0};
      end
      return make_destination(rng, candidates[rng.below(candidates.size())]);
    endfunction

    // A packet that the plan forwards: a SID entry and a route of its VRF and family
    function packet_t forward_packet(random_stream rng, int behaviour);
      sid_plan_t sid;
      bit inner_ipv6;
      sid = pick_sid(rng, behaviour);
      inner_ipv6 = (sid.behaviour == BEHAVIOUR_DT6);
      return make_packet(rng, make_sid(rng, sid), inner_ipv6, pick_destination(rng, sid.vrf, inner_ipv6));
    endfunction

    function window_t forward_window(random_stream rng);
      return build_window(forward_packet(rng, 0), rng.bits1536());
    endfunction
  endclass

endpackage
