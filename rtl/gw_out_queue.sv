// Output queue and intake credits

module gw_out_queue #(
  parameter int WIDTH = 278,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Packets from the lookup
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_context,

  // Towards the encapsulation builder
  output logic             out_valid,
  output logic [WIDTH-1:0] out_context,
  input  logic             out_ready,

  // Credits
  input  logic             win_admit,
  input  logic             result_taken,
  input  logic             intake_hold,
  output logic             intake_open
);

  // A packet holds a credit from its win_admit pulse until its result is
  // taken, and the queue and the output register hold DEPTH + 1 results.
  // Intake opens only while two places are free: one for a window that
  // closed in the cycle before and is not counted yet, one for the window
  // that may start.
  localparam int PLACES = DEPTH + 1;
  localparam int OPEN_LIMIT = PLACES - 2;
  localparam int COUNT_BITS = $clog2(PLACES + 1);

  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] credit_q;
  logic [COUNT_BITS-1:0] credit_next;
  logic [DEPTH-1:0]      write_slot_q;
  logic [DEPTH-1:0]      read_slot_q;
  logic [DEPTH-1:0][WIDTH-1:0] slot_masked;
  logic                  empty;
  logic                  push;
  logic                  pop;
  logic [WIDTH-1:0]      head;

  // Pass the queue by when it is empty
  assign empty = count_q == '0;
  assign out_valid = in_valid | ~empty;
  assign out_context = empty ? in_context : head;
  assign pop = ~empty & out_ready;
  assign push = in_valid & ~(empty & out_ready);

  // Store entries, one gated slot each
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (push & write_slot_q[slot]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= in_context;
    end

    assign slot_masked[slot] = slot_q & {WIDTH{read_slot_q[slot]}};
  end

  // Select the head
  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head = head | slot_masked[slot];
    end
  end

  // Advance the one-hot pointers and the fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= DEPTH'(1);
      read_slot_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Count credits and open intake
  assign credit_next = credit_q + COUNT_BITS'(win_admit) - COUNT_BITS'(result_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      intake_open <= 1'b0;
    end else begin
      credit_q <= credit_next;
      intake_open <= (credit_next <= COUNT_BITS'(OPEN_LIMIT)) & ~intake_hold;
    end
  end

endmodule
