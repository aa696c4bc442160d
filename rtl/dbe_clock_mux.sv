// Root clock select between a functional clock and the test clock
module dbe_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // Kit cells, so that case analysis on test_mode cuts the other clock in timing.
  // Synthesis builds a plain mux with a consensus term, through which both clocks
  // reach the registers in either mode.
  logic func_select;

  INVx1_ASAP7_75t_R u_select (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(test_mode),
    .A2(test_clk),
    .B1(func_select),
    .B2(func_clk),
    .Y(clk)
  );

endmodule
