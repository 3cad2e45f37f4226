module fec_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no 2:1 mux cell, so the mux is an AO22 with an inverted select.
  // Its instance name is fixed because the SDC defines the AXI clock on its output.
  INVx2_ASAP7_75t_R select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R mux (
    .A1(clk1),
    .A2(select),
    .B1(clk0),
    .B2(select_n),
    .Y (clk_out)
  );

endmodule
