// SID function table

module gw_sid_table
  import gw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lookup from edge 3 to 4
  input  logic         lookup_slot,
  input  logic         lookup_read,
  input  logic [3:0]   locator,
  input  logic [15:0]  sid_function,

  // Way result from edge 6 to 7
  output logic         hit,
  output logic [1:0]   behaviour,
  output logic [11:0]  vrf,

  // Table write
  input  logic [1:0]   write_request,
  input  logic         write_done,
  input  logic [7:0]   write_index,
  input  logic [63:0]  write_data,
  output logic [1:0]   write_settled,

  // MBIST
  input  logic         bist_sel,
  input  logic         bist_clear,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  output logic [1:0]   bist_fail
);

  logic [7:0]  sid_index;
  logic [3:0]  locator_q;
  logic [15:0] function_q;
  logic [63:0] entry [2];
  logic [1:0]  way_hit;

  // Hash locator and function
  assign sid_index = sid_function[15:8] ^ sid_function[7:0] ^ {locator, 4'b0000};

  // Hold the key for the way compare
  always_ff @(posedge clk) begin
    if (lookup_slot) begin
      locator_q <= locator;
      function_q <= sid_function;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_way
    gw_sram_collar #(
      .WIDTH (64)
    ) u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read          (lookup_read),
      .read_index    (sid_index),
      .read_data     (entry[way]),
      .write_request (write_request[way]),
      .write_done    (write_done),
      .slot_busy     (lookup_slot),
      .write_index   (write_index),
      .write_data    (write_data),
      .write_settled (write_settled[way]),
      .bist_sel      (bist_sel),
      .bist_clear    (bist_clear),
      .bist_valid    (bist_valid),
      .bist_write    (bist_write),
      .bist_addr     (bist_addr),
      .bist_value    (bist_value),
      .bist_checker  (bist_checker),
      .bist_fail     (bist_fail[way])
    );

    // Compare the way with the packet
    assign way_hit[way] = entry[way][63]
                        & ((entry[way][62:61] == BEHAVIOUR_DT4) | (entry[way][62:61] == BEHAVIOUR_DT6))
                        & (entry[way][60:57] == locator_q)
                        & (entry[way][56:41] == function_q);
  end

  // Prefer way 0
  assign hit = |way_hit;
  assign behaviour = way_hit[0] ? entry[0][62:61] : entry[1][62:61];
  assign vrf = way_hit[0] ? entry[0][40:29] : entry[1][40:29];

endmodule
