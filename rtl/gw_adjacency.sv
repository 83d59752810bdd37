// Adjacency table

module gw_adjacency (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lookup from edge 10 to 11, entry at edge 13
  input  logic         lookup_slot,
  input  logic         lookup_read,
  input  logic [7:0]   lookup_index,
  output logic [255:0] entry,

  // Table write
  input  logic [1:0]   write_request,
  input  logic         write_done,
  input  logic [7:0]   write_index,
  input  logic [255:0] write_data,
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

  // Half 0 holds entry bits 127:0 and half 1 bits 255:128
  for (genvar half = 0; half < 2; half++) begin : g_half
    gw_sram_collar #(
      .WIDTH (128)
    ) u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read          (lookup_read),
      .read_index    (lookup_index),
      .read_data     (entry[128*half +: 128]),
      .write_request (write_request[half]),
      .write_done    (write_done),
      .slot_busy     (lookup_slot),
      .write_index   (write_index),
      .write_data    (write_data[128*half +: 128]),
      .write_settled (write_settled[half]),
      .bist_sel      (bist_sel),
      .bist_clear    (bist_clear),
      .bist_valid    (bist_valid),
      .bist_write    (bist_write),
      .bist_addr     (bist_addr),
      .bist_value    (bist_value),
      .bist_checker  (bist_checker),
      .bist_fail     (bist_fail[half])
    );
  end

endmodule
