// Core reset synchronizer

module gw_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_async_n,
  output logic              rst_early_n,
  output logic [COPIES-1:0] rst_n
);

  logic rst_sync_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_sync_n)
  );

  // Reset the broadcast registers one cycle ahead of the slices and port
  // buffers, so that no table or MBIST beat reaches a slice in reset
  always_ff @(posedge clk) begin
    rst_early_n <= rst_sync_n;
  end

  // Fan out through one register per destination
  always_ff @(posedge clk) begin
    rst_n <= {COPIES{rst_early_n}};
  end

endmodule
