// Header input

module gw_hdr_input (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Header beats
  input  logic          hdr_valid,
  input  logic          hdr_last,
  input  logic [511:0]  hdr_data,
  output logic          hdr_ready,

  // Intake control
  input  logic          intake_open,

  // Window towards the aligner
  output logic [1535:0] window,
  output logic [1:0]    window_loaded,
  output logic          win_admit,
  output logic          win_framing,
  output logic          front_busy
);

  localparam int GROUPS = 8;

  logic [1:0][512:0] skid_q;
  logic [1:0]        skid_count_q;
  logic              skid_read_q;
  logic [GROUPS-1:0] head_port_q;
  logic [GROUPS-1:0] head_entry_q;
  logic              skid_write_q;
  logic              port_open_q;
  logic [1:0]        beat_q;
  logic [1:0]        since_close_q;

  logic              port_take;
  logic              skid_empty;
  logic              head_valid;
  logic              head_last;
  logic [511:0]      head_data;
  logic              start_ok;
  logic              close_ok;
  logic              accept;
  logic              close;
  logic              skid_pop;
  logic              skid_push;
  logic [1:0]        skid_count_next;
  logic              port_open_next;
  logic [1:0]        beat_next;
  logic [2:0]        slot_load;

  // Pick the head beat, from the skid buffer first
  assign port_take = hdr_valid & hdr_ready;
  assign skid_empty = skid_count_q == 2'd0;
  assign head_valid = skid_empty ? port_take : 1'b1;
  assign head_last = skid_empty ? hdr_last : skid_q[skid_read_q][512];

  // Copy the head select once for every 64 data bits, because one flop
  // cannot drive the select of the whole beat within a core cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_port_q <= '1;
      head_entry_q <= '0;
    end else begin
      head_port_q <= {GROUPS{skid_count_next == 2'd0}};
      if (skid_pop) begin
        head_entry_q <= ~head_entry_q;
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_head
    assign head_data[64*group +: 64] = head_port_q[group] ? hdr_data[64*group +: 64] :
                                       skid_q[head_entry_q[group]][64*group +: 64];
  end

  // Accept the head beat
  // A window may only start while intake is open, and a short window may
  // only close three cycles after the previous close. A third or later beat
  // can always close, because its window started after that close.
  assign start_ok = (beat_q != 2'd0) | intake_open;
  assign close_ok = beat_q[1] | (since_close_q == 2'd3);
  assign accept = head_valid & start_ok & (~head_last | close_ok);
  assign close = accept & head_last;

  // Move beats through the skid buffer
  assign skid_pop = ~skid_empty & accept;
  assign skid_push = port_take & ~(skid_empty & accept);
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};
  assign port_open_next = port_take ? ~hdr_last : port_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
      port_open_q <= 1'b0;
      hdr_ready <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      if (skid_pop) begin
        skid_read_q <= ~skid_read_q;
      end
      if (skid_push) begin
        skid_write_q <= ~skid_write_q;
      end
      port_open_q <= port_open_next;
      // Leave room for the beat that arrives before hdr_ready falls. With
      // intake closed, only the rest of a window already begun is taken.
      hdr_ready <= (skid_count_next != 2'd2) & (intake_open | port_open_next);
    end
  end

  // Store parked beats, one gated entry each
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic         entry_clk;
    logic [512:0] entry_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (skid_push & (skid_write_q == 1'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {hdr_last, hdr_data};
    end

    assign skid_q[entry] = entry_q;
  end

  // Count beats and closes
  assign beat_next = ~accept ? beat_q :
                     head_last ? 2'd0 :
                     (beat_q == 2'd3) ? 2'd3 : beat_q + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 2'd0;
      since_close_q <= 2'd3;
      win_admit <= 1'b0;
      win_framing <= 1'b0;
      front_busy <= 1'b0;
    end else begin
      beat_q <= beat_next;
      if (close) begin
        since_close_q <= 2'd1;
      end else if (since_close_q != 2'd3) begin
        since_close_q <= since_close_q + 2'd1;
      end
      win_admit <= close;
      if (close) begin
        win_framing <= beat_q != 2'd2;
      end
      // An open window counts as busy too, because it will enter the pipe.
      front_busy <= (beat_next != 2'd0) | close | win_admit;
    end
  end

  // Load the window slots
  // The slot enables do not wait for hdr_last, to keep it off the wide
  // enables. A slot may therefore load a beat that is then held back, such as
  // a short window's last beat waiting for its close, and it loads the same
  // beat again when that beat is accepted.
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic         slot_clk;
    logic [511:0] slot_q;

    assign slot_load[slot] = head_valid & (beat_q == 2'(slot)) & start_ok;

    clock_gate u_gate (
      .clk     (clk),
      .en      (slot_load[slot]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= head_data;
    end

    assign window[1535-512*slot -: 512] = slot_q;
  end

  // Tell the aligner which slots changed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_loaded <= 2'b00;
    end else begin
      window_loaded <= slot_load[1:0];
    end
  end

endmodule
