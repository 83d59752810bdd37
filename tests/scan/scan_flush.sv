// Scan flush sequence and check

module scan_flush #(
  parameter int CHAINS = 1,
  parameter int LENGTH [CHAINS] = '{1},
  parameter bit INVERT [CHAINS] = '{0},
  parameter int MARGIN = 64
) (
  output logic              clk,
  output logic              reset_n,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 20;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int SHIFTS = longest() + MARGIN;

  logic pattern [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS+1];

  initial clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  // Fill each chain's pattern from its own xorshift generator, so that two
  // swapped chains of one length still differ
  function automatic void make_patterns(int unsigned seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = seed ^ (32'h9e3779b9 * (chain + 1));
      if (state == 0) state = 32'h1;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[31];
      end
    end
  endfunction

  // Find the delay and polarity at which the output repeats the pattern
  function automatic void measure(int chain, output int delay, output bit invert);
    delay = -1;
    invert = 1'b0;
    for (int candidate = 1; candidate <= SHIFTS - MARGIN; candidate++) begin
      bit match = 1'b1;
      logic first = seen[chain][candidate] ^ pattern[chain][0];
      if ($isunknown(first)) continue;
      for (int shift = candidate; shift <= SHIFTS; shift++) begin
        if (seen[chain][shift] !== (pattern[chain][shift-candidate] ^ first)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        delay = candidate;
        invert = first;
        return;
      end
    end
  endfunction

  int unsigned seed;
  int failures = 0;
  int unknown_chains = 0;
  int unknown_at_start = 0;

  initial begin
    seed = $urandom;
    if (CHAINS < 1 || LENGTH[0] < 1) begin
      $display("SCAN FAIL no scan chain to test");
      $error("no scan chain");
      $finish;
    end
    make_patterns(seed);
    $display("SCAN %0d chains, longest %0d, %0d shifts, pattern seed %0d", CHAINS, longest(), SHIFTS, seed);

    // Reset with shift off
    reset_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    // Shift the patterns through every chain at once
    scan_en = 1'b1;
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        if (shift < SHIFTS) scan_in[chain] = pattern[chain][shift];
      end
      if (shift % 200 == 0) $display("SCAN shift %0d of %0d", shift, SHIFTS);
    end
    scan_en = 1'b0;

    // Count the outputs that were unknown before the flush
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(seen[chain][0])) unknown_at_start++;
    end
    $display("SCAN %0d of %0d outputs unknown before the first shift", unknown_at_start, CHAINS);

    // Compare each chain with its entry in the chain order
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      bit invert;
      int unknown;
      unknown = 0;
      for (int shift = SHIFTS - MARGIN; shift <= SHIFTS; shift++) begin
        if ($isunknown(seen[chain][shift])) unknown++;
      end
      measure(chain, delay, invert);
      if (unknown > 0) begin
        unknown_chains++;
        failures++;
        $display("SCAN chain %0d: output unknown in %0d of the last %0d shifts, expected length %0d", chain, unknown, MARGIN + 1, LENGTH[chain]);
      end else if (delay < 0) begin
        failures++;
        $display("SCAN chain %0d: output never repeats the pattern, expected length %0d", chain, LENGTH[chain]);
      end else if (delay != LENGTH[chain] || invert != INVERT[chain]) begin
        failures++;
        $display("SCAN chain %0d: measured length %0d%s, chain order gives %0d%s", chain, delay, invert ? " inverting" : "",
                 LENGTH[chain], INVERT[chain] ? " inverting" : "");
      end else begin
        $display("SCAN chain %0d: measured length %0d%s, as in the chain order", chain, delay, invert ? " inverting" : "");
      end
    end

    if (failures > 0) begin
      $display("SCAN FAIL %0d of %0d chains wrong, %0d unknown", failures, CHAINS, unknown_chains);
      $error("scan flush failed");
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
