// Gateway reference model
package gw_model_pkg;

  localparam int GROUPS = gw_pkg::ROUTE_GROUPS;
  localparam int SLICES = 4;
  localparam int WINDOW_BYTES = 192;
  localparam int LOG_DEPTH = 256;

  typedef logic [1535:0] window_t;
  typedef logic [703:0] rewrite_t;
  typedef logic [255:0] entry_t;

  // Punt reasons
  localparam logic [3:0] PUNT_NONE = 4'd0;
  localparam logic [3:0] PUNT_FRAMING = 4'd1;
  localparam logic [3:0] PUNT_NOT_IPV6 = 4'd2;
  localparam logic [3:0] PUNT_BAD_IPV6 = 4'd3;
  localparam logic [3:0] PUNT_NOT_SRV6 = 4'd4;
  localparam logic [3:0] PUNT_BAD_SRH = 4'd5;
  localparam logic [3:0] PUNT_BAD_INNER = 4'd6;
  localparam logic [3:0] PUNT_IPV4_OPTIONS = 4'd7;
  localparam logic [3:0] PUNT_WINDOW = 4'd8;
  localparam logic [3:0] PUNT_NO_LOCATOR = 4'd9;
  localparam logic [3:0] PUNT_NO_SID = 4'd10;
  localparam logic [3:0] PUNT_SL_NONZERO = 4'd11;
  localparam logic [3:0] PUNT_FAMILY = 4'd12;
  localparam logic [3:0] PUNT_NO_ROUTE = 4'd13;
  localparam logic [3:0] PUNT_NO_ADJ = 4'd14;

  // Table targets
  localparam int TARGET_SID0 = 0;
  localparam int TARGET_SID1 = 1;
  localparam int TARGET_ROUTE0 = 2;
  localparam int TARGET_ADJACENCY = 11;
  localparam int TARGET_LOCATOR = 12;
  localparam int TARGET_CONFIG = 13;

  // SID behaviours
  localparam logic [1:0] BEHAVIOUR_DT4 = 2'd1;
  localparam logic [1:0] BEHAVIOUR_DT6 = 2'd2;

  typedef struct packed {
    logic [3:0] reason;
    logic [7:0] inner_offset;
    logic [7:0] segments_left;
    logic [127:0] sid;
    logic inner_ipv6;
    logic [127:0] source;
    logic [127:0] destination;
    logic [7:0] protocol;
    logic [15:0] source_port;
    logic [15:0] destination_port;
  } parsed_t;

  typedef struct packed {
    logic hit;
    logic [3:0] number;
    logic [6:0] length;
    logic [15:0] function_bits;
  } locator_match_t;

  typedef struct packed {
    logic hit;
    logic way;
    logic [1:0] behaviour;
    logic [11:0] vrf;
  } sid_match_t;

  typedef struct packed {
    logic hit;
    logic [3:0] group;
    logic [7:0] adjacency_index;
  } route_match_t;

  typedef struct packed {
    logic punt;
    logic [3:0] reason;
    logic [7:0] strip;
    rewrite_t data;
  } result_t;

  // Window access
  function automatic logic [7:0] window_byte(window_t window, int position);
    if (position < 0 || position >= WINDOW_BYTES) begin
      return 8'h00;
    end
    return window[1535 - 8 * position -: 8];
  endfunction

  function automatic logic [15:0] window_half(window_t window, int position);
    return {window_byte(window, position), window_byte(window, position + 1)};
  endfunction

  function automatic logic [31:0] window_word(window_t window, int position);
    return {window_half(window, position), window_half(window, position + 2)};
  endfunction

  function automatic logic [127:0] window_address(window_t window, int position);
    logic [127:0] value;
    for (int k = 0; k < 16; k++) begin
      value[127 - 8 * k -: 8] = window_byte(window, position + k);
    end
    return value;
  endfunction

  function automatic parsed_t punt_parse(logic [3:0] reason);
    parsed_t parsed;
    parsed = '0;
    parsed.reason = reason;
    return parsed;
  endfunction

  // Header parser
  function automatic parsed_t parse_window(window_t window, bit framed);
    parsed_t parsed;
    logic [15:0] ether_type;
    logic [7:0] next_header;
    logic [7:0] inner_type;
    logic [7:0] routing_type;
    logic [7:0] segments_left;
    logic [7:0] last_entry;
    logic [7:0] header_length;
    logic [7:0] version_byte;
    logic [7:0] protocol;
    int outer;
    int srh;
    int inner;
    int sid_position;
    int last_needed;
    bit with_ports;

    parsed = '0;
    if (!framed) begin
      return punt_parse(PUNT_FRAMING);
    end

    // Outer Ethernet, at most one tag
    outer = 14;
    ether_type = window_half(window, 12);
    if (ether_type == 16'h8100) begin
      outer = 18;
      ether_type = window_half(window, 16);
    end
    if (ether_type != 16'h86DD) begin
      return punt_parse(PUNT_NOT_IPV6);
    end

    // Outer IPv6
    version_byte = window_byte(window, outer);
    if (version_byte[7:4] != 4'd6) begin
      return punt_parse(PUNT_BAD_IPV6);
    end
    next_header = window_byte(window, outer + 6);

    // Segment routing header or a bare inner header
    if (next_header == 8'd43) begin
      srh = outer + 40;
      inner_type = window_byte(window, srh);
      header_length = window_byte(window, srh + 1);
      routing_type = window_byte(window, srh + 2);
      segments_left = window_byte(window, srh + 3);
      last_entry = window_byte(window, srh + 4);
      if (routing_type != 8'd4 || last_entry > 8'd4 || segments_left > last_entry ||
          int'(header_length) < 2 * (int'(last_entry) + 1)) begin
        return punt_parse(PUNT_BAD_SRH);
      end
      sid_position = srh + 8 + 16 * int'(segments_left);
      inner = srh + 8 + 8 * int'(header_length);
    end else if (next_header == 8'd4 || next_header == 8'd41) begin
      inner_type = next_header;
      segments_left = 8'd0;
      sid_position = outer + 24;
      inner = outer + 40;
    end else begin
      return punt_parse(PUNT_NOT_SRV6);
    end

    // Inner type and version
    if (inner_type != 8'd4 && inner_type != 8'd41) begin
      return punt_parse(PUNT_BAD_INNER);
    end

    // The version byte is itself a needed byte, so an inner header that starts past the window is WINDOW
    if (inner >= WINDOW_BYTES) begin
      return punt_parse(PUNT_WINDOW);
    end
    version_byte = window_byte(window, inner);
    if ((inner_type == 8'd4 && version_byte[7:4] != 4'd4) ||
        (inner_type == 8'd41 && version_byte[7:4] != 4'd6)) begin
      return punt_parse(PUNT_BAD_INNER);
    end
    if (inner_type == 8'd4 && version_byte[3:0] != 4'd5) begin
      return punt_parse(PUNT_IPV4_OPTIONS);
    end

    // Needed fields inside the window
    last_needed = (inner_type == 8'd4) ? inner + 19 : inner + 39;
    if (sid_position + 15 >= WINDOW_BYTES || last_needed >= WINDOW_BYTES) begin
      return punt_parse(PUNT_WINDOW);
    end
    protocol = (inner_type == 8'd4) ? window_byte(window, inner + 9) : window_byte(window, inner + 6);
    with_ports = (protocol == 8'd6 || protocol == 8'd17);
    if (with_ports) begin
      last_needed = (inner_type == 8'd4) ? inner + 23 : inner + 43;
      if (last_needed >= WINDOW_BYTES) begin
        return punt_parse(PUNT_WINDOW);
      end
    end

    // Field extraction
    parsed.reason = PUNT_NONE;
    parsed.inner_offset = 8'(inner);
    parsed.segments_left = segments_left;
    parsed.sid = window_address(window, sid_position);
    parsed.protocol = protocol;
    if (inner_type == 8'd4) begin
      parsed.inner_ipv6 = 1'b0;
      parsed.source = {window_word(window, inner + 12), 96'h0};
      parsed.destination = {window_word(window, inner + 16), 96'h0};
      if (with_ports) begin
        parsed.source_port = window_half(window, inner + 20);
        parsed.destination_port = window_half(window, inner + 22);
      end
    end else begin
      parsed.inner_ipv6 = 1'b1;
      parsed.source = window_address(window, inner + 8);
      parsed.destination = window_address(window, inner + 24);
      if (with_ports) begin
        parsed.source_port = window_half(window, inner + 40);
        parsed.destination_port = window_half(window, inner + 42);
      end
    end
    return parsed;
  endfunction

  // Prefix masks
  function automatic logic [63:0] mask64(int length);
    if (length <= 0) begin
      return 64'h0;
    end
    if (length >= 64) begin
      return {64{1'b1}};
    end
    return {64{1'b1}} << (64 - length);
  endfunction

  function automatic logic [31:0] mask32(int length);
    if (length <= 0) begin
      return 32'h0;
    end
    if (length >= 32) begin
      return {32{1'b1}};
    end
    return {32{1'b1}} << (32 - length);
  endfunction

  // Locator match
  function automatic locator_match_t match_locator(logic [15:0][71:0] locators, logic [127:0] sid);
    locator_match_t best;
    int length;
    best = '0;
    for (int n = 0; n < 16; n++) begin
      length = int'(locators[n][70:64]);
      if (locators[n][71] && length <= 64 &&
          ((sid[127:64] ^ locators[n][63:0]) & mask64(length)) == 64'h0) begin
        if (!best.hit || length > int'(best.length)) begin
          best.hit = 1'b1;
          best.number = 4'(n);
          best.length = 7'(length);
        end
      end
    end
    if (best.hit) begin
      best.function_bits = 16'(sid >> (112 - int'(best.length)));
    end
    return best;
  endfunction

  // SID function table
  function automatic logic [7:0] sid_index(logic [3:0] locator, logic [15:0] function_bits);
    return function_bits[15:8] ^ function_bits[7:0] ^ {locator, 4'b0000};
  endfunction

  function automatic bit sid_way_hits(logic [63:0] entry, locator_match_t locator);
    return entry[63] && (entry[62:61] == BEHAVIOUR_DT4 || entry[62:61] == BEHAVIOUR_DT6) &&
           entry[60:57] == locator.number && entry[56:41] == locator.function_bits;
  endfunction

  function automatic sid_match_t match_sid(locator_match_t locator, logic [63:0] way0, logic [63:0] way1);
    sid_match_t match;
    match = '0;
    if (sid_way_hits(way0, locator)) begin
      match.hit = 1'b1;
      match.way = 1'b0;
      match.behaviour = way0[62:61];
      match.vrf = way0[40:29];
    end else if (sid_way_hits(way1, locator)) begin
      match.hit = 1'b1;
      match.way = 1'b1;
      match.behaviour = way1[62:61];
      match.vrf = way1[40:29];
    end
    return match;
  endfunction

  // Route groups
  function automatic int group_length(logic [127:0] groups, int group);
    return int'(groups[8 * group +: 7]);
  endfunction

  function automatic bit group_family(logic [127:0] groups, int group);
    return groups[8 * group + 7];
  endfunction

  function automatic bit group_takes_part(logic [127:0] groups, int group, bit inner_ipv6);
    int length;
    length = group_length(groups, group);
    return groups[96 + group] && group_family(groups, group) == inner_ipv6 &&
           length <= (inner_ipv6 ? 64 : 32);
  endfunction

  function automatic logic [63:0] route_key(logic [127:0] destination, bit inner_ipv6, int length);
    if (inner_ipv6) begin
      return destination[127:64] & mask64(length);
    end
    return {destination[127:96] & mask32(length), 32'h0};
  endfunction

  function automatic logic [7:0] route_index(int group, logic [63:0] key, logic [11:0] vrf);
    logic [7:0] fold;
    logic [15:0] doubled;
    int amount;
    fold = '0;
    for (int k = 0; k < 8; k++) begin
      fold = fold ^ key[8 * k +: 8];
    end

    // Rotate left by taking the upper byte of the doubled fold
    amount = group % 8;
    doubled = {fold, fold} << amount;
    return doubled[15:8] ^ vrf[7:0] ^ {vrf[11:8], 4'b0000};
  endfunction

  function automatic bit route_entry_hits(logic [127:0] entry, bit inner_ipv6, logic [11:0] vrf, logic [63:0] key);
    return entry[127] && entry[126] == inner_ipv6 && entry[125:114] == vrf && entry[113:50] == key;
  endfunction

  // Rewrite
  function automatic logic [15:0] flow_hash(parsed_t parsed);
    logic [15:0] hash;
    hash = {8'h00, parsed.protocol} ^ parsed.source_port ^ parsed.destination_port;
    for (int k = 0; k < 8; k++) begin
      hash = hash ^ parsed.source[16 * k +: 16] ^ parsed.destination[16 * k +: 16];
    end
    return hash;
  endfunction

  function automatic rewrite_t build_rewrite(parsed_t parsed, logic [255:0] adjacency,
                                             logic [127:0] config0, logic [127:0] config1);
    logic [7:0] bytes [88];
    logic [15:0] hash;
    logic [47:0] source_mac;
    logic [15:0] tci;
    logic [15:0] udp_source;
    logic [31:0] version_flow;
    rewrite_t rewrite;

    hash = flow_hash(parsed);
    source_mac = config0[47:0];
    tci = {config0[62:60], 1'b0, config0[59:48]};
    udp_source = {2'b11, hash[13:0]};
    version_flow = {4'h6, 8'h00, 4'h0, hash};
    for (int k = 0; k < 88; k++) begin
      bytes[k] = 8'h00;
    end

    // Outer Ethernet with one tag
    for (int k = 0; k < 6; k++) begin
      bytes[k] = adjacency[230 - 8 * k -: 8];
      bytes[6 + k] = source_mac[47 - 8 * k -: 8];
    end
    bytes[12] = 8'h81;
    bytes[13] = 8'h00;
    bytes[14] = tci[15:8];
    bytes[15] = tci[7:0];
    bytes[16] = 8'h86;
    bytes[17] = 8'hDD;

    // Outer IPv6
    for (int k = 0; k < 4; k++) begin
      bytes[18 + k] = version_flow[31 - 8 * k -: 8];
    end
    bytes[24] = 8'd17;
    bytes[25] = config0[71:64];
    for (int k = 0; k < 16; k++) begin
      bytes[26 + k] = config1[127 - 8 * k -: 8];
      bytes[42 + k] = adjacency[127 - 8 * k -: 8];
    end

    // UDP and VXLAN
    bytes[58] = udp_source[15:8];
    bytes[59] = udp_source[7:0];
    bytes[60] = 8'h12;
    bytes[61] = 8'hB5;
    bytes[66] = 8'h08;
    bytes[70] = adjacency[254:247];
    bytes[71] = adjacency[246:239];
    bytes[72] = adjacency[238:231];

    // Inner Ethernet
    for (int k = 0; k < 6; k++) begin
      bytes[74 + k] = adjacency[182 - 8 * k -: 8];
      bytes[80 + k] = source_mac[47 - 8 * k -: 8];
    end
    bytes[86] = parsed.inner_ipv6 ? 8'h86 : 8'h08;
    bytes[87] = parsed.inner_ipv6 ? 8'hDD : 8'h00;

    for (int k = 0; k < 88; k++) begin
      rewrite[703 - 8 * k -: 8] = bytes[k];
    end
    return rewrite;
  endfunction

  function automatic result_t punt_result(logic [3:0] reason);
    result_t result;
    result = '0;
    result.punt = 1'b1;
    result.reason = reason;
    return result;
  endfunction

  // Entry bits that a target keeps
  function automatic entry_t entry_mask(int target, int index);
    if (target == TARGET_SID0 || target == TARGET_SID1) begin
      return {192'h0, {64{1'b1}}};
    end
    if (target >= TARGET_ROUTE0 && target < TARGET_ROUTE0 + GROUPS) begin
      return {128'h0, {128{1'b1}}};
    end
    if (target == TARGET_ADJACENCY) begin
      return {256{1'b1}};
    end
    if (target == TARGET_LOCATOR) begin
      return {184'h0, {72{1'b1}}};
    end
    if (target == TARGET_CONFIG && index == 0) begin
      return {184'h0, 8'hFF, 1'b0, {63{1'b1}}};
    end
    if (target == TARGET_CONFIG && index == 1) begin
      return {128'h0, {128{1'b1}}};
    end
    if (target == TARGET_CONFIG && index == 2) begin
      return {{(160 - GROUPS){1'b0}}, {(96 + GROUPS){1'b1}}};
    end
    return '0;
  endfunction

  function automatic bit target_valid(int target, int index);
    if (target == TARGET_LOCATOR) begin
      return index < 16;
    end
    if (target == TARGET_CONFIG) begin
      return index < 3;
    end
    return target < TARGET_ROUTE0 + GROUPS || target == TARGET_ADJACENCY;
  endfunction

  // Shadow of the tables as software wrote them, with a log of recent commands.
  // Version v is the state after the first v commands and clears. The tables as
  // they stood before the last clear are kept, so that a packet admitted before
  // it can still be looked up. A read older than that sets stale_read.
  class gw_shadow;
    entry_t locator_table [2][SLICES][16];
    entry_t config_table [2][SLICES][3];
    entry_t sid_table [2][SLICES][2][256];
    entry_t route_table [2][SLICES][GROUPS][256];
    entry_t adjacency_table [2][SLICES][256];

    // Bank of the tables now; the other bank holds them as they were before the last clear
    int bank;
    int version;
    int clear_version;
    int oldest_version;
    bit stale_read;

    int log_version [$];
    logic [3:0] log_mask [$];
    int log_target [$];
    int log_index [$];
    entry_t log_previous [$];
    int before_log_version [$];
    logic [3:0] before_log_mask [$];
    int before_log_target [$];
    int before_log_index [$];
    entry_t before_log_previous [$];

    function new();
      version = 0;
      clear_version = 0;
      oldest_version = 0;
      stale_read = 1'b0;
      bank = 0;
      for (int b = 0; b < 2; b++) begin
        zero_bank(b, 1'b1);
      end
    endfunction

    function void zero_bank(int b, bit flops_too);
      for (int p = 0; p < SLICES; p++) begin
        for (int i = 0; i < 256; i++) begin
          sid_table[b][p][0][i] = '0;
          sid_table[b][p][1][i] = '0;
          adjacency_table[b][p][i] = '0;
          for (int g = 0; g < GROUPS; g++) begin
            route_table[b][p][g][i] = '0;
          end
        end
        for (int n = 0; n < 16; n++) begin
          locator_table[b][p][n] = flops_too ? '0 : locator_table[1 - b][p][n];
        end
        for (int n = 0; n < 3; n++) begin
          config_table[b][p][n] = flops_too ? '0 : config_table[1 - b][p][n];
        end
      end
    endfunction

    // Clear after reset (flops too) or after MBIST (SRAMs only); returns the clear's version
    function int clear(bit flops_too);
      oldest_version = (clear_version > oldest_version) ? clear_version : oldest_version;
      bank = 1 - bank;
      zero_bank(bank, flops_too);
      before_log_version = log_version;
      before_log_mask = log_mask;
      before_log_target = log_target;
      before_log_index = log_index;
      before_log_previous = log_previous;
      log_version.delete();
      log_mask.delete();
      log_target.delete();
      log_index.delete();
      log_previous.delete();
      version++;
      clear_version = version;
      return version;
    endfunction

    function entry_t stored(int b, int slice, int target, int index);
      if (target == TARGET_SID0 || target == TARGET_SID1) begin
        return sid_table[b][slice][target][index];
      end
      if (target >= TARGET_ROUTE0 && target < TARGET_ROUTE0 + GROUPS) begin
        return route_table[b][slice][target - TARGET_ROUTE0][index];
      end
      if (target == TARGET_ADJACENCY) begin
        return adjacency_table[b][slice][index];
      end
      if (target == TARGET_LOCATOR) begin
        return locator_table[b][slice][index];
      end
      return config_table[b][slice][index];
    endfunction

    function entry_t current(int slice, int target, int index);
      return stored(bank, slice, target, index);
    endfunction

    function void store(int slice, int target, int index, entry_t entry);
      if (target == TARGET_SID0 || target == TARGET_SID1) begin
        sid_table[bank][slice][target][index] = entry;
      end else if (target >= TARGET_ROUTE0 && target < TARGET_ROUTE0 + GROUPS) begin
        route_table[bank][slice][target - TARGET_ROUTE0][index] = entry;
      end else if (target == TARGET_ADJACENCY) begin
        adjacency_table[bank][slice][index] = entry;
      end else if (target == TARGET_LOCATOR) begin
        locator_table[bank][slice][index] = entry;
      end else begin
        config_table[bank][slice][index] = entry;
      end
    endfunction

    // Apply one table command; returns its version number
    function int write(int target, int index, entry_t entry, logic [3:0] mask);
      entry_t kept;
      version++;
      if (!target_valid(target, index)) begin
        return version;
      end
      kept = entry & entry_mask(target, index);
      for (int p = 0; p < SLICES; p++) begin
        if (mask[p]) begin
          log_version.push_back(version);
          log_mask.push_back(4'b0001 << p);
          log_target.push_back(target);
          log_index.push_back(index);
          log_previous.push_back(current(p, target, index));
          store(p, target, index, kept);
        end
      end
      while (log_version.size() > LOG_DEPTH) begin
        if (log_version[0] - 1 > oldest_version) begin
          oldest_version = log_version[0] - 1;
        end
        log_version.pop_front();
        log_mask.pop_front();
        log_target.pop_front();
        log_index.pop_front();
        log_previous.pop_front();
      end
      return version;
    endfunction

    // Entry as it stood at a version
    function entry_t read(int slice, int target, int index, int at_version);
      entry_t value;
      if (at_version < oldest_version) begin
        stale_read = 1'b1;
      end
      if (at_version < clear_version) begin
        value = stored(1 - bank, slice, target, index);
        for (int j = before_log_version.size() - 1; j >= 0; j--) begin
          if (before_log_version[j] <= at_version) begin
            break;
          end
          if (before_log_mask[j][slice] && before_log_target[j] == target && before_log_index[j] == index) begin
            value = before_log_previous[j];
          end
        end
        return value;
      end
      value = current(slice, target, index);
      for (int j = log_version.size() - 1; j >= 0; j--) begin
        if (log_version[j] <= at_version) begin
          break;
        end
        if (log_mask[j][slice] && log_target[j] == target && log_index[j] == index) begin
          value = log_previous[j];
        end
      end
      return value;
    endfunction

    // Lookup of a parsed window, each read at its own version
    function result_t lookup(int slice, parsed_t parsed, int locator_version, int sid_version,
                             int route_version, int adjacency_version, int rewrite_version);
      logic [15:0][71:0] locators;
      logic [127:0] groups;
      locator_match_t locator;
      sid_match_t sid;
      logic [7:0] index;
      logic [63:0] key;
      logic [127:0] entry;
      route_match_t route;
      int best_length;
      int length;
      entry_t adjacency;
      entry_t value;
      entry_t way1;
      result_t result;

      if (parsed.reason != PUNT_NONE) begin
        return punt_result(parsed.reason);
      end

      // Locators and group settings, read together
      for (int n = 0; n < 16; n++) begin
        value = read(slice, TARGET_LOCATOR, n, locator_version);
        locators[n] = value[71:0];
      end
      value = read(slice, TARGET_CONFIG, 2, locator_version);
      groups = value[127:0];
      locator = match_locator(locators, parsed.sid);
      if (!locator.hit) begin
        return punt_result(PUNT_NO_LOCATOR);
      end

      // SID ways
      index = sid_index(locator.number, locator.function_bits);
      value = read(slice, TARGET_SID0, index, sid_version);
      way1 = read(slice, TARGET_SID1, index, sid_version);
      sid = match_sid(locator, value[63:0], way1[63:0]);
      if (!sid.hit) begin
        return punt_result(PUNT_NO_SID);
      end
      if (parsed.segments_left != 8'd0) begin
        return punt_result(PUNT_SL_NONZERO);
      end
      if ((sid.behaviour == BEHAVIOUR_DT6) != parsed.inner_ipv6) begin
        return punt_result(PUNT_FAMILY);
      end

      // Route groups
      route = '0;
      best_length = -1;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_takes_part(groups, g, parsed.inner_ipv6)) begin
          length = group_length(groups, g);
          key = route_key(parsed.destination, parsed.inner_ipv6, length);
          index = route_index(g, key, sid.vrf);
          value = read(slice, TARGET_ROUTE0 + g, index, route_version);
          entry = value[127:0];
          if (route_entry_hits(entry, parsed.inner_ipv6, sid.vrf, key) && length > best_length) begin
            best_length = length;
            route.hit = 1'b1;
            route.group = 4'(g);
            route.adjacency_index = entry[49:42];
          end
        end
      end
      if (!route.hit) begin
        return punt_result(PUNT_NO_ROUTE);
      end

      // Adjacency and rewrite
      adjacency = read(slice, TARGET_ADJACENCY, route.adjacency_index, adjacency_version);
      if (!adjacency[255]) begin
        return punt_result(PUNT_NO_ADJ);
      end
      result = '0;
      result.strip = parsed.inner_offset;
      value = read(slice, TARGET_CONFIG, 0, rewrite_version);
      way1 = read(slice, TARGET_CONFIG, 1, rewrite_version);
      result.data = build_rewrite(parsed, adjacency, value[127:0], way1[127:0]);
      return result;
    endfunction

    function result_t lookup_now(int slice, window_t window, bit framed);
      return lookup(slice, parse_window(window, framed), version, version, version, version, version);
    endfunction
  endclass

endpackage
