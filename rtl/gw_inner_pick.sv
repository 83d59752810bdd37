// Inner header field pick

module gw_inner_pick #(
  parameter int FIRST = 0,
  parameter int COUNT = 64,
  parameter int SLOTS = 1,
  parameter logic [SLOTS-1:0][6:0] BASE = '0
) (
  input  logic [COUNT*16-1:0] halves,
  input  logic [SLOTS-1:0]    inner4,
  input  logic [SLOTS-1:0]    inner6,
  output logic [127:0]        dst,
  output logic [31:0]         src_words,
  output logic [15:0]         ports_fold,
  output logic [7:0]          protocol,
  output logic                version_bad,
  output logic                options,
  output logic                transport
);

  // Candidate fields of one slot and family
  typedef struct packed {
    logic [127:0] dst;
    logic [127:0] src;
    logic [31:0]  ports;
    logic [7:0]   protocol;
    logic         version_bad;
    logic         options;
    logic         transport;
  } fields_t;

  fields_t [SLOTS-1:0] choice4;
  fields_t [SLOTS-1:0] choice6;
  fields_t             picked;

  // Halfwords outside this part of the window read as zero
  function automatic logic present(input int position);
    return (position >= FIRST) && (position < FIRST + COUNT);
  endfunction

  function automatic logic [15:0] half(input logic [COUNT*16-1:0] source, input int position);
    if (present(position)) begin
      return source[(FIRST + COUNT - 1 - position) * 16 +: 16];
    end
    return 16'h0000;
  endfunction

  function automatic logic [7:0] octet(input logic [COUNT*16-1:0] source, input int offset);
    logic [15:0] word;
    word = half(source, offset / 2);
    return (offset % 2 == 0) ? word[15:8] : word[7:0];
  endfunction

  function automatic logic is_transport(input logic [7:0] value);
    return (value == 8'd6) | (value == 8'd17);
  endfunction

  // Lay out the candidates of every slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int Q = int'(BASE[slot]);

    logic [7:0] version;
    logic [7:0] protocol4;
    logic [7:0] protocol6;

    assign version = octet(halves, 2 * Q);
    assign protocol4 = octet(halves, 2 * Q + 9);
    assign protocol6 = octet(halves, 2 * Q + 6);

    assign choice4[slot].dst = {half(halves, Q + 8), half(halves, Q + 9), 96'h0};
    assign choice4[slot].src = {half(halves, Q + 6), half(halves, Q + 7), 96'h0};
    assign choice4[slot].ports = {half(halves, Q + 10), half(halves, Q + 11)};
    assign choice4[slot].protocol = protocol4;
    assign choice4[slot].version_bad = present(Q) & (version[7:4] != 4'd4);
    assign choice4[slot].options = present(Q) & (version[3:0] != 4'd5);
    assign choice4[slot].transport = present(Q + 4) & is_transport(protocol4);

    for (genvar index = 0; index < 8; index++) begin : g_half
      assign choice6[slot].dst[127-16*index -: 16] = half(halves, Q + 12 + index);
      assign choice6[slot].src[127-16*index -: 16] = half(halves, Q + 4 + index);
    end
    assign choice6[slot].ports = {half(halves, Q + 20), half(halves, Q + 21)};
    assign choice6[slot].protocol = protocol6;
    assign choice6[slot].version_bad = present(Q) & (version[7:4] != 4'd6);
    assign choice6[slot].options = 1'b0;
    assign choice6[slot].transport = present(Q + 3) & is_transport(protocol6);
  end

  // Select by the one-hot slot
  always_comb begin
    picked = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      picked = picked | (choice4[slot] & {$bits(fields_t){inner4[slot]}});
      picked = picked | (choice6[slot] & {$bits(fields_t){inner6[slot]}});
    end
  end

  // Fold the source to 32 bits and the ports to 16
  assign src_words = picked.src[127:96] ^ picked.src[95:64] ^ picked.src[63:32] ^ picked.src[31:0];

  assign ports_fold = picked.ports[31:16] ^ picked.ports[15:0];
  assign dst = picked.dst;
  assign protocol = picked.protocol;
  assign version_bad = picked.version_bad;
  assign options = picked.options;
  assign transport = picked.transport;

endmodule
