// Locator match

module gw_locator_match
  import gw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Locator writes
  input  logic        loc_we,
  input  logic [3:0]  loc_index,
  input  logic [71:0] loc_entry,

  // Active SID bits 127:48 at edge 2
  input  logic        a2_valid,
  input  logic [79:0] a2_sid_top,

  // Result at edge 3, function and locator from edge 3 to 4
  output logic        hit,
  output logic [3:0]  locator,
  output logic [15:0] sid_function
);

  localparam int PAIRS = LOCATORS * (LOCATORS - 1) / 2;

  // Place of pair (m, n), m < n, in the order matrix
  function automatic int pair(input int m, input int n);
    return m * (2 * LOCATORS - m - 1) / 2 + n - m - 1;
  endfunction

  logic [LOCATORS-1:0] valid_q;
  logic [PAIRS-1:0]    ahead_q;
  logic [6:0]          new_length;
  logic [LOCATORS-1:0] old_ahead;
  logic [LOCATORS-1:0] new_ahead;
  logic [63:0]         covered [LOCATORS];
  logic [LOCATORS-1:0] match;
  logic [LOCATORS-1:0] beaten;
  logic [LOCATORS-1:0] winner;
  logic [64:1]         longest;
  logic                bank_clk;
  logic [LOCATORS-1:0] winner_q;
  logic [64:1]         longest_q;
  logic [79:0]         sid_q;
  logic [64:0]         length_onehot;

  assign new_length = loc_entry[70:64];

  for (genvar n = 0; n < LOCATORS; n++) begin : g_entry
    logic        entry_clk;
    logic [63:0] prefix_q;
    logic [6:0]  length_q;

    // Store the entry
    clock_gate u_gate (
      .clk     (clk),
      .en      (loc_we & (loc_index == 4'(n))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      prefix_q <= loc_entry[63:0];
      length_q <= loc_entry[70:64];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[n] <= 1'b0;
      end else if (loc_we & (loc_index == 4'(n))) begin
        valid_q[n] <= loc_entry[71];
      end
    end

    // Rank the entry against a new length
    assign old_ahead[n] = length_q >= new_length;
    assign new_ahead[n] = new_length >= length_q;

    // Compare the SID with the prefix
    for (genvar i = 0; i < 64; i++) begin : g_bit
      assign covered[n][i] = length_q > 7'(63 - i);
    end

    assign match[n] = valid_q[n] & (length_q <= 7'd64) & ~|((a2_sid_top[79:16] ^ prefix_q) & covered[n]);
  end

  // Update the order matrix with the entry
  // Bit pair(m, n) is set when locator m wins over locator n. Ranking at
  // write time keeps 120 length comparators off the packet path.
  always_ff @(posedge clk) begin
    if (loc_we) begin
      for (int m = 0; m < LOCATORS; m++) begin
        for (int n = m + 1; n < LOCATORS; n++) begin
          if (loc_index == 4'(m)) begin
            ahead_q[pair(m, n)] <= new_ahead[n];
          end else if (loc_index == 4'(n)) begin
            ahead_q[pair(m, n)] <= old_ahead[m];
          end
        end
      end
    end
  end

  // Keep the longest match
  always_comb begin
    for (int n = 0; n < LOCATORS; n++) begin
      beaten[n] = 1'b0;
      for (int m = 0; m < n; m++) begin
        beaten[n] = beaten[n] | (match[m] & ahead_q[pair(m, n)]);
      end
      for (int m = n + 1; m < LOCATORS; m++) begin
        beaten[n] = beaten[n] | (match[m] & ~ahead_q[pair(n, m)]);
      end
      winner[n] = match[n] & ~beaten[n];
    end
  end

  // Code the winning length as a thermometer
  always_comb begin
    for (int l = 1; l <= 64; l++) begin
      longest[l] = 1'b0;
      for (int n = 0; n < LOCATORS; n++) begin
        longest[l] = longest[l] | (match[n] & covered[n][64-l]);
      end
    end
  end

  // Register the result at edge 3
  clock_gate u_bank_gate (
    .clk     (clk),
    .en      (a2_valid),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    hit <= |match;
    winner_q <= winner;
    longest_q <= longest;
    sid_q <= a2_sid_top;
  end

  // Take the 16 bits behind the locator
  always_comb begin
    length_onehot[0] = ~longest_q[1];
    for (int l = 1; l < 64; l++) begin
      length_onehot[l] = longest_q[l] & ~longest_q[l+1];
    end
    length_onehot[64] = longest_q[64];
  end

  always_comb begin
    sid_function = '0;
    for (int l = 0; l <= 64; l++) begin
      sid_function = sid_function | ({16{length_onehot[l]}} & sid_q[64-l +: 16]);
    end
  end

  // Encode the winner
  always_comb begin
    locator = '0;
    for (int n = 0; n < LOCATORS; n++) begin
      locator = locator | ({4{winner_q[n]}} & 4'(n));
    end
  end

endmodule
