// Static 2:1 clock mux made of kit cells, with stable instance names for constraints.
module l1d_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic muxed_clk
);

  logic functional_select;

  // The library has no mux cell, and a mux is not unate in its select, so
  // the select is inverted by its own cell and an AND-OR cell does the rest.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (test_select),
    .Y (functional_select)
  );

  // The AND-OR form can glitch while the select changes, so test_select must
  // only change while both clocks are stopped or ignored.
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_select),
    .Y  (muxed_clk)
  );

endmodule
