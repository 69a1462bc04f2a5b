// Clock inverter kept as one kit cell, so that constraints can name its pins.
module l1d_clock_inverter (
  input  logic clk,
  output logic inverted_clk
);

  INVx2_ASAP7_75t_L u_inverter (
    .A (clk),
    .Y (inverted_clk)
  );

endmodule
