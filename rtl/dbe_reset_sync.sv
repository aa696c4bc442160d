// Reset synchronizer with an early port reset. The port reset rises one cycle
// before the logic reset and falls with it, so no port takes a transfer while
// the logic behind it is in reset.
module dbe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst,
  output logic rst
);

  logic meta;
  logic early;

  // Sampled on clock edges, so assertion and release are both synchronous
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    early <= meta;
    rst <= early;
  end

  assign port_rst = early | rst;

endmodule
