// Clock select

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  // AO22 as a 2:1 mux, because the kit has no mux cell and sel is a static mode pin
  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk)
  );

endmodule
