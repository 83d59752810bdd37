// Pass-through pipeline

module gw_pass_pipe #(
  parameter int WIDTH = 600
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pass_in,
  output logic [WIDTH-1:0] pass_out
);

  logic [WIDTH-1:0] south;
  logic [WIDTH-1:0] middle;

  // Carry the bus through south, middle and north stages with no reset,
  // because the bus has no ready and must pass words during a core reset.
  always_ff @(posedge clk) begin
    south <= pass_in;
    middle <= south;
    pass_out <= middle;
  end

endmodule
