// Root clock select between a functional clock and the test clock
module dbe_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  assign clk = test_mode ? test_clk : func_clk;

endmodule
