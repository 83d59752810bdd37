// Active SID pick

module gw_sid_pick #(
  parameter int FIRST = 0,
  parameter int COUNT = 64,
  parameter int SLOTS = 1,
  parameter logic [SLOTS-1:0][6:0] BASE = '0
) (
  input  logic [COUNT*16-1:0] halves,
  input  logic [SLOTS-1:0]    select,
  output logic [127:0]        sid
);

  logic [SLOTS-1:0][127:0] choice;

  // Halfwords outside this part of the window read as zero
  function automatic logic [15:0] half(input logic [COUNT*16-1:0] source, input int position);
    if ((position >= FIRST) && (position < FIRST + COUNT)) begin
      return source[(FIRST + COUNT - 1 - position) * 16 +: 16];
    end
    return 16'h0000;
  endfunction

  // Lay out the candidates of every slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar index = 0; index < 8; index++) begin : g_half
      assign choice[slot][127-16*index -: 16] = half(halves, int'(BASE[slot]) + index);
    end
  end

  // Select by the one-hot slot
  always_comb begin
    sid = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      sid = sid | (choice[slot] & {128{select[slot]}});
    end
  end

endmodule
