// Gateway top-level testbench
`timescale 1ns/1ps

module ermenek_gw_tb;
  import gw_model_pkg::*;
  import gw_bench_pkg::*;

  // Register map
  localparam logic [5:0] ADDRESS_COMMAND = 6'h20;
  localparam logic [5:0] ADDRESS_STATUS = 6'h24;
  localparam logic [5:0] ADDRESS_FAIL0 = 6'h30;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam logic [1:0] HTRANS_IDLE = 2'd0;
  localparam logic [1:0] HTRANS_BUSY = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ = 2'd3;
  localparam int LATENCY = 15;
  localparam int LATENCY_LIMIT = 17;
  localparam int CLEAR_CYCLES = 256;
  localparam int BUFFER_CHECK_CYCLES = 128;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int MARCH_CYCLES = 5120;
  localparam int STOP_DELAY_LIMIT = 100;
  localparam int FORWARD_PERCENT = 60;
  localparam int CLOSING_RESULTS = 6400;

  // Run settings
  string test_name;
  int seed;
  real core_period;
  real hclk_period;
  real hclk_phase;
  longint watchdog_cycles;
  int errors;

  // Ports
  logic core_clk;
  logic hclk;
  logic scan_clk;
  logic core_rst_n;
  logic ahb_hresetn;
  logic hdr_valid [4];
  logic hdr_last [4];
  logic [511:0] hdr_data [4];
  logic hdr_ready [4];
  logic rw_valid [4];
  logic [703:0] rw_data [4];
  logic rw_punt [4];
  logic [3:0] rw_reason [4];
  logic [7:0] rw_strip [4];
  logic rw_ready [4];
  logic [599:0] pass_in;
  logic [599:0] pass_out;
  logic ahb_hsel;
  logic [5:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic mbist_mode;
  logic test_mode;
  logic scan_en;
  logic [59:0] scan_in;
  logic [59:0] scan_out;

  ermenek_gw dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_last(hdr_last[0]),
    .hdr0_data(hdr_data[0]),
    .hdr0_ready(hdr_ready[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_last(hdr_last[1]),
    .hdr1_data(hdr_data[1]),
    .hdr1_ready(hdr_ready[1]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_last(hdr_last[2]),
    .hdr2_data(hdr_data[2]),
    .hdr2_ready(hdr_ready[2]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_last(hdr_last[3]),
    .hdr3_data(hdr_data[3]),
    .hdr3_ready(hdr_ready[3]),
    .rw0_valid(rw_valid[0]),
    .rw0_data(rw_data[0]),
    .rw0_punt(rw_punt[0]),
    .rw0_reason(rw_reason[0]),
    .rw0_strip(rw_strip[0]),
    .rw0_ready(rw_ready[0]),
    .rw1_valid(rw_valid[1]),
    .rw1_data(rw_data[1]),
    .rw1_punt(rw_punt[1]),
    .rw1_reason(rw_reason[1]),
    .rw1_strip(rw_strip[1]),
    .rw1_ready(rw_ready[1]),
    .rw2_valid(rw_valid[2]),
    .rw2_data(rw_data[2]),
    .rw2_punt(rw_punt[2]),
    .rw2_reason(rw_reason[2]),
    .rw2_strip(rw_strip[2]),
    .rw2_ready(rw_ready[2]),
    .rw3_valid(rw_valid[3]),
    .rw3_data(rw_data[3]),
    .rw3_punt(rw_punt[3]),
    .rw3_reason(rw_reason[3]),
    .rw3_strip(rw_strip[3]),
    .rw3_ready(rw_ready[3]),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shared state
  gw_shadow shadow;
  table_plan plan;
  random_stream main_rng;
  random_stream pass_rng;
  random_stream ready_rng;
  random_stream traffic_rng [4];
  longint core_cycle;
  longint hclk_cycle;

  // Command history by version
  longint issue_cycle [int];
  int command_target [int];
  int command_index [int];
  entry_t command_entry [int];
  logic [3:0] command_mask [int];
  int ended_version;
  bit status_trusted;

  // Staging as written
  logic [31:0] stage_written [8];
  logic [31:0] command_written;
  bit command_known;

  // Run setup
  initial begin
    errors = 0;
    test_name = "workload";
    seed = 1;
    core_period = 0.7407;
    hclk_period = 2.0;
    watchdog_cycles = 400000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    shadow = new();
    plan = new();
    main_rng = new(seed);
    pass_rng = new(seed + 1000);
    ready_rng = new(seed + 2000);
    for (int p = 0; p < 4; p++) begin
      traffic_rng[p] = new(seed + 3000 + p);
    end
    hclk_phase = real'(main_rng.below(2000)) / 1000.0;
    $display("BENCH run %s seed %0d core_clk %0.4f ns hclk %0.1f ns phase %0.3f ns", test_name, seed, core_period,
             hclk_period, hclk_phase);
  end

  // Clocks
  initial begin
    core_clk = 1'b0;
    #(0.1);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(0.2);
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0) hclk = ~hclk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(5.0) scan_clk = ~scan_clk;
    end
  end

  // Test pins stay in functional mode
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    core_rst_n = 1'b0;
  end

  // Report a mismatch
  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR core cycle %0d: %s", core_cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("testbench stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Stop a run that hangs
  initial begin
    #(1.0);
    forever begin
      @(posedge core_clk);
      if (core_cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d core cycles in run %s", core_cycle, test_name);
        $error("watchdog");
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: headers, results and the pass-through bus
  // ---------------------------------------------------------------------------

  typedef struct packed {
    window_t window;
    logic framed;
    logic timed;
    logic bounded;
    logic deferred;
    logic before_clear;
    longint edge0;
    int version_low;
    int version_cap;
  } expect_t;

  bit traffic_on [4];
  int punt_percent;
  int framing_percent;
  int gap_percent;
  int ready_percent [4];
  bit ready_always;
  bit latency_check;
  window_t directed_window [4][$];
  int directed_beats [4][$];

  window_t send_window [4];
  int send_beats [4];
  int send_beat [4];
  bit sending [4];
  logic [511:0] spare_beat [4];

  expect_t expected [4][$];
  longint first_valid [4];
  bit held [4];
  logic [703:0] held_data [4];
  logic held_punt [4];
  logic [3:0] held_reason [4];
  logic [7:0] held_strip [4];
  int floor_version [4][5];

  bit input_backlog [4];
  int idle_cycles [4];
  int windows_sent [4];
  int results_taken [4];
  int results_forwarded [4];
  int results_punted [4];
  int reason_seen [16];
  int ambiguous_packets;
  localparam int OFFSET_SPAN = 24;
  int offset_seen [2 * OFFSET_SPAN];
  int deferred_windows;
  int latency_max;
  int latency_min;
  longint interval_first [4];
  longint interval_last [4];
  int interval_count [4];
  int interval_skip;

  logic [599:0] pass_history [4];
  int pass_count;

  longint core_reset_cycle;
  bit flush_request;
  bit intake_closed;
  bit clear_watch [4];
  longint clear_from;
  int clear_beats [4];
  bit buffer_watch [4];
  int buffer_checks;
  int reset_beat_seen [5];

  // Outcome of one window under the shadow tables, with every allowed ordering of open commands
  function automatic int last_issued_by(longint cycle);
    int version;
    version = shadow.version;
    while (version > shadow.oldest_version && issue_cycle.exists(version) && issue_cycle[version] > cycle) begin
      version--;
    end
    return version;
  endfunction

  function automatic string describe(logic punt, logic [3:0] reason, logic [7:0] strip, logic [703:0] data);
    return $sformatf("punt %0d reason %0d strip %0d data %h", punt, reason, strip, data);
  endfunction

  function automatic void check_result(int p, expect_t item, longint shown, logic punt, logic [3:0] reason,
                                       logic [7:0] strip, logic [703:0] data);
    parsed_t parsed;
    result_t candidate;
    int low;
    int high;
    int high_rewrite;
    int lowest [5];
    int first [5];
    bit matched;
    bit ambiguous;

    parsed = parse_window(item.window, item.framed);
    low = item.version_low;
    if (!item.before_clear && low < shadow.clear_version) begin
      low = shadow.clear_version;
    end
    high = item.deferred ? last_issued_by(shown) : last_issued_by(item.edge0 + LATENCY_LIMIT + 1);
    high_rewrite = last_issued_by(shown);
    high = (high > item.version_cap) ? item.version_cap : high;
    high_rewrite = (high_rewrite > item.version_cap) ? item.version_cap : high_rewrite;
    if (high < low) begin
      high = low;
    end
    if (high_rewrite < high) begin
      high_rewrite = high;
    end
    for (int s = 0; s < 5; s++) begin
      first[s] = (floor_version[p][s] > low) ? floor_version[p][s] : low;
      lowest[s] = high_rewrite + 1;
    end
    matched = 1'b0;
    ambiguous = (high_rewrite > first[0]) && parsed.reason == PUNT_NONE;
    if (ambiguous) begin
      ambiguous_packets++;
      for (int v = first[0] + 1; v <= high_rewrite; v++) begin
        if (issue_cycle.exists(v) && issue_cycle[v] - item.edge0 >= -OFFSET_SPAN &&
            issue_cycle[v] - item.edge0 < OFFSET_SPAN) begin
          offset_seen[issue_cycle[v] - item.edge0 + OFFSET_SPAN]++;
        end
      end
    end

    // A parse punt reads no table
    if (parsed.reason != PUNT_NONE) begin
      first[0] = high;
      first[1] = high;
      first[2] = high;
      first[3] = high;
      first[4] = high;
      high_rewrite = high;
    end

    // Every monotone choice of versions for the five reads
    for (int a = first[0]; a <= high; a++) begin
      for (int b = (a > first[1] ? a : first[1]); b <= high; b++) begin
        for (int c = (b > first[2] ? b : first[2]); c <= high; c++) begin
          for (int d = (c > first[3] ? c : first[3]); d <= high; d++) begin
            for (int e = (d > first[4] ? d : first[4]); e <= high_rewrite; e++) begin
              candidate = shadow.lookup(p, parsed, a, b, c, d, e);
              if (candidate.punt === punt && candidate.reason === reason && candidate.strip === strip &&
                  candidate.data === data) begin
                matched = 1'b1;
                lowest[0] = (a < lowest[0]) ? a : lowest[0];
                lowest[1] = (b < lowest[1]) ? b : lowest[1];
                lowest[2] = (c < lowest[2]) ? c : lowest[2];
                lowest[3] = (d < lowest[3]) ? d : lowest[3];
                lowest[4] = (e < lowest[4]) ? e : lowest[4];
              end
            end
          end
        end
      end
    end
    if (shadow.stale_read) begin
      fail("model read a table version older than its log");
      shadow.stale_read = 1'b0;
    end

    if (!matched) begin
      candidate = shadow.lookup(p, parsed, high, high, high, high, high_rewrite);
      fail($sformatf("pipe %0d result %0d (edge 0 at %0d, versions %0d..%0d): seen %s", p, results_taken[p],
                     item.edge0, first[0], high_rewrite, describe(punt, reason, strip, data)));
      $display("  expected       %s", describe(candidate.punt, candidate.reason, candidate.strip, candidate.data));
      $display("  window         %h", item.window);
      return;
    end
    for (int s = 0; s < 5; s++) begin
      if (parsed.reason == PUNT_NONE && lowest[s] > floor_version[p][s]) begin
        floor_version[p][s] = lowest[s];
      end
    end
  endfunction

  // Next window for a pipe: a directed one first, else generated traffic
  function automatic void load_window(int p);
    window_t window;
    int beats;
    random_stream rng;
    rng = traffic_rng[p];
    if (directed_window[p].size() > 0) begin
      window = directed_window[p].pop_front();
      beats = directed_beats[p].pop_front();
    end else if (traffic_on[p]) begin
      beats = 3;
      if (rng.chance(punt_percent)) begin
        window = rng.bits1536();
        if (rng.chance(50)) begin
          window = put_half(window, 12, 16'h86DD);
          window = put_byte(window, 14, 8'h60);
          window = put_byte(window, 20, rng.chance(50) ? 8'd4 : 8'd41);
        end
      end else begin
        window = plan.forward_window(rng);
      end
      if (rng.chance(framing_percent)) begin
        beats = rng.chance(50) ? 1 + rng.below(2) : 4 + rng.below(2);
      end
    end else begin
      return;
    end
    send_window[p] = window;
    send_beats[p] = beats;
    send_beat[p] = 0;
    sending[p] = 1'b1;
  endfunction

  function automatic void push_expect(int p, bit framed, bit timed);
    expect_t item;
    item.window = send_window[p];
    item.framed = framed;
    item.timed = timed;
    // Bound only windows that arrive at the pipe's rate; a window behind a
    // faster short window may take longer, as the interface specification allows.
    item.bounded = timed;
    item.deferred = 1'b0;
    item.before_clear = 1'b0;
    item.version_cap = 32'h7FFF_FFFF;
    item.edge0 = core_cycle;
    item.version_low = ended_version;
    expected[p].push_back(item);
    windows_sent[p]++;
    if (intake_closed) begin
      fail($sformatf("pipe %0d took a window while mbist_mode was high", p));
    end
    if (clear_watch[p]) begin
      clear_watch[p] = 1'b0;
      $display("BENCH pipe %0d took its first window %0d cycles after a clear began", p, core_cycle - clear_from);
      if (core_cycle - clear_from < CLEAR_CYCLES) begin
        fail($sformatf("pipe %0d took a window %0d cycles after a clear began", p, core_cycle - clear_from));
      end
    end
  endfunction

  function automatic void flush_pipes();
    for (int p = 0; p < 4; p++) begin
      if (sending[p]) begin
        reset_beat_seen[send_beat[p]]++;
      end
      expected[p].delete();
      directed_window[p].delete();
      directed_beats[p].delete();
      sending[p] = 1'b0;
      held[p] = 1'b0;
      first_valid[p] = -1;
    end
  endfunction

  initial begin
    core_cycle = 0;
    pass_count = 0;
    flush_request = 1'b0;
    core_reset_cycle = 0;
    clear_from = 0;
    punt_percent = 0;
    framing_percent = 0;
    gap_percent = 0;
    ready_always = 1'b1;
    latency_check = 1'b1;
    ambiguous_packets = 0;
    deferred_windows = 0;
    latency_max = 0;
    latency_min = 1000;
    interval_skip = 20;
    buffer_checks = 0;
    ended_version = 0;
    status_trusted = 1'b1;
    command_known = 1'b0;
    pass_in = '0;
    for (int k = 0; k < 16; k++) begin
      reason_seen[k] = 0;
    end
    for (int k = 0; k < 5; k++) begin
      reset_beat_seen[k] = 0;
    end
    for (int k = 0; k < 2 * OFFSET_SPAN; k++) begin
      offset_seen[k] = 0;
    end
    intake_closed = 1'b0;
    for (int k = 0; k < 8; k++) begin
      stage_written[k] = '0;
    end
    for (int p = 0; p < 4; p++) begin
      hdr_valid[p] = 1'b0;
      hdr_last[p] = 1'b0;
      hdr_data[p] = '0;
      rw_ready[p] = 1'b1;
      traffic_on[p] = 1'b0;
      ready_percent[p] = 100;
      sending[p] = 1'b0;
      held[p] = 1'b0;
      first_valid[p] = -1;
      windows_sent[p] = 0;
      results_taken[p] = 0;
      results_forwarded[p] = 0;
      results_punted[p] = 0;
      interval_count[p] = 0;
      clear_watch[p] = 1'b0;
      clear_beats[p] = 0;
      buffer_watch[p] = 1'b0;
      input_backlog[p] = 1'b1;
      idle_cycles[p] = 0;
      for (int s = 0; s < 5; s++) begin
        floor_version[p][s] = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;

    // Check that pass_out repeats pass_in of three cycles before
    if (pass_count >= 4 && pass_out !== pass_history[3]) begin
      fail($sformatf("pass_out %h, expected %h", pass_out, pass_history[3]));
    end
    for (int k = 3; k > 0; k--) begin
      pass_history[k] = pass_history[k - 1];
    end
    pass_history[0] = {pass_rng.next64(), pass_rng.next64(), pass_rng.next64(), pass_rng.next64(),
                       pass_rng.next64(), pass_rng.next64(), pass_rng.next64(), pass_rng.next64(),
                       pass_rng.next64(), pass_rng.next64()};
    pass_in <= pass_history[0];
    pass_count++;

    // Drop what was admitted in a core reset, and check that the ports close
    if (flush_request) begin
      flush_request = 1'b0;
      flush_pipes();
    end
    if (!core_rst_n && core_cycle - core_reset_cycle >= 8) begin
      for (int p = 0; p < 4; p++) begin
        if (hdr_ready[p] !== 1'b0) begin
          fail($sformatf("hdr%0d_ready is %b in core reset", p, hdr_ready[p]));
        end
        if (rw_valid[p] !== 1'b0) begin
          fail($sformatf("rw%0d_valid is %b in core reset", p, rw_valid[p]));
        end
      end
    end

    for (int p = 0; p < 4; p++) begin
      // Record a beat taken in the last cycle
      if (core_rst_n && hdr_valid[p] && hdr_ready[p] === 1'b1) begin
        clear_beats[p]++;
        if (send_beat[p] == 2 && send_beats[p] > 3) begin
          push_expect(p, 1'b0, 1'b0);
        end
        if (send_beat[p] == send_beats[p] - 1) begin
          if (send_beats[p] <= 3) begin
            push_expect(p, send_beats[p] == 3, send_beats[p] == 3 && !input_backlog[p]);
          end
          if (send_beats[p] < 3) begin
            input_backlog[p] = 1'b1;
          end
          sending[p] = 1'b0;
        end else begin
          send_beat[p]++;
        end
      end

      // Check that the port buffer filled while the slice cleared its tables
      if (buffer_watch[p] && core_cycle - clear_from >= BUFFER_CHECK_CYCLES) begin
        buffer_watch[p] = 1'b0;
        if (core_rst_n && hdr_valid[p] && hdr_ready[p] !== 1'b1) begin
          buffer_checks++;
          if (clear_beats[p] != 2) begin
            fail($sformatf("pipe %0d took %0d beats during the clear after a core reset, not two", p,
                           clear_beats[p]));
          end
        end
      end

      // Beats wait in the port buffer after a stall or a short window, until the pipe idles for two cycles
      if (hdr_valid[p] && hdr_ready[p] !== 1'b1) begin
        input_backlog[p] = 1'b1;
      end
      if (hdr_valid[p]) begin
        idle_cycles[p] = 0;
      end else begin
        idle_cycles[p]++;
        if (idle_cycles[p] >= 2) begin
          input_backlog[p] = 1'b0;
        end
      end

      // Check a result offered in the last cycle
      if (core_rst_n && core_cycle - core_reset_cycle > 8 && $isunknown(hdr_ready[p])) begin
        fail($sformatf("hdr%0d_ready is unknown", p));
      end
      if (core_rst_n && core_cycle - core_reset_cycle > 8) begin
        if (rw_valid[p] === 1'b1) begin
          if (expected[p].size() == 0) begin
            fail($sformatf("rw%0d_valid with no window outstanding", p));
          end else begin
            if (first_valid[p] < 0) begin
              first_valid[p] = core_cycle;
            end
            if (held[p] && (rw_data[p] !== held_data[p] || rw_punt[p] !== held_punt[p] ||
                            rw_reason[p] !== held_reason[p] || rw_strip[p] !== held_strip[p])) begin
              fail($sformatf("rw%0d result changed before it was taken", p));
            end
            if (rw_ready[p]) begin
              take_result(p);
            end else begin
              held[p] = 1'b1;
              held_data[p] = rw_data[p];
              held_punt[p] = rw_punt[p];
              held_reason[p] = rw_reason[p];
              held_strip[p] = rw_strip[p];
            end
          end
        end else begin
          if (rw_valid[p] !== 1'b0) begin
            fail($sformatf("rw%0d_valid is %b", p, rw_valid[p]));
          end
          if (held[p]) begin
            fail($sformatf("rw%0d_valid fell before its result was taken", p));
            held[p] = 1'b0;
          end
        end
      end

      // Offer the next beat; a beat stays offered until it is taken
      if (!sending[p] && core_rst_n) begin
        load_window(p);
        spare_beat[p] = {traffic_rng[p].bits128(), traffic_rng[p].bits128(), traffic_rng[p].bits128(),
                         traffic_rng[p].bits128()};
      end
      if (!core_rst_n || !sending[p]) begin
        hdr_valid[p] <= 1'b0;
        hdr_last[p] <= 1'b0;
      end else if (hdr_valid[p] && hdr_ready[p] !== 1'b1) begin
        hdr_valid[p] <= 1'b1;
      end else if (gap_percent > 0 && traffic_rng[p].chance(gap_percent)) begin
        hdr_valid[p] <= 1'b0;
      end else begin
        hdr_valid[p] <= 1'b1;
        hdr_last[p] <= (send_beat[p] == send_beats[p] - 1);
        hdr_data[p] <= (send_beat[p] < 3) ? send_window[p][1535 - 512 * send_beat[p] -: 512] : spare_beat[p];
      end

      // Drive rw_ready
      if (ready_percent[p] >= 100) begin
        rw_ready[p] <= 1'b1;
      end else begin
        rw_ready[p] <= ready_rng.chance(ready_percent[p]);
      end
    end
  end

  function automatic void take_result(int p);
    expect_t item;
    int latency;
    item = expected[p].pop_front();
    check_result(p, item, first_valid[p], rw_punt[p], rw_reason[p], rw_strip[p], rw_data[p]);
    latency = int'(first_valid[p] - 1 - item.edge0);
    if (item.timed && ready_always) begin
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (latency_check && latency != LATENCY) begin
        fail($sformatf("pipe %0d result %0d latency %0d cycles, the specification gives %0d", p, results_taken[p],
                       latency, LATENCY));
      end
    end
    if (latency > LATENCY_LIMIT && item.bounded && ready_always) begin
      fail($sformatf("pipe %0d latency %0d above the limit %0d", p, latency, LATENCY_LIMIT));
    end
    results_taken[p]++;
    if (rw_punt[p]) begin
      results_punted[p]++;
    end else begin
      results_forwarded[p]++;
    end
    reason_seen[rw_reason[p]]++;
    if (results_taken[p] > interval_skip) begin
      if (interval_count[p] == 0) begin
        interval_first[p] = core_cycle;
      end
      interval_last[p] = core_cycle;
      interval_count[p]++;
    end
    held[p] = 1'b0;
    first_valid[p] = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master and the bus around the target
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] trans;
    logic select;
    logic write;
    logic [5:0] address;
    logic [2:0] size;
    logic [31:0] data;
    logic [3:0] other_waits;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int ahb_queue_id [$];
  int ahb_next_id;
  bit ahb_done [int];
  bit ahb_error [int];
  bit ahb_aborted [int];
  logic [31:0] ahb_rdata [int];
  int ahb_waits [int];
  longint ahb_data_start [int];
  longint ahb_data_start_hclk [int];
  longint ahb_data_end [int];
  longint ahb_data_end_hclk [int];
  int ahb_snapshot [int];
  bit ahb_snapshot_trusted [int];

  bit address_active;
  int address_id;
  ahb_request_t address_request;
  int address_snapshot;
  bit data_active;
  int data_id;
  ahb_request_t data_request;
  int data_waits;
  bit data_error_first;
  int other_waits_left;
  bit bus_owner_target;
  bit bus_other_ready;
  int ahb_reset_request;
  int ahb_reset_left;
  bit ahb_in_reset;
  longint ahb_reset_release_cycle;
  longint last_command_hclk;

  // STATUS busy across AHB-Lite resets
  bit busy_watch;
  bit busy_low_seen;
  int busy_breaks;
  int status_extra;
  string busy_trace;
  string busy_break_text;

  // Reset after a chosen transfer, and the phase of its end
  int ahb_reset_after;
  int ahb_reset_delay;
  int ahb_reset_countdown;
  int ahb_reset_after_phase;
  int ahb_reset_length;
  longint ahb_reset_start_cycle;
  realtime core_rise_time;
  realtime core_rise_period;

  assign ahb_hready = bus_owner_target ? ahb_hreadyout : bus_other_ready;

  initial begin
    ahb_next_id = 0;
    address_active = 1'b0;
    data_active = 1'b0;
    bus_owner_target = 1'b0;
    bus_other_ready = 1'b1;
    ahb_reset_request = 0;
    ahb_reset_left = 2 * AHB_RESET_CYCLES;
    ahb_in_reset = 1'b1;
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    hclk_cycle = 0;
    last_command_hclk = -100;
    ahb_reset_after = -1;
    ahb_reset_delay = 0;
    ahb_reset_countdown = 0;
    ahb_reset_length = AHB_RESET_CYCLES;
    busy_watch = 1'b0;
    busy_low_seen = 1'b0;
    busy_breaks = 0;
    status_extra = 0;
    busy_trace = "";
    busy_break_text = "";
    core_rise_time = 0.0;
    core_rise_period = 1.0;
  end

  // Track core_clk rises for the phase of hclk edges
  always @(posedge core_clk) begin
    core_rise_period = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  // Time from the last core_clk rise to a time at or after it, in ps
  function automatic int core_phase_ps(realtime at);
    realtime offset;
    offset = at - core_rise_time;

    // A core_clk rise at this same time may not have been counted yet, so a whole period counts as 0
    while (offset > core_rise_period - 0.0005) begin
      offset -= core_rise_period;
    end
    return int'(offset * 1000.0);
  endfunction

  function automatic int ahb_push(logic [1:0] trans, bit select, bit write, logic [5:0] address, logic [2:0] size,
                                  logic [31:0] data, int other_waits);
    ahb_request_t request;
    int id;
    request.trans = trans;
    request.select = select;
    request.write = write;
    request.address = address;
    request.size = size;
    request.data = data;
    request.other_waits = 4'(other_waits);
    id = ahb_next_id;
    ahb_next_id++;
    ahb_done[id] = 1'b0;
    ahb_aborted[id] = 1'b0;
    ahb_error[id] = 1'b0;
    ahb_queue.push_back(request);
    ahb_queue_id.push_back(id);
    return id;
  endfunction

  function automatic void drive_address();
    if (ahb_queue.size() > 0) begin
      address_active = 1'b1;
      address_request = ahb_queue.pop_front();
      address_id = ahb_queue_id.pop_front();
      address_snapshot = shadow.version;
      ahb_snapshot[address_id] = shadow.version;
      ahb_snapshot_trusted[address_id] = status_trusted;
      ahb_hsel <= address_request.select;
      ahb_haddr <= address_request.address;
      ahb_htrans <= address_request.trans;
      ahb_hwrite <= address_request.write;
      ahb_hsize <= address_request.size;
    end else begin
      address_active = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      ahb_haddr <= 6'(main_rng.next64());
      ahb_hwrite <= main_rng.chance(50);
      ahb_hsize <= 3'd2;
    end
  endfunction

  // Drop what is still queued, as a master does in reset
  function automatic void drop_queued();
    foreach (ahb_queue_id[k]) begin
      ahb_aborted[ahb_queue_id[k]] = 1'b1;
      ahb_done[ahb_queue_id[k]] = 1'b1;
    end
    ahb_queue.delete();
    ahb_queue_id.delete();
  endfunction

  function automatic void abort_transfers();
    if (data_active) begin
      ahb_aborted[data_id] = 1'b1;
      ahb_done[data_id] = 1'b1;
    end
    if (address_active) begin
      ahb_aborted[address_id] = 1'b1;
      ahb_done[address_id] = 1'b1;
    end
    data_active = 1'b0;
    address_active = 1'b0;
    bus_owner_target <= 1'b0;
    bus_other_ready <= 1'b1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
  endfunction

  // Drive ahb_hresetn low after this edge until the given number of edges have sampled it
  function automatic void begin_ahb_reset(int cycles);
    ahb_hresetn <= 1'b0;
    ahb_in_reset = 1'b1;
    ahb_reset_left = cycles;
    ahb_reset_start_cycle = hclk_cycle;
    status_trusted = 1'b0;
    if (busy_watch) begin
      busy_trace = {busy_trace, "R"};
    end
    abort_transfers();
  endfunction

  // A transfer has ended on the bus
  function automatic void complete_transfer();
    bit error;
    logic [31:0] rdata;
    int word;
    error = 1'b0;
    rdata = '0;
    if (data_request.select) begin
      error = ahb_hresp;
      rdata = ahb_hrdata;
      if (error && !data_error_first) begin
        fail($sformatf("ERROR response to address %h lasted one cycle", data_request.address));
      end
      if (!error && data_error_first) begin
        fail($sformatf("ERROR response to address %h ended with OKAY", data_request.address));
      end
      if (data_request.trans < HTRANS_NONSEQ && (error || data_waits != 0)) begin
        fail($sformatf("IDLE or BUSY transfer got %0d waits and response %0d", data_waits, error));
      end
      if (!data_request.write && data_request.trans >= HTRANS_NONSEQ && !error && data_waits != 0) begin
        fail($sformatf("read of %h waited %0d cycles", data_request.address, data_waits));
      end
    end
    ahb_error[data_id] = error;
    ahb_rdata[data_id] = rdata;
    ahb_waits[data_id] = data_waits;
    ahb_data_end[data_id] = core_cycle;
    ahb_data_end_hclk[data_id] = hclk_cycle;
    ahb_done[data_id] = 1'b1;
    if (!data_request.select || data_request.trans < HTRANS_NONSEQ || error) begin
      return;
    end
    if (busy_watch) begin
      watch_busy(rdata, data_waits);
    end

    // Track staging and commands
    word = int'(data_request.address[5:2]);
    if (data_request.write && data_request.address <= ADDRESS_COMMAND) begin
      if (ahb_snapshot_trusted[data_id] && status_trusted && ahb_snapshot[data_id] > ended_version) begin
        ended_version = ahb_snapshot[data_id];
      end
      if (ahb_data_start_hclk[data_id] - last_command_hclk <= 2 && data_waits == 0) begin
        fail($sformatf("write to %h right after COMMAND did not wait", data_request.address));
      end
    end
    if (data_request.write && data_request.address < ADDRESS_COMMAND) begin
      stage_written[word] = data_request.data;
    end
    if (data_request.write && data_request.address == ADDRESS_COMMAND) begin
      command_written = data_request.data;
      command_known = 1'b1;
      last_command_hclk = hclk_cycle;
      start_command(data_request.data, ahb_data_start[data_id]);
    end
    if (!data_request.write && data_request.address == ADDRESS_STATUS && !rdata[STATUS_BUSY] &&
        ahb_snapshot_trusted[data_id] && status_trusted && ahb_snapshot[data_id] > ended_version) begin
      ended_version = ahb_snapshot[data_id];
    end
  endfunction

  // Busy falls once for each COMMAND write, and a write after a busy-0 read must not wait
  function automatic void watch_busy(logic [31:0] rdata, int waits);
    byte mark;
    if (!data_request.write && data_request.address == ADDRESS_STATUS) begin
      mark = (rdata[STATUS_BUSY] === 1'b0) ? "0" : "1";
      if (mark == "1" && busy_low_seen) begin
        busy_breaks++;
        busy_break_text = $sformatf("STATUS %h at hclk cycle %0d after a busy-0 read with no COMMAND write between",
                                    rdata, hclk_cycle);
      end
      if (mark == "0") begin
        busy_low_seen = 1'b1;
      end
      if ((rdata & ~32'h1) !== 32'h0) begin
        status_extra++;
      end
      if (busy_trace.len() == 0 || busy_trace[busy_trace.len() - 1] != mark) begin
        busy_trace = $sformatf("%s%c", busy_trace, mark);
      end
    end else if (data_request.write && data_request.address <= ADDRESS_COMMAND) begin
      if (busy_low_seen && waits != 0) begin
        busy_breaks++;
        busy_break_text = $sformatf("write to %h waited %0d cycles after a busy-0 read", data_request.address,
                                    waits);
      end
      if (data_request.address == ADDRESS_COMMAND) begin
        busy_low_seen = 1'b0;
        busy_trace = {busy_trace, "C"};
      end
    end
  endfunction

  // A COMMAND write has been taken
  int mbist_commands;
  longint mbist_command_cycle;

  function automatic void start_command(logic [31:0] word, longint cycle);
    entry_t entry;
    int version;
    if (word[16]) begin
      mbist_commands++;
      mbist_command_cycle = cycle;
      return;
    end
    for (int k = 0; k < 8; k++) begin
      entry[32 * k +: 32] = stage_written[k];
    end
    if ($isunknown(entry & entry_mask(int'(word[11:8]), int'(word[7:0])))) begin
      fail($sformatf("COMMAND %h would write unknown staged bits %h", word, entry));
    end
    version = shadow.write(int'(word[11:8]), int'(word[7:0]), entry, word[15:12]);
    issue_cycle[version] = cycle;
    command_target[version] = int'(word[11:8]);
    command_index[version] = int'(word[7:0]);
    command_entry[version] = entry;
    command_mask[version] = word[15:12];
  endfunction

  always @(posedge hclk) begin
    hclk_cycle++;

    // Count down to a reset that follows a chosen transfer
    if (ahb_reset_countdown > 0) begin
      ahb_reset_countdown--;
      if (ahb_reset_countdown == 0) begin
        ahb_reset_request = ahb_reset_length;
      end
    end

    if (ahb_reset_left > 0) begin
      ahb_reset_left--;
      if (ahb_reset_left == 0) begin
        ahb_hresetn <= 1'b1;
        ahb_in_reset = 1'b0;
        ahb_reset_release_cycle = hclk_cycle;
        drive_address();
      end
    end else if (ahb_reset_request > 0) begin
      begin_ahb_reset(ahb_reset_request);
      ahb_reset_request = 0;
    end else if ($isunknown(ahb_hready)) begin
      fail($sformatf("ahb_hreadyout is unknown, hresp %b", ahb_hresp));
    end else if (ahb_hready && data_active && data_id == ahb_reset_after && ahb_reset_delay == 0) begin
      // End the chosen transfer and reset from this edge, so that the next edge samples it low
      complete_transfer();
      data_active = 1'b0;
      ahb_reset_after = -1;
      ahb_reset_after_phase = core_phase_ps($realtime);
      begin_ahb_reset(ahb_reset_length);
    end else if (ahb_hready) begin
      if (data_active) begin
        complete_transfer();
        if (data_id == ahb_reset_after) begin
          ahb_reset_after = -1;
          ahb_reset_after_phase = core_phase_ps($realtime);
          ahb_reset_countdown = ahb_reset_delay;
        end
      end
      data_active = address_active;
      data_id = address_id;
      data_request = address_request;
      data_waits = 0;
      data_error_first = 1'b0;
      if (data_active) begin
        ahb_data_start[data_id] = core_cycle;
        ahb_data_start_hclk[data_id] = hclk_cycle;
        ahb_hwdata <= data_request.write ? data_request.data : 32'(main_rng.next64());
        bus_owner_target <= data_request.select;
        other_waits_left = int'(data_request.other_waits);
        bus_other_ready <= data_request.select || data_request.other_waits == 0;
      end else begin
        bus_owner_target <= 1'b0;
        bus_other_ready <= 1'b1;
        ahb_hwdata <= 32'(main_rng.next64());
      end
      drive_address();
    end else begin
      data_waits++;
      if (data_request.select) begin
        if (ahb_hresp === 1'b1) begin
          data_error_first = 1'b1;
        end else if (data_error_first) begin
          fail("ERROR response changed to OKAY in its first cycle");
        end
      end else begin
        other_waits_left--;
        bus_other_ready <= (other_waits_left <= 0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic ahb_wait(int id);
    while (!ahb_done[id]) begin
      @(posedge hclk);
    end
  endtask

  task automatic ahb_write(logic [5:0] address, logic [31:0] data);
    int id;
    id = ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, address, 3'd2, data, 0);
    ahb_wait(id);
    if (ahb_error[id] || ahb_aborted[id]) begin
      fail($sformatf("write of %h to %h ended with error %0d aborted %0d", data, address, ahb_error[id],
                     ahb_aborted[id]));
    end
  endtask

  task automatic ahb_read(logic [5:0] address, output logic [31:0] data);
    int id;
    id = ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, address, 3'd2, 32'h0, 0);
    ahb_wait(id);
    data = ahb_rdata[id];
    if (ahb_error[id] || ahb_aborted[id]) begin
      fail($sformatf("read of %h ended with error %0d aborted %0d", address, ahb_error[id], ahb_aborted[id]));
    end
  endtask

  task automatic ahb_check(logic [5:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, value));
    end
  endtask

  task automatic ahb_expect_error(bit write, logic [5:0] address, logic [2:0] size, string what);
    int id;
    id = ahb_push(HTRANS_NONSEQ, 1'b1, write, address, size, 32'(main_rng.next64()), 0);
    ahb_wait(id);
    if (!ahb_error[id]) begin
      fail($sformatf("%s: %s of %h size %0d got OKAY, expected ERROR", what, write ? "write" : "read", address,
                     size));
    end
  endtask

  // Queue the STAGE words and the COMMAND of one table write; returns the COMMAND's transfer
  function automatic int push_table_write(int target, int index, entry_t entry, logic [3:0] mask);
    int words;
    words = stage_words(target, index);
    for (int k = 0; k < words; k++) begin
      void'(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, 6'(4 * k), 3'd2, entry[32 * k +: 32], 0));
    end
    return ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2,
                    {15'h0, 1'b0, mask, 4'(target), 8'(index)}, 0);
  endfunction

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDRESS_STATUS, status);
  endtask

  // Read STATUS until busy is low
  task automatic wait_not_busy(int limit_cycles);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    status = 32'h1;
    while (status[STATUS_BUSY] === 1'b1 || $isunknown(status[STATUS_BUSY])) begin
      read_status(status);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("STATUS busy still high after %0d core cycles", limit_cycles));
        return;
      end
    end
  endtask

  task automatic write_table(int target, int index, entry_t entry, logic [3:0] mask);
    ahb_wait(push_table_write(target, index, entry, mask));
  endtask

  // Write every entry of a plan back to back and wait for the last command
  task automatic load_plan(bit srams_only);
    int last;
    last = -1;
    foreach (plan.writes[w]) begin
      if (!srams_only || plan.writes[w].target < TARGET_LOCATOR) begin
        last = push_table_write(int'(plan.writes[w].target), int'(plan.writes[w].index), plan.writes[w].entry,
                                4'hF);
      end
    end
    if (last >= 0) begin
      ahb_wait(last);
    end
    wait_not_busy(5000);
  endtask

  // Commands whose end is not certain after an AHB-Lite reset are taken as ended once this returns
  task automatic settle_commands();
    wait_core(200);
    ended_version = shadow.version;
    status_trusted = 1'b1;
  endtask

  task automatic ahb_reset_pulse();
    ahb_reset_request = AHB_RESET_CYCLES;
    while (ahb_reset_request != 0 || ahb_reset_left != 0) begin
      @(posedge hclk);
    end
  endtask

  // Core reset at a random phase, held for a whole number of cycles
  task automatic core_reset_pulse(int cycles);
    #(core_period * real'(main_rng.below(90) + 5) / 100.0);
    core_rst_n = 1'b0;
    core_reset_cycle = core_cycle;
    flush_request = 1'b1;
    issue_cycle[shadow.clear(1'b1)] = core_cycle;
    repeat (cycles) @(posedge core_clk);
    #(core_period * real'(main_rng.below(90) + 5) / 100.0);
    core_rst_n = 1'b1;
    clear_from = core_cycle;
    for (int p = 0; p < 4; p++) begin
      clear_watch[p] = 1'b1;
      clear_beats[p] = 0;
      buffer_watch[p] = 1'b1;
    end
  endtask

  task automatic set_mbist_mode(bit value);
    #(core_period * real'(main_rng.below(90) + 5) / 100.0);
    mbist_mode = value;
  endtask

  // Wait until every window sent has its result
  task automatic drain(int limit_cycles);
    longint start;
    bit busy;
    start = core_cycle;
    for (int p = 0; p < 4; p++) begin
      traffic_on[p] = 1'b0;
    end
    busy = 1'b1;
    while (busy) begin
      @(posedge core_clk);
      busy = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (sending[p] || expected[p].size() != 0 || directed_window[p].size() != 0) begin
          busy = 1'b1;
        end
      end
      if (core_cycle - start > limit_cycles) begin
        for (int p = 0; p < 4; p++) begin
          fail($sformatf("pipe %0d: %0d windows sent, %0d results, %0d outstanding after %0d cycles", p,
                         windows_sent[p], results_taken[p], expected[p].size(), limit_cycles));
        end
        return;
      end
    end
  endtask

  task automatic traffic(bit on);
    for (int p = 0; p < 4; p++) begin
      traffic_on[p] = on;
    end
  endtask

  function automatic int total_results();
    int total;
    total = 0;
    for (int p = 0; p < 4; p++) begin
      total += results_taken[p];
    end
    return total;
  endfunction

  task automatic wait_results(int count);
    int target;
    target = total_results() + count;
    while (total_results() < target) begin
      @(posedge core_clk);
    end
  endtask

  // Full-rate traffic on the loaded tables, so that the run ends mostly in forwarded results
  task automatic closing_traffic(int count);
    $display("BENCH %0d results of full-rate traffic on the loaded tables", count);
    traffic(1'b1);
    wait_results(count);
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    core_reset_cycle = 0;
    wait_core(CORE_RESET_CYCLES + 4);
    core_rst_n = 1'b1;
    clear_from = core_cycle;
    while (ahb_in_reset) begin
      @(posedge hclk);
    end
    $display("BENCH reset released at core cycle %0d", core_cycle);
  endtask

  task automatic summary();
    int total;
    int forwarded;
    int punted;
    total = 0;
    forwarded = 0;
    punted = 0;
    for (int p = 0; p < 4; p++) begin
      $display("BENCH pipe %0d: %0d windows, %0d results, %0d forwarded, %0d punted", p, windows_sent[p],
               results_taken[p], results_forwarded[p], results_punted[p]);
      total += results_taken[p];
      forwarded += results_forwarded[p];
      punted += results_punted[p];
    end
    $display("BENCH run %s: %0d results, %0d forwarded, %0d punted", test_name, total, forwarded, punted);

    // A punted result carries no rewrite, so every run must forward most of its results
    if (forwarded * 100 < total * FORWARD_PERCENT || total == 0) begin
      fail($sformatf("run %s forwarded %0d of %0d results, fewer than %0d%%", test_name, forwarded, total,
                     FORWARD_PERCENT));
    end
    $display("BENCH %0d results, %0d of them with a table command open, %0d table commands", total,
             ambiguous_packets, command_target.size());
    if (deferred_windows > 0) begin
      $display("BENCH %0d windows completed in the port buffer after mbist_mode rose waited for the end of MBIST",
               deferred_windows);
    end
  endtask

  task automatic finish_run();
    drain(4000);
    summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------


  // Sustained workload: one header every three cycles on every pipe
  task automatic run_workload();
    int packets;
    real interval;
    real worst;
    int total;
    int forwarded;
    packets = 1600;
    void'($value$plusargs("packets=%d", packets));
    plan.make_realistic(main_rng, 4, 3, 48, 1'b0);
    power_on();
    $display("BENCH loading %0d table entries", plan.writes.size());
    load_plan(1'b0);
    punt_percent = 4;
    $display("BENCH workload of %0d windows at full rate", packets);
    traffic(1'b1);
    wait_results(packets);
    drain(2000);

    // Report the figures
    worst = 0.0;
    for (int p = 0; p < 4; p++) begin
      if (interval_count[p] < 2) begin
        fail($sformatf("pipe %0d gave too few results to measure its interval", p));
      end else begin
        interval = real'(interval_last[p] - interval_first[p]) / real'(interval_count[p] - 1);
        $display("BENCH pipe %0d: %0.3f cycles between results", p, interval);
        if (interval > worst) begin
          worst = interval;
        end
      end
    end
    $display("FIGURE packet_interval_cycles %0.2f", worst);
    $display("FIGURE header_to_rewrite_cycles %0d", latency_max);
    if (worst > 3.0) begin
      fail($sformatf("a pipe delivered one result every %0.3f cycles, the specification asks for 3", worst));
    end
    total = total_results();
    forwarded = 0;
    for (int p = 0; p < 4; p++) begin
      forwarded += results_forwarded[p];
    end
    if (forwarded * 10 < total * 8) begin
      fail($sformatf("only %0d of %0d results forwarded; the workload should be mostly forwarded", forwarded, total));
    end
  endtask

  // Random back-pressure and gaps
  task automatic run_backpressure();
    int phases;
    int choices [5];
    phases = 24;
    void'($value$plusargs("phases=%d", phases));
    choices = '{5, 30, 60, 90, 100};
    plan.make_realistic(main_rng, 2, 2, 16, 1'b0);
    power_on();
    load_plan(1'b0);
    ready_always = 1'b0;
    punt_percent = 8;
    framing_percent = 3;
    traffic(1'b1);
    for (int phase = 0; phase < phases; phase++) begin
      for (int p = 0; p < 4; p++) begin
        ready_percent[p] = choices[main_rng.below(5)];
      end
      gap_percent = main_rng.chance(30) ? 0 : main_rng.below(50);
      $display("BENCH phase %0d: rw_ready %0d %0d %0d %0d percent, gaps %0d percent", phase, ready_percent[0],
               ready_percent[1], ready_percent[2], ready_percent[3], gap_percent);
      wait_core(250);
    end
    traffic(1'b0);
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 100;
    end
    drain(4000);
    for (int p = 0; p < 4; p++) begin
      if (windows_sent[p] != results_taken[p]) begin
        fail($sformatf("pipe %0d: %0d windows, %0d results", p, windows_sent[p], results_taken[p]));
      end
    end
  endtask

  // Table writes under full-rate traffic
  function automatic entry_t changed_entry(int kind, output int target, output int index, output logic [3:0] mask);
    entry_t entry;
    route_plan_t route;
    sid_plan_t sid;
    int number;
    mask = 4'hF;
    case (kind)
      0: begin
        target = TARGET_CONFIG;
        index = 0;
        entry = rewrite_entry(main_rng.next64(), 12'(main_rng.next64()), 3'(main_rng.next64()),
                              8'(main_rng.next64()));
      end
      1: begin
        target = TARGET_CONFIG;
        index = 1;
        entry = entry_t'(main_rng.bits128());
      end
      2: begin
        target = TARGET_CONFIG;
        index = 2;
        entry = entry_t'(plan.groups);
        if (main_rng.chance(70)) begin
          number = main_rng.below(GROUPS);
          if (main_rng.chance(50)) begin
            entry[96 + number] = ~entry[96 + number];
          end else begin
            entry[8 * number +: 7] = 7'(main_rng.below(70));
          end
        end
      end
      3: begin
        sid = plan.pick_sid(main_rng, 0);
        target = TARGET_LOCATOR;
        index = int'(sid.locator);
        number = plan.locator_length[index];
        if (index inside {0, 8, 1, 11, 3, 12} && main_rng.chance(50)) begin
          number = 28 + 4 * main_rng.below(10);
        end
        if (main_rng.chance(15)) begin
          index = 13;
          number = 0;
        end
        case (main_rng.below(6))
          0: entry = locator_entry(plan.locator_prefix[index], number - 8, 1'b1);
          1: entry = locator_entry(plan.locator_prefix[index], number + 8, 1'b1);
          2: entry = locator_entry(plan.locator_prefix[index], number, 1'b0);
          default: entry = locator_entry(plan.locator_prefix[index], number, 1'b1);
        endcase
      end
      4: begin
        sid = plan.pick_sid(main_rng, 0);
        index = int'(sid_index(sid.locator, sid.function_bits));
        target = main_rng.below(2);
        case (main_rng.below(4))
          0: entry = sid_entry(1'b1, sid.behaviour, sid.locator, sid.function_bits,
                               plan.vrfs[main_rng.below(plan.vrfs.size())]);
          1: entry = sid_entry(1'b1, 2'd3 - sid.behaviour, sid.locator, sid.function_bits, sid.vrf);
          default: entry = sid_entry(1'b1, sid.behaviour, sid.locator, sid.function_bits, sid.vrf);
        endcase
      end
      5: begin
        route = plan.routes[main_rng.below(plan.routes.size())];
        target = TARGET_ROUTE0 + int'(route.group);
        index = int'(route_index(int'(route.group), route.key, route.vrf));
        entry = route_entry(main_rng.chance(80), route.family, route.vrf, route.key, 8'(main_rng.below(24)));
      end
      6: begin
        target = TARGET_ADJACENCY;
        index = main_rng.below(24);
        entry = adjacency_entry(main_rng.chance(85), 24'(main_rng.next64()), 48'(main_rng.next64()),
                                48'(main_rng.next64()), main_rng.bits128());
      end
      default: begin
        index = main_rng.below(256);
        case (main_rng.below(4))
          0: target = 14;
          1: target = 15;
          2: begin
            target = TARGET_LOCATOR;
            index = 16 + main_rng.below(240);
          end
          default: begin
            target = TARGET_CONFIG;
            index = 3 + main_rng.below(253);
          end
        endcase
        entry = {main_rng.bits128(), main_rng.bits128()};
      end
    endcase
    return entry;
  endfunction

  task automatic run_tables();
    int commands;
    int target;
    int index;
    logic [3:0] mask;
    entry_t entry;
    int kind;
    string line;
    sid_plan_t hot [$];
    sid_plan_t sid;
    logic [63:0] chain_prefix;
    logic [63:0] rank_prefix;
    int chain_length [16];
    logic [15:0] chain_function [16];
    logic [127:0] sid_value;
    window_t window;
    int number;
    int last;
    logic [63:0] walk_prefix;
    logic [15:0] walk_function;
    route_plan_t route;
    logic [127:0] groups_word;
    int settings [5][2];
    int walk_lengths [$];
    int length;
    commands = 70;
    void'($value$plusargs("commands=%d", commands));
    plan.make_realistic(main_rng, 3, 2, 24, 1'b0);
    power_on();
    load_plan(1'b0);

    // Keep a few flows so that most packets use the entries being rewritten, among them the nested
    // locators
    hot.delete();
    foreach (plan.sids[k]) begin
      if (plan.sids[k].locator inside {4'd0, 4'd8, 4'd1, 4'd11, 4'd3, 4'd12} || main_rng.chance(10)) begin
        hot.push_back(plan.sids[k]);
      end
    end
    plan.sids = hot;
    traffic(1'b1);
    wait_results(100);
    $display("BENCH %0d table commands under traffic", commands);
    for (int n = 0; n < commands; n++) begin
      kind = main_rng.below(8);
      entry = changed_entry(kind, target, index, mask);
      if (main_rng.chance(15)) begin
        mask = 4'(1 + main_rng.below(15));
      end
      ahb_wait(push_table_write(target, index, entry, mask));
      wait_hclk(main_rng.below(24));
      if (n % 10 == 9) begin
        $display("BENCH %0d commands, %0d results", n + 1, total_results());
      end
    end
    wait_not_busy(5000);
    wait_results(200);

    // A command takes about a dozen cycles from its COMMAND write to its commit, so COMMAND writes from
    // 16 cycles before edge 0 to 12 after it put commits in every cycle of a passage
    for (int k = -16; k <= 12; k++) begin
      if (offset_seen[k + OFFSET_SPAN] == 0) begin
        fail($sformatf("no command open for a window was written %0d cycles from its edge 0", k));
      end
    end
    line = "";
    for (int k = 0; k < 2 * OFFSET_SPAN; k++) begin
      line = {line, $sformatf(" %0d", offset_seen[k])};
    end
    $display("BENCH windows with a command open, by COMMAND write cycle from edge 0 (-%0d to %0d):%s", OFFSET_SPAN,
             OFFSET_SPAN - 1, line);

    // Nest all sixteen locators, so that every pair of them decides some SID, and rewrite them under traffic
    $display("BENCH sixteen nested locators");
    traffic(1'b0);
    drain(4000);
    chain_prefix = main_rng.next64();
    sid = plan.pick_sid(main_rng, BEHAVIOUR_DT6);
    for (int n = 0; n < 16; n++) begin
      chain_length[n] = main_rng.below(61);
      chain_function[n] = 16'(main_rng.next64());
      void'(push_table_write(TARGET_LOCATOR, n, locator_entry(chain_prefix & mask64(chain_length[n]),
                                                              chain_length[n], 1'b1), 4'hF));
      last = push_table_write(TARGET_SID0 + n % 2, int'(sid_index(4'(n), chain_function[n])),
                              sid_entry(1'b1, BEHAVIOUR_DT6, 4'(n), chain_function[n], sid.vrf), 4'hF);
    end
    ahb_wait(last);
    wait_not_busy(5000);
    for (int k = 0; k < 240; k++) begin
      number = main_rng.below(16);
      sid_value = main_rng.bits128();
      sid_value[127:64] = (sid_value[127:64] & ~mask64(chain_length[number])) |
                          (chain_prefix & mask64(chain_length[number]));
      sid_value[127 - chain_length[number] -: 16] = chain_function[number];
      window = build_window(plan.make_packet(main_rng, sid_value, 1'b1,
                                             plan.pick_destination(main_rng, sid.vrf, 1'b1)), main_rng.bits1536());
      for (int p = 0; p < 4; p++) begin
        directed_window[p].push_back(window);
        directed_beats[p].push_back(3);
      end
      if (k % 12 == 11) begin
        number = main_rng.below(16);
        chain_length[number] = main_rng.chance(15) ? 70 : main_rng.below(61);
        ahb_wait(push_table_write(TARGET_LOCATOR, number, locator_entry(chain_prefix & mask64(chain_length[number]),
                                                                        chain_length[number], main_rng.chance(90)),
                                  4'hF));
        wait_core(30);
      end
    end
    drain(20000);

    // Move each locator above a fixed one and back, so that every write changes the winner. The two
    // winners take their functions from different bits, so a packet that sees the new length with the old
    // ranking, or the reverse, finds no SID entry.
    $display("BENCH locators moved past locator 15 under traffic");
    rank_prefix = main_rng.next64() & mask64(40);
    sid_value = main_rng.bits128();
    sid_value[127:88] = rank_prefix[63:24];
    while (sid_value[95:80] == sid_value[87:72]) begin
      sid_value[79:72] = 8'(main_rng.next64());
    end
    for (int n = 0; n < 16; n++) begin
      void'(push_table_write(TARGET_LOCATOR, n, locator_entry(rank_prefix, (n == 15) ? 32 : 24, 1'b1), 4'hF));
      if (n == 15) begin
        last = push_table_write(TARGET_SID1, int'(sid_index(4'(n), sid_value[95:80])),
                                sid_entry(1'b1, BEHAVIOUR_DT6, 4'(n), sid_value[95:80], sid.vrf), 4'hF);
      end else begin
        last = push_table_write(TARGET_SID0, int'(sid_index(4'(n), sid_value[87:72])),
                                sid_entry(1'b1, BEHAVIOUR_DT6, 4'(n), sid_value[87:72], sid.vrf), 4'hF);
      end
    end
    ahb_wait(last);
    wait_not_busy(5000);
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 15; n++) begin
        for (int length = 40; length >= 24; length -= 16) begin
          for (int p = 0; p < 4; p++) begin
            while (directed_window[p].size() < 24) begin
              window = build_window(plan.make_packet(main_rng, sid_value, 1'b1,
                                                     plan.pick_destination(main_rng, sid.vrf, 1'b1)),
                                    main_rng.bits1536());
              directed_window[p].push_back(window);
              directed_beats[p].push_back(3);
            end
          end
          ahb_wait(push_table_write(TARGET_LOCATOR, n, locator_entry(rank_prefix, length, 1'b1), 4'hF));
          wait_core(main_rng.below(6));
        end
      end
      $display("BENCH round %0d of locator moves, %0d results", round + 1, total_results());
    end
    drain(20000);

    // Walk each locator alone through the lengths 0 to 64 in steps of 8, then through lengths in one
    // octet that set each of the three low bits. Locators n and n + 8 share octet n % 8, so that every
    // length from 0 to 64 is walked by some locator.
    $display("BENCH each locator alone at every multiple of 8 and at lengths between");
    for (int n = 0; n < 16; n++) begin
      last = push_table_write(TARGET_LOCATOR, n, locator_entry(64'h0, 0, 1'b0), 4'hF);
    end
    ahb_wait(last);
    wait_not_busy(5000);
    walk_prefix = main_rng.next64();
    route = pick_route(sid.vrf, 1'b1);
    for (int n = 0; n < 16; n++) begin
      walk_function = 16'(main_rng.next64());
      write_table(TARGET_SID0 + n % 2, int'(sid_index(4'(n), walk_function)),
                  sid_entry(1'b1, BEHAVIOUR_DT6, 4'(n), walk_function, sid.vrf), 4'hF);
      walk_lengths.delete();
      for (int step = 0; step <= 8; step++) begin
        walk_lengths.push_back(8 * step);
      end
      for (int offset = 1; offset < 8; offset++) begin
        if ((offset inside {1, 2, 4, 7}) == (n < 8)) begin
          walk_lengths.push_back(8 * (n % 8) + offset);
        end
      end
      foreach (walk_lengths[k]) begin
        length = walk_lengths[k];
        sid_value = main_rng.bits128();
        sid_value[127:64] = (sid_value[127:64] & ~mask64(length)) | (walk_prefix & mask64(length));
        sid_value[127 - length -: 16] = walk_function;
        write_and_probe(TARGET_LOCATOR, n, locator_entry(walk_prefix & mask64(length), length, 1'b1), sid_value,
                        1'b1, route);
      end
      write_table(TARGET_LOCATOR, n, locator_entry(64'h0, 0, 1'b0), 4'hF);
    end
    $display("BENCH locator walk done, %0d results", total_results());

    // Give each route group alone lengths that set and clear every bit, with a route that only it holds
    $display("BENCH each route group alone at its extreme lengths");
    walk_function = 16'(main_rng.next64());
    write_table(TARGET_LOCATOR, 0, locator_entry(walk_prefix & mask64(48), 48, 1'b1), 4'hF);
    write_table(TARGET_SID0, int'(sid_index(4'd0, walk_function)),
                sid_entry(1'b1, BEHAVIOUR_DT6, 4'd0, walk_function, sid.vrf), 4'hF);
    write_table(TARGET_SID1, int'(sid_index(4'd0, walk_function ^ 16'h0101)),
                sid_entry(1'b1, BEHAVIOUR_DT4, 4'd0, walk_function ^ 16'h0101, sid.vrf), 4'hF);
    settings = '{'{1, 63}, '{1, 64}, '{0, 0}, '{0, 31}, '{0, 32}};
    for (int g = 0; g < GROUPS; g++) begin
      foreach (settings[k]) begin
        groups_word = '0;
        groups_word[8 * g +: 7] = 7'(settings[k][1]);
        groups_word[8 * g + 7] = settings[k][0] != 0;
        groups_word[96 + g] = 1'b1;
        route.group = 4'(g);
        route.family = settings[k][0] != 0;
        route.vrf = sid.vrf;
        route.length = 7'(settings[k][1]);
        route.key = route_key(main_rng.bits128(), route.family, settings[k][1]);
        route.adjacency = valid_adjacency();
        write_table(TARGET_ROUTE0 + g, int'(route_index(g, route.key, route.vrf)),
                    route_entry(1'b1, route.family, route.vrf, route.key, route.adjacency), 4'hF);
        sid_value = main_rng.bits128();
        sid_value[127:80] = walk_prefix[63:16];
        sid_value[79:64] = route.family ? walk_function : walk_function ^ 16'h0101;
        write_and_probe(TARGET_CONFIG, 2, entry_t'(groups_word), sid_value, route.family, route);
      end
    end
    $display("BENCH group walk done, %0d results", total_results());
  endtask

  // A route of this VRF and family from the plan
  function automatic route_plan_t pick_route(logic [11:0] vrf, bit family);
    route_plan_t candidates [$];
    foreach (plan.routes[r]) begin
      if (plan.routes[r].vrf == vrf && plan.routes[r].family == family) begin
        candidates.push_back(plan.routes[r]);
      end
    end
    if (candidates.size() == 0) begin
      return plan.routes[0];
    end
    return candidates[main_rng.below(candidates.size())];
  endfunction

  // One of the first 24 adjacencies that is valid in every slice, since table commands may have cleared some
  function automatic logic [7:0] valid_adjacency();
    logic [7:0] index;
    entry_t entry;
    bit valid;
    for (int tries = 0; tries < 100; tries++) begin
      index = 8'(main_rng.below(24));
      valid = 1'b1;
      for (int p = 0; p < 4; p++) begin
        entry = shadow.current(p, TARGET_ADJACENCY, int'(index));
        valid = valid & entry[255];
      end
      if (valid) begin
        return index;
      end
    end
    fail("no adjacency among the first 24 is valid in every slice");
    return 8'd0;
  endfunction

  // Write one entry, then send three windows on every pipe that depend on it and wait for their results.
  // Each window must be one that the model forwards, so that the step reaches the rewrite.
  task automatic write_and_probe(int target, int index, entry_t entry, logic [127:0] sid_value, bit inner_ipv6,
                                 route_plan_t route);
    window_t window;
    result_t model;
    write_table(target, index, entry, 4'hF);
    wait_not_busy(5000);
    for (int k = 0; k < 3; k++) begin
      window = build_window(plan.make_packet(main_rng, sid_value, inner_ipv6, plan.make_destination(main_rng, route)),
                            main_rng.bits1536());
      for (int p = 0; p < 4; p++) begin
        model = shadow.lookup_now(p, window, 1'b1);
        if (model.punt) begin
          fail($sformatf("walk step on target %0d index %0d: the model punts the window of pipe %0d with reason %0d",
                         target, index, p, model.reason));
        end
        directed_window[p].push_back(window);
        directed_beats[p].push_back(3);
      end
    end
    drain(4000);
  endtask

  // Punt reasons
  int cases_sent [16];

  // Send a directed window on every pipe, since each slice has its own logic
  function automatic void send_case(int intended, window_t window, int beats, string what);
    result_t model;
    for (int p = 0; p < 4; p++) begin
      model = shadow.lookup_now(p, window, beats == 3);
      if (int'(model.reason) != intended) begin
        fail($sformatf("case %s: meant to give reason %0d, the model gives %0d", what, intended, model.reason));
      end
      directed_window[p].push_back(window);
      directed_beats[p].push_back(beats);
    end
    cases_sent[intended]++;
  endfunction

  function automatic void send_packet(int intended, packet_t packet, string what);
    send_case(intended, build_window(packet, main_rng.bits1536()), 3, what);
    send_case(0, plan.forward_window(main_rng), 3, "forwarded after a case");
  endfunction

  // An SRH packet with the inner header at a chosen offset
  function automatic packet_t placed_packet(bit with_tag, int header_length, bit inner_ipv6, logic [7:0] protocol);
    packet_t packet;
    sid_plan_t sid;
    sid = plan.pick_sid(main_rng, inner_ipv6 ? BEHAVIOUR_DT6 : BEHAVIOUR_DT4);
    packet = plan.make_packet(main_rng, plan.make_sid(main_rng, sid), inner_ipv6,
                              plan.pick_destination(main_rng, sid.vrf, inner_ipv6));
    packet.with_tag = with_tag;
    packet.with_srh = 1'b1;
    packet.outer_next = 8'd43;
    packet.srh_next = inner_ipv6 ? 8'd41 : 8'd4;
    packet.routing_type = 8'd4;
    packet.segments_left = 8'd0;
    packet.last_entry = 8'((header_length >= 10) ? 4 : header_length / 2 - 1);
    packet.segments[0] = plan.make_sid(main_rng, sid);
    packet.header_length = 8'(header_length);
    packet.protocol = protocol;
    return packet;
  endfunction

  // Free way at the SID index of a function under a locator
  function automatic logic [15:0] free_function(logic [3:0] locator);
    logic [15:0] function_bits;
    logic [7:0] index;
    do begin
      function_bits = 16'(main_rng.next64());
      index = sid_index(locator, function_bits);
    end while (plan.sid_used[0][index] || plan.sid_used[1][index]);
    plan.sid_used[0][index] = 1'b1;
    return function_bits;
  endfunction

  // Raw route entry at its hashed index, for entries that must not hit
  function automatic bit raw_route(int group, logic [11:0] vrf, logic [63:0] key, entry_t entry);
    logic [7:0] index;
    index = route_index(group, key, vrf);
    if (plan.route_used[group][index]) begin
      return 1'b0;
    end
    plan.route_used[group][index] = 1'b1;
    plan.writes.push_back({4'(TARGET_ROUTE0 + group), index, entry});
    return 1'b1;
  endfunction

  task automatic run_punt();
    packet_t packet;
    sid_plan_t sid;
    logic [127:0] destination;
    logic [11:0] lone_vrf;
    logic [11:0] vrf;
    logic [15:0] function_bits;
    logic [127:0] sid_value;
    logic [15:0] special_function [4];
    logic [15:0] lone_function [2];
    logic [127:0] no_adjacency_destination [2];
    logic [127:0] no_route_destination [6];
    logic [15:0] default_function;
    logic [63:0] key;
    bit placed;
    entry_t entry;
    window_t window;
    result_t model;
    int beats [4];

    plan.make_realistic(main_rng, 3, 2, 16, 1'b1);
    for (int k = 0; k < 16; k++) begin
      cases_sent[k] = 0;
    end

    // SID entries that never hit: behaviour 0 and 3, not valid, another locator's
    for (int k = 0; k < 4; k++) begin
      special_function[k] = free_function(4'd0);
    end
    plan.writes.push_back({4'(TARGET_SID0), sid_index(4'd0, special_function[0]),
                           sid_entry(1'b1, 2'd0, 4'd0, special_function[0], plan.vrfs[0])});
    plan.writes.push_back({4'(TARGET_SID1), sid_index(4'd0, special_function[1]),
                           sid_entry(1'b1, 2'd3, 4'd0, special_function[1], plan.vrfs[0])});
    plan.writes.push_back({4'(TARGET_SID0), sid_index(4'd0, special_function[2]),
                           sid_entry(1'b0, BEHAVIOUR_DT6, 4'd0, special_function[2], plan.vrfs[0])});
    plan.writes.push_back({4'(TARGET_SID1), sid_index(4'd0, special_function[3]),
                           sid_entry(1'b1, BEHAVIOUR_DT6, 4'd1, special_function[3], plan.vrfs[0])});

    // A VRF with no routes at all
    lone_vrf = 12'hFFF ^ plan.vrfs[0] ^ plan.vrfs[1] ^ plan.vrfs[2];
    for (int k = 0; k < 2; k++) begin
      lone_function[k] = free_function(4'd1);
      plan.writes.push_back({4'(TARGET_SID0), sid_index(4'd1, lone_function[k]),
                             sid_entry(1'b1, k == 0 ? BEHAVIOUR_DT4 : BEHAVIOUR_DT6, 4'd1, lone_function[k],
                                       lone_vrf)});
    end

    // Route entries that never hit, and routes to adjacencies that are not valid
    sid = plan.pick_sid(main_rng, BEHAVIOUR_DT4);
    vrf = sid.vrf;
    // Draw destinations until each entry finds a free index
    for (int k = 0; k < 5; k++) begin
      do begin
        no_route_destination[k] = {32'(main_rng.next64()), 96'h0};
        key = route_key(no_route_destination[k], 1'b0, 32);
        case (k)
          0: placed = raw_route(4, vrf, key, route_entry(1'b1, 1'b1, vrf, key, 8'd1));
          1: placed = plan.add_route(6, vrf, no_route_destination[k], 8'd1);
          2: placed = plan.add_route(7, vrf, no_route_destination[k], 8'd1);
          3: placed = raw_route(4, vrf, key, route_entry(1'b0, 1'b0, vrf, key, 8'd1));
          default: placed = raw_route(4, vrf ^ 12'h001, key, route_entry(1'b1, 1'b0, vrf ^ 12'h001, key, 8'd1));
        endcase
      end while (!placed);
    end
    for (int k = 0; k < 2; k++) begin
      do begin
        no_adjacency_destination[k] = {32'(main_rng.next64()), 96'h0};
        key = route_key(no_adjacency_destination[k], 1'b0, 32);
      end while (!raw_route(4, vrf, key, route_entry(1'b1, 1'b0, vrf, key, 8'(200 + k))));
    end
    plan.add_adjacency(201, adjacency_entry(1'b0, 24'h123456, 48'h1, 48'h2, 128'h3));

    power_on();
    $display("BENCH loading %0d table entries", plan.writes.size());
    load_plan(1'b0);

    // Send forwarded windows first
    for (int k = 0; k < 8; k++) begin
      send_case(0, plan.forward_window(main_rng), 3, "forwarded");
    end

    // FRAMING
    beats = '{1, 2, 4, 5};
    for (int k = 0; k < 8; k++) begin
      send_case(1, plan.forward_window(main_rng), beats[k % 4], "framing");
      send_case(0, plan.forward_window(main_rng), 3, "forwarded after framing");
    end

    // NOT_IPV6
    packet = plan.forward_packet(main_rng, 0);
    packet.with_tag = 1'b0;
    packet.ether_type = 16'h0800;
    send_packet(2, packet, "IPv4 EtherType");
    packet.with_tag = 1'b1;
    send_packet(2, packet, "with_tag IPv4 EtherType");
    packet.ether_type = 16'h8100;
    send_packet(2, packet, "two tags");
    packet.with_tag = 1'b0;
    packet.ether_type = 16'h88A8;
    send_packet(2, packet, "outer 802.1ad tag");
    packet.ether_type = 16'h86DC;
    send_packet(2, packet, "EtherType one off");

    // BAD_IPV6
    foreach (beats[k]) begin
      packet = plan.forward_packet(main_rng, 0);
      packet.outer_version = (k == 0) ? 4'd4 : (k == 1) ? 4'd0 : (k == 2) ? 4'd7 : 4'd15;
      send_packet(3, packet, "outer version");
    end

    // NOT_SRV6
    for (int k = 0; k < 6; k++) begin
      packet = plan.forward_packet(main_rng, 0);
      packet.with_srh = 1'b0;
      packet.outer_next = (k == 0) ? 8'd6 : (k == 1) ? 8'd17 : (k == 2) ? 8'd0 : (k == 3) ? 8'd60 :
                          (k == 4) ? 8'd44 : 8'd58;
      send_packet(4, packet, "outer next header");
    end

    // BAD_SRH
    for (int k = 0; k < 8; k++) begin
      packet = placed_packet(main_rng.chance(50), 10, main_rng.chance(50), 8'd17);
      case (k)
        0: packet.routing_type = 8'd3;
        1: packet.routing_type = 8'd0;
        2: begin
          packet.last_entry = 8'd5;
          packet.header_length = 8'd12;
        end
        3: begin
          packet.last_entry = 8'd7;
          packet.header_length = 8'd16;
        end
        4: begin
          packet.last_entry = 8'd2;
          packet.segments_left = 8'd3;
          packet.header_length = 8'd6;
        end
        5: begin
          packet.last_entry = 8'd1;
          packet.header_length = 8'd3;
        end
        6: begin
          packet.last_entry = 8'd0;
          packet.header_length = 8'd1;
        end
        default: begin
          packet.last_entry = 8'd4;
          packet.header_length = 8'd9;
        end
      endcase
      send_packet(5, packet, $sformatf("SRH variant %0d", k));
    end

    // BAD_INNER, also with the inner header at byte 186
    for (int k = 0; k < 7; k++) begin
      packet = placed_packet(1'b0, 6, k % 2 == 0, 8'd17);
      case (k)
        0: packet.srh_next = 8'd6;
        1: packet.srh_next = 8'd17;
        2: packet.inner_version = 4'd4;
        3: packet.inner_version = 4'd6;
        4: begin
          packet.with_srh = 1'b0;
          packet.outer_next = 8'd4;
          packet.inner_version = 4'd6;
        end
        5: begin
          packet.with_srh = 1'b0;
          packet.outer_next = 8'd41;
          packet.inner_version = 4'd5;
        end
        default: begin
          packet = placed_packet(1'b1, 15, 1'b0, 8'd17);
          packet.inner_version = 4'd6;
        end
      endcase
      send_packet(6, packet, $sformatf("inner variant %0d", k));
    end

    // IPV4_OPTIONS
    for (int k = 0; k < 5; k++) begin
      packet = placed_packet(main_rng.chance(50), 4, 1'b0, 8'd6);
      packet.ihl = (k == 0) ? 4'd6 : (k == 1) ? 4'd15 : (k == 2) ? 4'd4 : 4'd0;
      if (k == 4) begin
        packet = placed_packet(1'b1, 15, 1'b0, 8'd6);
        packet.ihl = 4'd7;
      end
      send_packet(7, packet, $sformatf("IHL %0d", packet.ihl));
    end

    // WINDOW, and the same offsets forwarded when the ports are not needed
    send_packet(8, placed_packet(1'b0, 11, 1'b1, 8'd17), "IPv6 ports past byte 191");
    send_packet(0, placed_packet(1'b0, 11, 1'b1, 8'd58), "IPv6 ending at byte 189 without ports");
    send_packet(8, placed_packet(1'b1, 13, 1'b0, 8'd6), "IPv4 ports past byte 191");
    send_packet(0, placed_packet(1'b1, 13, 1'b0, 8'd1), "IPv4 ending at byte 189 without ports");
    send_packet(8, placed_packet(1'b0, 12, 1'b1, 8'd58), "IPv6 destination past byte 191");
    send_packet(8, placed_packet(1'b0, 14, 1'b0, 8'd1), "IPv4 destination past byte 191");
    send_packet(8, placed_packet(1'b1, 15, 1'b0, 8'd1), "IPv4 header at byte 186");
    send_packet(8, placed_packet(1'b0, 17, 1'b0, 8'd1), "IPv4 header at byte 198");
    send_packet(8, placed_packet(1'b1, 200, 1'b1, 8'd6), "IPv6 header at byte 1666");
    packet = placed_packet(1'b0, 40, 1'b1, 8'd6);
    packet.srh_next = 8'd17;
    send_packet(6, packet, "inner type 17 with the inner header past the window");
    send_packet(0, placed_packet(1'b1, 10, 1'b1, 8'd6), "IPv6 ports ending at byte 189");

    // Every inner offset with and without a tag, both families, with and without L4 ports
    for (int tag = 0; tag < 2; tag++) begin
      for (int length = -1; length <= 17; length++) begin
        for (int kind = 0; kind < 4; kind++) begin
          if (length < 0) begin
            packet = placed_packet(tag == 1, 2, kind >= 2, (kind % 2 == 0) ? 8'd17 : 8'd47);
            packet.with_srh = 1'b0;
            packet.outer_next = (kind >= 2) ? 8'd41 : 8'd4;
            packet.outer_destination = packet.segments[0];
          end else begin
            packet = placed_packet(tag == 1, (length < 2) ? 2 : length, kind >= 2,
                                   (kind % 2 == 0) ? ((length % 2 == 0) ? 8'd6 : 8'd17) : 8'd47);
          end
          window = build_window(packet, main_rng.bits1536());
          model = shadow.lookup_now(0, window, 1'b1);
          send_case(int'(model.reason), window, 3, "inner offset sweep");
        end
      end
    end

    // NO_LOCATOR
    for (int k = 0; k < 3; k++) begin
      packet = plan.forward_packet(main_rng, 0);
      sid_value = main_rng.bits128();
      if (k == 1) begin
        sid_value[127:92] = plan.locator_prefix[9][63:28];
      end
      if (k == 2) begin
        sid_value[127:64] = plan.locator_prefix[10];
      end
      packet.with_srh = 1'b0;
      packet.outer_next = (packet.inner_version == 4'd6) ? 8'd41 : 8'd4;
      packet.outer_destination = sid_value;
      send_packet(9, packet, $sformatf("locator variant %0d", k));
    end

    // NO_SID
    for (int k = 0; k < 5; k++) begin
      packet = plan.forward_packet(main_rng, 0);
      sid.locator = 4'd0;
      sid.function_bits = (k < 4) ? special_function[k] : 16'(main_rng.next64());
      packet.segments[0] = plan.make_sid(main_rng, sid);
      packet.outer_destination = packet.segments[0];
      send_packet(10, packet, $sformatf("SID variant %0d", k));
    end

    // SL_NONZERO
    for (int k = 1; k < 5; k++) begin
      packet = placed_packet(1'b0, 10, main_rng.chance(50), 8'd17);
      sid = plan.pick_sid(main_rng, packet.inner_version == 4'd6 ? BEHAVIOUR_DT6 : BEHAVIOUR_DT4);
      packet.last_entry = 8'(k == 1 ? 1 : 4);
      packet.segments_left = 8'(k);
      packet.segments[k] = plan.make_sid(main_rng, sid);
      send_packet(11, packet, $sformatf("segments left %0d", k));
    end

    // FAMILY, with a route of the other family that would otherwise hit
    for (int k = 0; k < 4; k++) begin
      sid = plan.pick_sid(main_rng, (k % 2 == 0) ? BEHAVIOUR_DT4 : BEHAVIOUR_DT6);
      packet = plan.make_packet(main_rng, plan.make_sid(main_rng, sid), k % 2 == 0,
                                plan.pick_destination(main_rng, sid.vrf, k % 2 == 0));
      send_packet(12, packet, (k % 2 == 0) ? "End.DT4 with inner IPv6" : "End.DT6 with inner IPv4");
    end

    // NO_ROUTE
    for (int k = 0; k < 8; k++) begin
      if (k < 2) begin
        sid.locator = 4'd1;
        sid.function_bits = lone_function[k];
        packet = plan.make_packet(main_rng, plan.make_sid(main_rng, sid), k == 1,
                                  plan.pick_destination(main_rng, vrf, k == 1));
      end else begin
        sid = plan.pick_sid(main_rng, BEHAVIOUR_DT4);
        while (sid.vrf != vrf) begin
          sid = plan.pick_sid(main_rng, BEHAVIOUR_DT4);
        end
        destination = (k == 7) ? {32'(main_rng.next64()), 96'h0} : no_route_destination[k - 2];
        packet = plan.make_packet(main_rng, plan.make_sid(main_rng, sid), 1'b0, destination);
      end
      send_packet(13, packet, $sformatf("route variant %0d", k));
    end

    // NO_ADJ
    for (int k = 0; k < 2; k++) begin
      sid = plan.pick_sid(main_rng, BEHAVIOUR_DT4);
      while (sid.vrf != vrf) begin
        sid = plan.pick_sid(main_rng, BEHAVIOUR_DT4);
      end
      packet = plan.make_packet(main_rng, plan.make_sid(main_rng, sid), 1'b0, no_adjacency_destination[k]);
      send_packet(14, packet, $sformatf("adjacency variant %0d", k));
    end
    $display("BENCH sending %0d directed windows", directed_window[0].size() + directed_window[1].size() +
             directed_window[2].size() + directed_window[3].size());
    drain(20000);

    // A locator of length 0 matches every SID
    default_function = free_function(4'd13);
    sid = plan.pick_sid(main_rng, BEHAVIOUR_DT6);
    write_table(TARGET_LOCATOR, 13, locator_entry(64'h0, 0, 1'b1), 4'hF);
    write_table(TARGET_SID0, int'(sid_index(4'd13, default_function)),
                sid_entry(1'b1, BEHAVIOUR_DT6, 4'd13, default_function, sid.vrf), 4'hF);
    wait_not_busy(5000);
    ended_version = shadow.version;
    for (int k = 0; k < 4; k++) begin
      sid_value = main_rng.bits128();
      sid_value[127:112] = (k < 3) ? default_function : ~default_function;
      packet = plan.make_packet(main_rng, sid_value, 1'b1, plan.pick_destination(main_rng, sid.vrf, 1'b1));
      packet.with_srh = 1'b0;
      packet.outer_next = 8'd41;
      packet.outer_destination = sid_value;
      send_packet((k < 3) ? 0 : 10, packet, "locator of length 0");
    end
    drain(20000);

    // An IPv6 group longer than 64 never takes part, even where its entry would hit
    entry = entry_t'(plan.groups);
    entry[8 * 6 +: 8] = {1'b1, 7'd65};
    entry[96 + 6] = 1'b1;
    write_table(TARGET_CONFIG, 2, entry, 4'hF);
    for (int k = 0; k < 2; k++) begin
      sid = plan.pick_sid(main_rng, BEHAVIOUR_DT6);
      destination = main_rng.bits128();
      write_table(TARGET_ROUTE0 + 6, int'(route_index(6, destination[127:64], sid.vrf)),
                  route_entry(1'b1, 1'b1, sid.vrf, destination[127:64], 8'd0), 4'hF);
      wait_not_busy(5000);
      ended_version = shadow.version;
      window = build_window(plan.make_packet(main_rng, plan.make_sid(main_rng, sid), 1'b1, destination),
                            main_rng.bits1536());
      model = shadow.lookup_now(0, window, 1'b1);
      send_case(int'(model.reason), window, 3, "IPv6 group of length 65");
    end
    drain(20000);

    // Every group set too long for its family, each with an entry that would hit
    for (int family = 0; family < 2; family++) begin
      sid = plan.pick_sid(main_rng, family == 1 ? BEHAVIOUR_DT6 : BEHAVIOUR_DT4);
      destination = (family == 1) ? main_rng.bits128() : {32'(main_rng.next64()), 96'h0};
      key = (family == 1) ? destination[127:64] : {destination[127:96], 32'h0};
      entry = '0;
      for (int g = 0; g < GROUPS; g++) begin
        entry[8 * g +: 8] = {1'(family), 7'((family == 1 ? 65 : 33) + main_rng.below(31))};
        entry[96 + g] = 1'b1;
        void'(push_table_write(TARGET_ROUTE0 + g, int'(route_index(g, key, sid.vrf)),
                               route_entry(1'b1, 1'(family), sid.vrf, key, 8'd0), 4'hF));
      end
      write_table(TARGET_CONFIG, 2, entry, 4'hF);
      wait_not_busy(5000);
      ended_version = shadow.version;
      window = build_window(plan.make_packet(main_rng, plan.make_sid(main_rng, sid), family == 1, destination),
                            main_rng.bits1536());
      send_case(13, window, 3, "every group too long");
      drain(20000);
    end

    for (int k = 1; k < 15; k++) begin
      if (reason_seen[k] == 0) begin
        fail($sformatf("no result with punt reason %0d", k));
      end
    end
  endtask

  // Register map, errors and waits
  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] words [8];
    int id;
    int ids [$];
    power_on();

    // Check reset values
    $display("BENCH register reset values");
    ahb_check(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    for (int k = 0; k < 4; k++) begin
      ahb_check(6'(ADDRESS_FAIL0 + 4 * k), 32'h0, "MBIST_FAIL after reset");
    end

    // Write and read back staging
    $display("BENCH staging registers");
    for (int k = 0; k < 8; k++) begin
      words[k] = 32'(main_rng.next64());
      ahb_write(6'(4 * k), words[k]);
    end
    for (int k = 0; k < 8; k++) begin
      ahb_check(6'(4 * k), words[k], "STAGE read back");
    end

    // ERROR responses change nothing
    $display("BENCH checking ERROR responses");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_expect_error(1'b1, 6'h00, 3'(size), "size");
        ahb_expect_error(1'b0, 6'h04, 3'(size), "size");
      end
    end
    foreach (words[k]) begin
      if (k < 4) begin
        ahb_expect_error(1'b1, 6'(4 * k + 1 + k % 3), 3'd2, "unaligned");
        ahb_expect_error(1'b0, 6'(4 * k + 1 + k % 3), 3'd2, "unaligned");
      end
    end
    ahb_expect_error(1'b1, 6'h21, 3'd2, "unaligned COMMAND");
    ahb_expect_error(1'b1, 6'h26, 3'd2, "unaligned STATUS");
    for (int k = 0; k < 2; k++) begin
      ahb_expect_error(1'b1, 6'(6'h28 + 4 * k), 3'd2, "unmapped");
      ahb_expect_error(1'b0, 6'(6'h28 + 4 * k), 3'd2, "unmapped");
    end
    ahb_expect_error(1'b1, ADDRESS_STATUS, 3'd2, "read-only STATUS");
    for (int k = 0; k < 4; k++) begin
      ahb_expect_error(1'b1, 6'(ADDRESS_FAIL0 + 4 * k), 3'd2, "read-only MBIST_FAIL");
    end
    for (int k = 0; k < 8; k++) begin
      ahb_check(6'(4 * k), words[k], "STAGE after ERROR responses");
    end
    ahb_check(ADDRESS_STATUS, 32'h0, "STATUS after ERROR responses");

    // Errors back to back with OKAY transfers
    ids.delete();
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, 6'h2C, 3'd2, 32'h1, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, 6'h08, 3'd2, 32'hA5A5_0008, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, 6'h08, 3'd1, 32'h0, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, 6'h08, 3'd2, 32'h0, 0));
    ahb_wait(ids[3]);
    if (!ahb_error[ids[0]] || ahb_error[ids[1]] || !ahb_error[ids[2]] || ahb_error[ids[3]] ||
        ahb_rdata[ids[3]] !== 32'hA5A5_0008) begin
      fail("ERROR responses back to back with OKAY transfers");
    end
    words[2] = 32'hA5A5_0008;

    // IDLE and BUSY with the target selected, inside an undefined-length burst
    $display("BENCH IDLE, BUSY and SEQ transfers");
    ids.delete();
    ids.push_back(ahb_push(HTRANS_IDLE, 1'b1, 1'b1, 6'h10, 3'd2, 32'hDEAD_0010, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, 6'h10, 3'd2, 32'h1111_0010, 0));
    ids.push_back(ahb_push(HTRANS_BUSY, 1'b1, 1'b1, 6'h14, 3'd2, 32'hDEAD_0014, 0));
    ids.push_back(ahb_push(HTRANS_BUSY, 1'b1, 1'b1, 6'h14, 3'd2, 32'hDEAD_0014, 0));
    ids.push_back(ahb_push(HTRANS_SEQ, 1'b1, 1'b1, 6'h14, 3'd2, 32'h2222_0014, 0));
    ids.push_back(ahb_push(HTRANS_IDLE, 1'b1, 1'b0, 6'h18, 3'd2, 32'h0, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, 6'h10, 3'd2, 32'h0, 0));
    ids.push_back(ahb_push(HTRANS_SEQ, 1'b1, 1'b0, 6'h14, 3'd2, 32'h0, 0));
    ahb_wait(ids[7]);
    if (ahb_rdata[ids[6]] !== 32'h1111_0010 || ahb_rdata[ids[7]] !== 32'h2222_0014) begin
      fail($sformatf("NONSEQ and SEQ writes around BUSY read back %h %h", ahb_rdata[ids[6]], ahb_rdata[ids[7]]));
    end
    words[4] = 32'h1111_0010;
    words[5] = 32'h2222_0014;

    // Another target stretches its data phase while ours waits in the address phase
    $display("BENCH transfers held by another target's waits");
    ids.delete();
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b0, 1'b1, 6'h18, 3'd2, 32'hBAD0_0018, 3));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, 6'h18, 3'd2, 32'h3333_0018, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b0, 1'b0, 6'h1C, 3'd2, 32'h0, 5));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, 6'h18, 3'd2, 32'h0, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b0, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0001_0000, 2));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 0));
    ahb_wait(ids[5]);
    if (ahb_rdata[ids[3]] !== 32'h3333_0018 || ahb_rdata[ids[5]] !== 32'h0) begin
      fail($sformatf("transfers after another target's waits read %h and STATUS %h", ahb_rdata[ids[3]],
                     ahb_rdata[ids[5]]));
    end
    words[6] = 32'h3333_0018;

    // COMMAND keeps its defined bits; a command to no table still runs its course
    $display("BENCH COMMAND register and busy");
    ids.delete();
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'hFFFE_FF12, 0));
    ids.push_back(ahb_push(HTRANS_IDLE, 1'b0, 1'b0, 6'h0, 3'd2, 32'h0, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, 6'h0, 3'd2, 32'h0, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, 6'h0, 3'd2, 32'h4444_0000, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 0));
    ahb_wait(ids[5]);
    if (ahb_rdata[ids[2]][STATUS_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %h right after a COMMAND write does not show busy", ahb_rdata[ids[2]]));
    end
    if (ahb_rdata[ids[3]] !== words[0] || ahb_waits[ids[3]] != 0) begin
      fail("STAGE0 read while busy");
    end
    if (ahb_waits[ids[4]] == 0) begin
      fail("STAGE0 write while busy did not wait");
    end
    if (ahb_rdata[ids[5]][STATUS_BUSY] !== 1'b0) begin
      fail($sformatf("STATUS %h after a write that waited for busy", ahb_rdata[ids[5]]));
    end
    words[0] = 32'h4444_0000;
    ahb_check(ADDRESS_COMMAND, 32'h0000_FF12, "COMMAND read back");

    // Two COMMAND writes back to back: the second waits
    ids.delete();
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0000_FE34, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0000_0F56, 0));
    ahb_wait(ids[1]);
    if (ahb_waits[ids[1]] == 0) begin
      fail("second COMMAND write did not wait");
    end
    wait_not_busy(2000);
    ahb_check(ADDRESS_COMMAND, 32'h0000_0F56, "COMMAND after two commands");
    for (int k = 0; k < 8; k++) begin
      ahb_check(6'(4 * k), words[k], "STAGE after the register tests");
    end

    // Table writes back to back at the full AHB-Lite rate, checked by traffic
    $display("BENCH back-to-back table writes under traffic");
    plan.make_realistic(main_rng, 2, 2, 16, 1'b0);
    traffic(1'b1);
    load_plan(1'b0);
    wait_results(400);
    drain(4000);

    // MBIST command with mbist_mode low ends at once, aborted
    $display("BENCH MBIST command with mbist_mode low");
    id = ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0001_0000, 0);
    ahb_wait(id);
    wait_not_busy(2000);
    ahb_check(ADDRESS_STATUS, 32'h6, "STATUS after an MBIST command with mbist_mode low");
    for (int k = 0; k < 4; k++) begin
      ahb_check(6'(ADDRESS_FAIL0 + 4 * k), 32'h0, "MBIST_FAIL after an aborted run");
    end
    closing_traffic(CLOSING_RESULTS);
  endtask

  // MBIST tasks
  longint mbist_raise_cycle;

  // Windows whose last beat came before the synchronizer could close intake are delivered before
  // the run. A window completed in the port buffer after that waits for the end of MBIST and its
  // clear, so its latency is not checked.
  function automatic void check_admitted_delivered();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < expected[p].size(); k++) begin
        if (expected[p][k].deferred) begin
          continue;
        end
        if (expected[p][k].edge0 < mbist_raise_cycle + 2) begin
          fail($sformatf("pipe %0d: window with edge 0 at cycle %0d, before mbist_mode rose at %0d, has no result under MBIST",
                         p, expected[p][k].edge0, mbist_raise_cycle));
        end else begin
          expected[p][k].timed = 1'b0;
          expected[p][k].bounded = 1'b0;
          expected[p][k].deferred = 1'b1;
          deferred_windows++;
        end
      end
    end
  endfunction

  task automatic raise_mbist();
    set_mbist_mode(1'b1);
    mbist_raise_cycle = core_cycle;
    fork
      begin
        wait_core(12);
        intake_closed = mbist_mode;
      end
    join_none
  endtask

  // Lower mbist_mode; the SRAMs are cleared and commands held since the run are carried out after the clear
  task automatic lower_mbist();
    longint fall;
    set_mbist_mode(1'b0);
    fall = core_cycle;
    intake_closed = 1'b0;
    apply_mbist_clear(fall);
  endtask

  // Windows completed after mbist_mode rose may have waited in the port buffer
  function automatic void release_mbist_windows();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < expected[p].size(); k++) begin
        if (expected[p][k].edge0 >= mbist_raise_cycle + 2 && !expected[p][k].deferred) begin
          deferred_windows++;
          expected[p][k].timed = 1'b0;
          expected[p][k].bounded = 1'b0;
          expected[p][k].deferred = 1'b1;
        end
      end
    end
  endfunction

  function automatic void apply_mbist_clear(longint fall);
    int first_open;
    int last_open;
    int clear_number;
    first_open = ended_version + 1;
    last_open = shadow.version;
    clear_number = shadow.clear(1'b0);
    issue_cycle[clear_number] = fall;
    for (int v = first_open; v <= last_open; v++) begin
      if (command_target.exists(v)) begin
        issue_cycle[shadow.write(command_target[v], command_index[v], command_entry[v], command_mask[v])] = fall;
      end
    end

    // Windows admitted before mbist_mode rose see the tables before the clear, and windows that
    // waited in the port buffer see them after it
    release_mbist_windows();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < expected[p].size(); k++) begin
        if (expected[p][k].deferred) begin
          expected[p][k].version_low = clear_number;
        end else begin
          expected[p][k].before_clear = 1'b1;
          expected[p][k].version_cap = clear_number - 1;
        end
      end
    end
    clear_from = fall;
    for (int p = 0; p < 4; p++) begin
      clear_watch[p] = 1'b1;
    end
  endfunction

  // Read STATUS back to back until done; done and fail bits must stay clear until then
  task automatic poll_until_done(longint limit_cycles, output logic [31:0] status, output longint done_cycle);
    int ids [$];
    bit done;
    longint start;
    start = core_cycle;
    done = 1'b0;
    status = '0;
    done_cycle = 0;
    while (!done) begin
      ids.delete();
      for (int k = 0; k < 8; k++) begin
        if (k == 5) begin
          ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, 6'(ADDRESS_FAIL0 + 4 * main_rng.below(4)), 3'd2,
                                 32'h0, 0));
        end else begin
          ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 0));
        end
      end
      ahb_wait(ids[7]);
      foreach (ids[k]) begin
        if (!done) begin
          if (k == 5) begin
            if (ahb_rdata[ids[k]] !== 32'h0) begin
              fail($sformatf("MBIST_FAIL reads %h before STATUS shows done", ahb_rdata[ids[k]]));
            end
          end else if (ahb_rdata[ids[k]][STATUS_DONE] === 1'b1) begin
            done = 1'b1;
            status = ahb_rdata[ids[k]];
            done_cycle = ahb_data_start[ids[k]];
          end else if (ahb_rdata[ids[k]] !== 32'h1) begin
            fail($sformatf("STATUS reads %h while an MBIST command runs", ahb_rdata[ids[k]]));
          end
        end
      end
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("MBIST not done after %0d core cycles", limit_cycles));
        return;
      end
    end
  endtask

  task automatic check_fail_registers(logic [31:0] expected [4], string what);
    for (int k = 0; k < 4; k++) begin
      ahb_check(6'(ADDRESS_FAIL0 + 4 * k), expected[k], $sformatf("%s MBIST_FAIL%0d", what, k));
    end
  endtask

  task automatic run_mbist();
    logic [31:0] status;
    longint done_cycle;
    longint cycles;
    logic [31:0] none [4];
    int id;
    int taken;
    int command;
    none = '{32'h0, 32'h0, 32'h0, 32'h0};
    plan.make_realistic(main_rng, 2, 2, 16, 1'b0);
    power_on();
    load_plan(1'b0);
    traffic(1'b1);
    wait_results(200);

    // First run on good memories
    $display("BENCH mbist_mode raised under traffic");
    raise_mbist();
    wait_core(20);
    taken = windows_sent[0] + windows_sent[1] + windows_sent[2] + windows_sent[3];
    id = ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0001_0000, 0);
    ahb_wait(id);
    poll_until_done(60000, status, done_cycle);
    check_admitted_delivered();
    cycles = done_cycle - mbist_command_cycle;
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles < MARCH_CYCLES) begin
      fail($sformatf("MBIST done after %0d cycles, fewer than March C- takes", cycles));
    end
    wait_not_busy(2000);
    ahb_check(ADDRESS_STATUS, 32'h2, "STATUS after MBIST on good memories");
    check_fail_registers(none, "first run");

    // Second run: done must stay low from the command until the new result
    $display("BENCH second run after mbist_mode fell and rose");
    lower_mbist();
    wait_core(400);
    raise_mbist();
    wait_core(20);
    id = ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0001_0000, 0);
    ahb_wait(id);
    poll_until_done(60000, status, done_cycle);
    if (status[3:1] !== 3'b001 || done_cycle - mbist_command_cycle < MARCH_CYCLES) begin
      fail($sformatf("second run: STATUS %h after %0d cycles", status, done_cycle - mbist_command_cycle));
    end
    wait_not_busy(2000);
    ahb_check(ADDRESS_STATUS, 32'h2, "STATUS after the second run");
    check_fail_registers(none, "second run");

    // A table command after the run waits for the fall of mbist_mode and the clear
    $display("BENCH table command held until the clear after MBIST");
    command = push_table_write(TARGET_LOCATOR, 0, locator_entry(plan.locator_prefix[0], 40, 1'b1), 4'hF);
    ahb_wait(command);
    wait_core(300);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %h: a table command after the run did not wait for mbist_mode to fall", status));
    end
    if (windows_sent[0] + windows_sent[1] + windows_sent[2] + windows_sent[3] != taken) begin
      fail("windows were taken while mbist_mode was high");
    end
    lower_mbist();
    wait_not_busy(5000);
    wait_results(100);

    // Software rewrites the tables
    $display("BENCH tables rewritten after MBIST");
    load_plan(1'b1);
    wait_results(300);

    // Put back the plan's locator 0, which the held command changed
    write_table(TARGET_LOCATOR, 0, locator_entry(plan.locator_prefix[0], plan.locator_length[0], 1'b1), 4'hF);
    closing_traffic(CLOSING_RESULTS);
  endtask

  task automatic run_mbist_fail();
    logic [31:0] status;
    logic [31:0] value;
    longint done_cycle;
    logic [31:0] expected [4];
    logic [31:0] none [4];
    int stuck_slices;
    int stuck_slice;
    int stuck_bit;
    int sweep;
    int crossing;
    int ahb_span;
    longint fall_cycle;
    bit core_side;
    int ids [$];
    bit got_fail;
    none = '{32'h0, 32'h0, 32'h0, 32'h0};
    stuck_slices = 0;
    stuck_bit = -1;
    sweep = 1;
    void'($value$plusargs("stuck_slices=%d", stuck_slices));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("sweep=%d", sweep));
    if (stuck_slices <= 0 || stuck_slices > 15 || stuck_bit < 0 || stuck_bit >= GROUPS + 4) begin
      fail("run mbist_fail needs +stuck_slices=MASK and +stuck_bit=B naming the SRAMs that +sram_stuck makes fail");
      return;
    end
    expected = none;
    stuck_slice = -1;
    for (int p = 3; p >= 0; p--) begin
      if (stuck_slices[p]) begin
        expected[p][stuck_bit] = 1'b1;
        stuck_slice = p;
      end
    end
    power_on();

    // Full run with the SRAMs stuck
    $display("BENCH MBIST with SRAM %0d stuck in slices %b", stuck_bit, 4'(stuck_slices));
    raise_mbist();
    wait_core(20);
    ahb_wait(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0001_0000, 0));
    poll_until_done(60000, status, done_cycle);
    $display("BENCH MBIST done after %0d cycles, STATUS %h", done_cycle - mbist_command_cycle, status);
    wait_not_busy(2000);
    ahb_check(ADDRESS_STATUS, 32'hA, "STATUS after MBIST with a stuck SRAM");
    check_fail_registers(expected, "stuck SRAM");

    // An aborted run without a reset times the result's crossing; its command clears the old result
    lower_mbist();
    wait_core(CLEAR_CYCLES * 3);
    raise_mbist();
    wait_core(20);
    ahb_wait(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0001_0000, 0));
    wait_core(400);
    lower_mbist();
    fall_cycle = core_cycle;
    poll_until_done(5000, status, done_cycle);
    crossing = int'(done_cycle - fall_cycle);
    wait_not_busy(5000);
    ahb_check(ADDRESS_STATUS, 32'hE, "STATUS after a run aborted with a fail found");
    check_fail_registers(expected, "aborted run");
    $display("BENCH an aborted run shows done %0d cycles after mbist_mode falls", crossing);

    // An AHB-Lite reset clears the result; a read in its first cycle is taken
    ahb_reset_request = AHB_RESET_CYCLES;
    ids.delete();
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, 6'(ADDRESS_FAIL0 + 4 * stuck_slice), 3'd2, 32'h0, 0));
    ahb_wait(ids[1]);
    if (ahb_error[ids[0]] || ahb_aborted[ids[0]] || ahb_rdata[ids[0]] !== 32'h0 || ahb_rdata[ids[1]] !== 32'h0) begin
      fail($sformatf("reads in the first cycles after an AHB-Lite reset gave %h and %h", ahb_rdata[ids[0]],
                     ahb_rdata[ids[1]]));
    end
    if (ahb_data_start_hclk[ids[0]] != ahb_reset_release_cycle + 1) begin
      fail("the read after the AHB-Lite reset did not start in its first cycle");
    end
    settle_commands();
    wait_core(CLEAR_CYCLES * 3);

    // Resets in each cycle of the result's crossing
    ahb_span = crossing * 10 / 27 + 3;
    for (int offset = 0; sweep != 0 && offset <= crossing + 3 + ahb_span; offset++) begin
      raise_mbist();
      wait_core(20);
      ahb_wait(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0001_0000, 0));
      wait_core(400);
      ids.delete();
      for (int k = 0; k < 40; k++) begin
        ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, (k % 3 == 2) ? 6'(ADDRESS_FAIL0 + 4 * stuck_slice) :
                               ADDRESS_STATUS, 3'd2, 32'h0, 0));
      end
      lower_mbist();
      core_side = offset <= crossing + 3;
      if (core_side) begin
        wait_core(offset);
        core_reset_pulse(CORE_RESET_CYCLES);
      end else begin
        wait_hclk(offset - crossing - 4);
        ahb_reset_pulse();
      end
      ahb_wait(ids[ids.size() - 1]);

      // Check that every read shows the run going, cleared, or the whole result
      foreach (ids[k]) begin
        value = ahb_rdata[ids[k]];
        if (ahb_aborted[ids[k]]) begin
          continue;
        end
        if (k % 3 == 2) begin
          if (value !== 32'h0 && value !== expected[stuck_slice]) begin
            fail($sformatf("offset %0d: MBIST_FAIL%0d read %h", offset, stuck_slice, value));
          end
        end else if (value !== 32'h0 && value !== 32'h1 && value !== 32'h6 && value !== 32'h7 && value !== 32'hE &&
                     value !== 32'hF) begin
          fail($sformatf("offset %0d: STATUS read %h across the result crossing", offset, value));
        end
      end
      if (core_side) begin
        wait_not_busy(5000);
      end else begin
        settle_commands();
      end
      read_status(status);
      ahb_read(6'(ADDRESS_FAIL0 + 4 * stuck_slice), value);
      got_fail = (value == expected[stuck_slice]);
      if (core_side && !(status === 32'hE && got_fail) && !(status === 32'h6 && value === 32'h0)) begin
        fail($sformatf("offset %0d: after a core reset STATUS %h and MBIST_FAIL%0d %h disagree", offset, status,
                       stuck_slice, value));
      end
      if (!core_side && !(status === 32'hE && got_fail) && !(status === 32'h0 && value === 32'h0)) begin
        fail($sformatf("offset %0d: after an AHB-Lite reset STATUS %h and MBIST_FAIL%0d %h disagree", offset,
                       status, stuck_slice, value));
      end
      $display("BENCH %s reset %0d cycles after mbist_mode fell: STATUS %h", core_side ? "core" : "AHB-Lite",
               core_side ? offset : offset - crossing - 4, status);
      wait_core(CLEAR_CYCLES * 3);
    end

    // Load the tables and send traffic. The stuck bit 3 lies in a field that no lookup reads, in
    // every SRAM that a sign-off run names, so the results must not change.
    $display("BENCH tables loaded after MBIST with the stuck SRAMs");
    plan.make_realistic(main_rng, 2, 2, 16, 1'b0);
    load_plan(1'b0);
    closing_traffic(CLOSING_RESULTS / 4);
  endtask

  // Raise mbist_mode, write an MBIST command and lower the mode delay core cycles after the write.
  // A run stopped before the collars took the SRAMs may keep the tables, and a clear would close
  // intake for 256 cycles, so the first window taken tells the two outcomes apart.
  task automatic stop_early(int delay, output bit cleared);
    logic [31:0] status;
    logic [31:0] none [4];
    longint done_cycle;
    longint fall_cycle;
    int taken;
    none = '{32'h0, 32'h0, 32'h0, 32'h0};
    raise_mbist();
    ahb_wait(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0001_0000, 0));
    wait_core(delay);
    set_mbist_mode(1'b0);
    fall_cycle = core_cycle;
    intake_closed = 1'b0;
    taken = windows_sent[0] + windows_sent[1] + windows_sent[2] + windows_sent[3];
    while (taken == windows_sent[0] + windows_sent[1] + windows_sent[2] + windows_sent[3] &&
           core_cycle < fall_cycle + CLEAR_CYCLES) begin
      @(posedge core_clk);
    end
    cleared = core_cycle >= fall_cycle + CLEAR_CYCLES;
    if (cleared) begin
      $display("BENCH fall %0d cycles after the COMMAND write: the tables were cleared", delay);
      apply_mbist_clear(fall_cycle);
    end else begin
      $display("BENCH fall %0d cycles after the COMMAND write: the tables were kept", delay);
      release_mbist_windows();
    end
    poll_until_done(5000, status, done_cycle);
    wait_not_busy(5000);
    ahb_check(ADDRESS_STATUS, 32'h6, $sformatf("STATUS after mbist_mode fell %0d cycles after the command", delay));
    check_fail_registers(none, "run stopped early");
  endtask

  task automatic run_mbist_traffic();
    logic [31:0] status;
    longint done_cycle;
    logic [31:0] none [4];
    int taken;
    int command;
    int delay;
    bit cleared;
    none = '{32'h0, 32'h0, 32'h0, 32'h0};
    plan.make_realistic(main_rng, 2, 2, 16, 1'b0);
    power_on();
    load_plan(1'b0);
    traffic(1'b1);
    wait_results(200);

    // MBIST started while every pipe is full
    $display("BENCH mbist_mode raised and MBIST started under full-rate traffic");
    raise_mbist();
    ahb_wait(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0001_0000, 0));
    wait_core(100);
    check_admitted_delivered();
    taken = windows_sent[0] + windows_sent[1] + windows_sent[2] + windows_sent[3];
    wait_core(1500);
    read_status(status);
    if (status !== 32'h1) begin
      fail($sformatf("STATUS %h during the run", status));
    end

    // mbist_mode falls mid-run; a table command is offered at once
    $display("BENCH mbist_mode falls during the run");
    if (taken != windows_sent[0] + windows_sent[1] + windows_sent[2] + windows_sent[3]) begin
      fail("windows were taken while mbist_mode was high");
    end
    lower_mbist();
    command = push_table_write(TARGET_ADJACENCY, 3, adjacency_entry(1'b1, 24'h00C0DE, 48'h0A0B0C0D0E0F,
                                                                    48'h102030405060, main_rng.bits128()), 4'hF);
    poll_until_done(20000, status, done_cycle);
    if (status[3:1] !== 3'b011) begin
      fail($sformatf("STATUS %h after mbist_mode fell during the run, expected done and aborted", status));
    end
    ahb_wait(command);
    wait_not_busy(5000);
    ahb_check(ADDRESS_STATUS, 32'h6, "STATUS after the held table command");
    check_fail_registers(none, "aborted run");
    wait_results(200);

    // Software rewrites the tables; traffic and table writes go on
    $display("BENCH tables rewritten after the aborted run");
    load_plan(1'b1);
    wait_results(300);

    // mbist_mode falls right after the COMMAND write, before the run starts
    $display("BENCH mbist_mode falls before the run starts");
    stop_early(0, cleared);
    wait_results(100);
    load_plan(1'b1);
    wait_results(300);

    // Move the fall later one cycle at a time until the collars have taken the SRAMs, so that
    // the run is stopped in each cycle between the command and the first March operation
    $display("BENCH mbist_mode falls later after each COMMAND write");
    cleared = 1'b0;
    for (delay = 1; delay <= STOP_DELAY_LIMIT && !cleared; delay++) begin
      stop_early(delay, cleared);
      wait_results(20);
    end
    if (!cleared) begin
      fail($sformatf("the run had not started %0d cycles after the COMMAND write", STOP_DELAY_LIMIT));
    end
    $display("BENCH the first fall that cleared the tables came %0d cycles after the COMMAND write", delay - 1);
    wait_results(100);
    load_plan(1'b1);
    wait_results(300);
    closing_traffic(CLOSING_RESULTS);
  endtask

  // Resets
  int pending_target;
  int pending_index;
  entry_t pending_entry;

  task automatic reload_except(int skip_target, int skip_index);
    int last;
    last = -1;
    foreach (plan.writes[w]) begin
      if (!(plan.writes[w].target == skip_target && plan.writes[w].index == skip_index)) begin
        last = push_table_write(int'(plan.writes[w].target), int'(plan.writes[w].index), plan.writes[w].entry,
                                4'hF);
      end
    end
    ahb_wait(last);
    wait_not_busy(5000);
  endtask

  // Busy from a COMMAND write until the command ends, in core cycles
  task automatic measure_crossing(output int core_cycles);
    int id;
    longint start;
    logic [31:0] status;
    id = push_table_write(TARGET_CONFIG, 1, entry_t'(main_rng.bits128()), 4'hF);
    ahb_wait(id);
    start = core_cycle;
    status = 32'h1;
    while (status[STATUS_BUSY]) begin
      read_status(status);
    end
    core_cycles = int'(core_cycle - start);
  endtask

  // AHB-Lite resets soon after a table command
  localparam int RESET_START_EDGES = 8;
  localparam int RESET_PHASES = 16;
  localparam int RESET_STATUS_READS = 8;

  // Windows on every pipe through one SID entry, which the model must forward, or punt for a cleared entry
  function automatic void probe_sid(sid_plan_t sid, int windows, bit forwarded);
    window_t window;
    result_t model;
    bit inner_ipv6;
    inner_ipv6 = (sid.behaviour == BEHAVIOUR_DT6);
    for (int k = 0; k < windows; k++) begin
      window = build_window(plan.make_packet(main_rng, plan.make_sid(main_rng, sid), inner_ipv6,
                                             plan.pick_destination(main_rng, sid.vrf, inner_ipv6)),
                            main_rng.bits1536());
      for (int p = 0; p < 4; p++) begin
        model = shadow.lookup_now(p, window, 1'b1);
        if (model.punt == forwarded) begin
          fail($sformatf("probe of SID function %h: the model gives punt %0d with reason %0d on pipe %0d",
                         sid.function_bits, model.punt, model.reason, p));
        end
        directed_window[p].push_back(window);
        directed_beats[p].push_back(3);
      end
    end
  endfunction

  // Reset so that ahb_hresetn is first sampled low at edge start_edge after the edge that ends a COMMAND
  // data phase, at RESET_PHASES core_clk phases spread over the period
  task automatic reset_after_command(int start_edge);
    bit phase_seen [int];
    sid_plan_t first;
    sid_plan_t second;
    entry_t entry;
    int command;
    int period_ps;
    int predicted;
    int distance;
    int offset;
    int best_delay;
    int best_distance;
    int reads [$];
    int writes [$];
    string busy_text;
    string wait_text;
    bit wrong;
    bit busy_seen;
    int wrong_count;
    int busy_count;
    int breaks_before;

    drain(2000);
    wrong_count = 0;
    busy_count = 0;
    busy_watch = 1'b1;
    busy_low_seen = 1'b0;
    for (int repetition = 0; repetition < RESET_PHASES; repetition++) begin
      first = '{4'd0, free_function(4'd0), BEHAVIOUR_DT4, plan.vrfs[0]};
      second = '{4'd0, free_function(4'd0), BEHAVIOUR_DT6, plan.vrfs[0]};
      wait_not_busy(5000);
      breaks_before = busy_breaks;

      // Choose the start edge that puts the end of the COMMAND data phase farthest from the phases met
      @(negedge hclk);
      period_ps = int'(core_rise_period * 1000.0);
      best_delay = 0;
      best_distance = -1;
      for (int k = 0; k < 40; k++) begin
        predicted = core_phase_ps($realtime + (4.5 + k) * hclk_period);
        distance = period_ps;
        foreach (phase_seen[seen]) begin
          offset = (predicted - seen + period_ps) % period_ps;
          offset = (offset < period_ps - offset) ? offset : period_ps - offset;
          distance = (offset < distance) ? offset : distance;
        end
        if (distance > best_distance) begin
          best_distance = distance;
          best_delay = k;
        end
      end
      repeat (best_delay) @(negedge hclk);

      // Write the first command and reset after it
      command = push_table_write(TARGET_SID1, int'(sid_index(first.locator, first.function_bits)),
                                 sid_entry(1'b1, first.behaviour, first.locator, first.function_bits, first.vrf),
                                 4'hF);
      ahb_reset_delay = start_edge - 1;
      ahb_reset_after = command;
      ahb_wait(command);
      while (!ahb_in_reset) begin
        @(negedge hclk);
      end
      if (ahb_aborted[command] || ahb_reset_start_cycle != ahb_data_start_hclk[command] + start_edge) begin
        fail($sformatf("the AHB-Lite reset was not first sampled at edge %0d after the COMMAND write", start_edge));
      end
      phase_seen[ahb_reset_after_phase] = 1'b1;

      // Read STATUS from the first cycle after the release and write the second command. STAGE0 comes
      // after the first read in odd repetitions, so that a wait in the first cycles also shows.
      entry = sid_entry(1'b1, second.behaviour, second.locator, second.function_bits, second.vrf);
      reads.delete();
      writes.delete();
      for (int k = 0; k < RESET_STATUS_READS; k++) begin
        reads.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 0));
        if (k == (repetition % 2 == 1 ? 0 : RESET_STATUS_READS - 1)) begin
          writes.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, 6'h00, 3'd2, entry[31:0], 0));
        end
      end
      writes.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, 6'h04, 3'd2, entry[63:32], 0));
      writes.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2,
                                {16'h0, 4'hF, 4'(TARGET_SID0), sid_index(second.locator, second.function_bits)}, 0));
      ahb_wait(writes[2]);

      // Busy may read 1 until its first 0 and never again before the next COMMAND write, and a write
      // after a busy-0 read must not wait
      wrong = ahb_data_start_hclk[reads[0]] != ahb_reset_release_cycle + 1;
      busy_text = "";
      busy_seen = 1'b0;
      foreach (reads[k]) begin
        busy_text = {busy_text, $sformatf(" %0d", ahb_rdata[reads[k]][STATUS_BUSY])};
        wrong |= ahb_aborted[reads[k]] || (ahb_rdata[reads[k]] & ~32'h1) !== 32'h0;
        busy_seen |= ahb_rdata[reads[k]][STATUS_BUSY] !== 1'b0;
      end
      wait_text = "";
      foreach (writes[k]) begin
        wait_text = {wait_text, $sformatf(" %0d", ahb_waits[writes[k]])};
        wrong |= ahb_aborted[writes[k]];
      end
      busy_count += busy_seen;

      // Send traffic through both entries, which must both be whole
      settle_commands();
      wait_not_busy(5000);
      wrong |= busy_breaks != breaks_before;
      if (wrong) begin
        wrong_count++;
        $display("BENCH reset from edge %0d after COMMAND at core_clk phase %0d ps, STAGE0 after read %0d: STATUS busy%s, write waits%s%s",
                 start_edge, ahb_reset_after_phase, repetition % 2 == 1 ? 1 : RESET_STATUS_READS, busy_text,
                 wait_text, busy_breaks != breaks_before ? {", ", busy_break_text} : "");
      end
      probe_sid(first, 2, 1'b1);
      probe_sid(second, 2, 1'b1);
      drain(2000);

      // Free both indices for later repetitions, which overwrite these entries
      plan.sid_used[0][sid_index(first.locator, first.function_bits)] = 1'b0;
      plan.sid_used[0][sid_index(second.locator, second.function_bits)] = 1'b0;
    end
    busy_watch = 1'b0;
    $display("BENCH reset from edge %0d after COMMAND: %0d repetitions at %0d core_clk phases, %0d with busy 1 after the release, %0d breaking the busy rule",
             start_edge, RESET_PHASES, phase_seen.size(), busy_count, wrong_count);
    if (wrong_count > 0) begin
      fail($sformatf("after an AHB-Lite reset from edge %0d after COMMAND, STATUS busy or a write broke the rule in %0d of %0d repetitions",
                     start_edge, wrong_count, RESET_PHASES));
    end
    if (phase_seen.size() < RESET_PHASES) begin
      fail($sformatf("resets from edge %0d after COMMAND met only %0d core_clk phases", start_edge,
                     phase_seen.size()));
    end
  endtask

  // A command written between two AHB-Lite resets while the core side still carries out one from before
  localparam int BETWEEN_REPETITIONS = 12;
  localparam int RUN_END_CYCLES = 5600;
  localparam int CLEAR_END_CYCLES = 900;
  int between_wrong [2];
  int between_count [2];

  // Read STATUS back to back until the core cycle has passed a bound, and busy is low if asked
  task automatic poll_status(longint until_cycle, bit until_low, int limit_cycles);
    logic [31:0] status;
    longint start;
    bit more;
    start = core_cycle;
    do begin
      read_status(status);
      more = core_cycle < until_cycle || (until_low && status[STATUS_BUSY] !== 1'b0);
      if (more && core_cycle - start > limit_cycles) begin
        fail($sformatf("STATUS %h after %0d core cycles of polling", status, limit_cycles));
        return;
      end
    end while (more);
  endtask

  task automatic wait_reset_start();
    while (!ahb_in_reset) begin
      @(negedge hclk);
    end
  endtask

  task automatic wait_reset_end();
    while (ahb_in_reset) begin
      @(negedge hclk);
    end
  endtask

  // The first command is held by the clear after a core reset, or is an MBIST run
  task automatic command_between_resets(bit through_mbist, int repetition);
    sid_plan_t first;
    sid_plan_t second;
    entry_t entry;
    string kind;
    string problem;
    int first_command;
    int writes [$];
    int first_edge;
    int second_edge;
    int second_length;
    int first_phase;
    int breaks_before;
    int extra_before;
    longint earliest_end;
    longint release_hclk;

    kind = through_mbist ? "MBIST run" : "clear after a core reset";
    first = '{4'd0, free_function(4'd0), BEHAVIOUR_DT4, plan.vrfs[0]};
    second = '{4'd0, free_function(4'd0), BEHAVIOUR_DT6, plan.vrfs[0]};
    first_edge = 10 + main_rng.below(21);
    second_edge = 1 + main_rng.below(20);
    second_length = AHB_RESET_CYCLES + main_rng.below(3);
    problem = "";
    wait_not_busy(5000);
    wait_hclk(main_rng.below(40));
    @(negedge hclk);
    busy_watch = 1'b1;
    busy_low_seen = 1'b0;
    busy_trace = "";
    breaks_before = busy_breaks;
    extra_before = status_extra;

    // Start the first command and poll STATUS up to the first reset
    if (through_mbist) begin
      raise_mbist();
      wait_core(20);
      first_command = ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, 32'h0001_0000, 0);
    end else begin
      core_reset_pulse(CORE_RESET_CYCLES);
      first_command = push_table_write(TARGET_SID1, int'(sid_index(first.locator, first.function_bits)),
                                       sid_entry(1'b1, first.behaviour, first.locator, first.function_bits,
                                                 first.vrf), 4'hF);
    end
    ahb_reset_after = first_command;
    ahb_reset_delay = first_edge - 1;
    repeat (40) begin
      void'(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 0));
    end
    ahb_wait(first_command);
    earliest_end = through_mbist ? ahb_data_start[first_command] + MARCH_CYCLES : clear_from + CLEAR_CYCLES;
    wait_reset_start();
    drop_queued();
    first_phase = ahb_reset_after_phase;
    if (ahb_reset_start_cycle != ahb_data_end_hclk[first_command] + first_edge - 1) begin
      problem = {problem, ", the first reset missed its edge"};
    end

    // Write the second command from the first cycle after the release. Its writes wait while the first
    // command runs.
    entry = sid_entry(1'b1, second.behaviour, second.locator, second.function_bits, second.vrf);
    ended_version = shadow.version;
    writes.delete();
    writes.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, 6'h00, 3'd2, entry[31:0], 0));
    writes.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, 6'h04, 3'd2, entry[63:32], 0));
    writes.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2,
                              {16'h0, 4'hF, 4'(TARGET_SID0), sid_index(second.locator, second.function_bits)}, 0));
    repeat (40) begin
      void'(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 0));
    end
    wait_reset_end();
    release_hclk = ahb_reset_release_cycle;
    ahb_reset_after = writes[2];
    ahb_reset_delay = second_edge - 1;
    ahb_reset_length = second_length;
    ahb_wait(writes[2]);
    foreach (writes[k]) begin
      if (ahb_aborted[writes[k]] || ahb_error[writes[k]]) begin
        problem = {problem, $sformatf(", write %0d of the second command ended with error %0d aborted %0d", k,
                                      ahb_error[writes[k]], ahb_aborted[writes[k]])};
      end
    end
    if (ahb_data_start_hclk[writes[0]] != release_hclk + 1) begin
      problem = {problem, ", STAGE0 was not in the first cycle after the release"};
    end

    // The first command is still running at the release, so busy is 1 and STAGE0 waits for its end
    if (ahb_data_end[writes[0]] < earliest_end) begin
      problem = {problem, $sformatf(", STAGE0 completed %0d core cycles before the first command can end",
                                    earliest_end - ahb_data_end[writes[0]])};
    end

    // Second reset, then poll STATUS from the first cycle after it
    wait_reset_start();
    drop_queued();
    ahb_reset_length = AHB_RESET_CYCLES;
    if (ahb_reset_start_cycle != ahb_data_end_hclk[writes[2]] + second_edge - 1) begin
      problem = {problem, ", the second reset missed its edge"};
    end
    $display("BENCH command between AHB-Lite resets, %s, repetition %0d: first reset from edge %0d (core_clk phase %0d ps), STAGE0 waited %0d cycles, second reset from edge %0d for %0d cycles (phase %0d ps)",
             kind, repetition, first_edge, first_phase, ahb_waits[writes[0]], second_edge, second_length,
             ahb_reset_after_phase);
    poll_status(0, 1'b0, 0);
    wait_reset_end();

    // Let the first command end, and the MBIST clear after it
    if (through_mbist) begin
      poll_status(ahb_data_start[first_command] + RUN_END_CYCLES, 1'b0, 2 * RUN_END_CYCLES);
      lower_mbist();
    end
    poll_status(clear_from + CLEAR_END_CYCLES, 1'b1, 8000);
    repeat (16) begin
      poll_status(0, 1'b0, 0);
    end
    busy_watch = 1'b0;
    if (busy_breaks != breaks_before) begin
      problem = {problem, ", ", busy_break_text};
    end
    if (status_extra != extra_before) begin
      problem = {problem, $sformatf(", %0d STATUS reads showed bits other than busy", status_extra - extra_before)};
    end
    $display("BENCH   STATUS busy %s (C COMMAND write, R reset)%s", busy_trace, problem);
    between_count[through_mbist]++;
    if (problem != "") begin
      between_wrong[through_mbist]++;
      fail($sformatf("command between AHB-Lite resets, %s, repetition %0d: %s", kind, repetition,
                     problem.substr(2, problem.len() - 1)));
    end

    // Load the tables again and send traffic through both commands
    settle_commands();
    if (through_mbist) begin
      probe_sid(plan.sids[0], 1, 1'b0);
      drain(2000);
      load_plan(1'b1);
    end else begin
      reload_except(-1, -1);
    end
    settle_commands();
    if (!through_mbist) begin
      probe_sid(first, 1, 1'b1);
    end
    probe_sid(second, 1, 1'b1);
    drain(2000);
    plan.sid_used[0][sid_index(first.locator, first.function_bits)] = 1'b0;
    plan.sid_used[0][sid_index(second.locator, second.function_bits)] = 1'b0;
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] status;
    int ids [$];
    int id;
    int crossing;
    int target;
    int index;
    entry_t entry;
    longint release_cycle;
    longint command_cycle;
    longint fall_cycle;
    bit busy_at_reset;
    bit carried;
    string outcome;
    int beat_tries;

    plan.make_minimal(main_rng);
    power_on();
    load_plan(1'b0);
    traffic(1'b1);
    wait_results(100);

    // Core reset alone in mid-traffic, with a header and a table command in the first cycle after it
    $display("BENCH core reset alone in mid-traffic");
    read_status(status);
    entry = locator_entry(plan.locator_prefix[0], plan.locator_length[0], 1'b1);
    for (int k = 0; k < stage_words(TARGET_LOCATOR, 0); k++) begin
      ahb_write(6'(4 * k), entry[32 * k +: 32]);
    end
    core_reset_pulse(CORE_RESET_CYCLES);
    id = ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_COMMAND, 3'd2, {16'h0, 4'hF, 4'(TARGET_LOCATOR), 8'd0}, 0);
    ahb_wait(id);
    if (ahb_data_start[id] - clear_from > 8) begin
      fail("the table command after the core reset was not offered at once");
    end
    for (int k = 0; k < 8; k++) begin
      ahb_check(6'(4 * k), stage_written[k], "STAGE after a core reset");
    end
    wait_not_busy(5000);
    ahb_check(ADDRESS_STATUS, status, "STATUS after a core reset");
    wait_results(60);
    reload_except(-1, -1);
    wait_results(100);

    // Core reset in each beat of a header
    $display("BENCH core reset in each beat of a header");
    beat_tries = 0;
    while ((reset_beat_seen[0] == 0 || reset_beat_seen[1] == 0 || reset_beat_seen[2] == 0) && beat_tries < 9) begin
      while (!(sending[0] && send_beat[0] == beat_tries % 3)) begin
        @(posedge core_clk);
      end
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core(CLEAR_CYCLES + 20);
      reload_except(-1, -1);
      wait_results(40);
      beat_tries++;
    end
    if (reset_beat_seen[0] == 0 || reset_beat_seen[1] == 0 || reset_beat_seen[2] == 0) begin
      fail($sformatf("core resets landed in beats %0d %0d %0d times", reset_beat_seen[0], reset_beat_seen[1],
                     reset_beat_seen[2]));
    end

    // AHB-Lite reset alone in mid-traffic; a write and a read in its first cycle
    $display("BENCH AHB-Lite reset alone in mid-traffic");
    ahb_reset_request = AHB_RESET_CYCLES;
    ids.delete();
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b1, 6'h14, 3'd2, 32'h5151_0014, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, 6'h14, 3'd2, 32'h0, 0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_COMMAND, 3'd2, 32'h0, 0));
    ahb_wait(ids[2]);
    if (ahb_data_start_hclk[ids[0]] != ahb_reset_release_cycle + 1 || ahb_error[ids[0]] ||
        ahb_rdata[ids[1]] !== 32'h5151_0014) begin
      fail($sformatf("write in the first cycle after the AHB-Lite reset: read back %h", ahb_rdata[ids[1]]));
    end
    if (command_known && ahb_rdata[ids[2]] !== (command_written & 32'h1FFFF)) begin
      fail($sformatf("COMMAND %h after an AHB-Lite reset, written %h", ahb_rdata[ids[2]], command_written));
    end
    settle_commands();
    ahb_check(ADDRESS_STATUS, 32'h0, "STATUS after an AHB-Lite reset");
    wait_results(100);

    // Both resets together
    $display("BENCH both resets together");
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      ahb_reset_pulse();
    join
    ids.delete();
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 0));
    ahb_wait(ids[0]);
    if (ahb_rdata[ids[0]] !== 32'h0) begin
      fail($sformatf("STATUS %h after both resets", ahb_rdata[ids[0]]));
    end
    settle_commands();
    wait_results(60);
    reload_except(-1, -1);
    wait_results(100);

    // AHB-Lite reset in each cycle of a table-write crossing, under traffic
    measure_crossing(crossing);
    $display("BENCH a table command is busy for %0d core cycles", crossing);
    for (int offset = 0; offset <= crossing * 10 / 27 + 2; offset++) begin
      target = offset % 2 == 0 ? TARGET_ADJACENCY : TARGET_CONFIG;
      index = offset % 2 == 0 ? main_rng.below(2) : main_rng.below(2);
      entry = offset % 2 == 0 ? adjacency_entry(1'b1, 24'(main_rng.next64()), 48'(main_rng.next64()),
                                                48'(main_rng.next64()), main_rng.bits128()) :
                                (index == 0 ? rewrite_entry(main_rng.next64(), 12'(main_rng.next64()), 3'd5,
                                                            8'(main_rng.next64())) :
                                              entry_t'(main_rng.bits128()));
      wait_hclk(main_rng.below(3));
      ahb_wait(push_table_write(target, index, entry, 4'hF));
      wait_hclk(offset);
      ahb_reset_pulse();
      ahb_check(6'h0, stage_written[0], "STAGE0 in the first cycle after an AHB-Lite reset");
      settle_commands();
      wait_results(40);
      $display("BENCH AHB-Lite reset %0d cycles into a crossing", offset);
    end

    // Core reset in each cycle of a table-write crossing, with STATUS read in every cycle
    drain(2000);
    for (int offset = 0; offset <= crossing + 2; offset++) begin
      target = (offset % 2 == 0) ? TARGET_CONFIG : TARGET_ADJACENCY;
      index = (offset % 2 == 0) ? 1 : 0;
      entry = (offset % 2 == 0) ? entry_t'(main_rng.bits128()) :
              adjacency_entry(1'b1, 24'(main_rng.next64()), 48'(main_rng.next64()), 48'(main_rng.next64()),
                              main_rng.bits128());
      wait_core(main_rng.below(3));
      id = push_table_write(target, index, entry, 4'hF);
      ids.delete();
      for (int k = 0; k < 260; k++) begin
        ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 0));
      end
      ahb_wait(id);
      command_cycle = ahb_data_start[id];
      wait_core(offset);
      core_reset_pulse(CORE_RESET_CYCLES);
      release_cycle = clear_from;
      ahb_wait(ids[ids.size() - 1]);

      // When busy fell, against the reset
      busy_at_reset = 1'b0;
      fall_cycle = -1;
      foreach (ids[k]) begin
        if (ahb_data_start[ids[k]] <= core_reset_cycle) begin
          busy_at_reset = ahb_rdata[ids[k]][STATUS_BUSY];
        end
        if (fall_cycle < 0 && ahb_rdata[ids[k]][STATUS_BUSY] === 1'b0 && ahb_data_start[ids[k]] > command_cycle) begin
          fall_cycle = ahb_data_start[ids[k]];
        end
      end
      if (fall_cycle < 0) begin
        wait_not_busy(5000);
        fall_cycle = core_cycle;
      end
      carried = fall_cycle > release_cycle + CLEAR_CYCLES;
      outcome = carried ? "carried out after the clear" : "not carried out";
      $display("BENCH core reset %0d cycles after COMMAND (busy %0d then): busy fell %0d cycles after release, %s",
               core_reset_cycle - command_cycle, busy_at_reset, fall_cycle - release_cycle, outcome);

      // A command still busy when the core side could not yet have committed it is carried out after the clear
      if (busy_at_reset && core_reset_cycle - command_cycle < 10 && !carried) begin
        fail($sformatf("core reset %0d cycles after COMMAND: busy fell %0d cycles after release, before the clear ended, and the command was dropped",
                       core_reset_cycle - command_cycle, fall_cycle - release_cycle));
      end
      if (!carried && fall_cycle > release_cycle + 8) begin
        fail($sformatf("core reset %0d cycles after COMMAND: busy fell %0d cycles after release, during the clear",
                       core_reset_cycle - command_cycle, fall_cycle - release_cycle));
      end

      // Traffic then shows whether the entry is the new one or cleared, never a mix
      issue_cycle[shadow.clear(1'b1)] = core_cycle;
      if (carried) begin
        issue_cycle[shadow.write(target, index, entry, 4'hF)] = core_cycle;
      end
      ended_version = shadow.version;
      reload_except(target, index);
      traffic(1'b1);
      wait_results(40);
      drain(2000);
    end

    // Reset the AHB-Lite side from each of the first edges after a COMMAND write, on the whole plan
    $display("BENCH AHB-Lite resets from edges 1 to %0d after a COMMAND write", RESET_START_EDGES);
    reload_except(-1, -1);
    for (int start_edge = 1; start_edge <= RESET_START_EDGES; start_edge++) begin
      reset_after_command(start_edge);
    end

    // A command between two AHB-Lite resets, behind a table clear or an MBIST run
    $display("BENCH a command between two AHB-Lite resets while the core side still carries out an earlier one");
    between_count = '{0, 0};
    between_wrong = '{0, 0};
    for (int repetition = 0; repetition < BETWEEN_REPETITIONS; repetition++) begin
      command_between_resets(repetition % 2 == 1, repetition / 2);
    end
    $display("BENCH command between AHB-Lite resets: %0d of %0d behind the clear and %0d of %0d behind MBIST broke STATUS or waits",
             between_wrong[0], between_count[0], between_wrong[1], between_count[1]);

    // Fail a run in which no clear saw a beat offered
    $display("BENCH %0d pipes checked for two buffered beats during a clear", buffer_checks);
    if (buffer_checks == 0) begin
      fail("no pipe offered a beat through a whole clear, so the port buffers went unchecked");
    end
  endtask

  initial begin
    wait_core(1);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "tables": run_tables();
      "punt": run_punt();
      "ahb": run_ahb();
      "mbist": run_mbist();
      "mbist_fail": run_mbist_fail();
      "mbist_traffic": run_mbist_traffic();
      "resets": run_resets();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
