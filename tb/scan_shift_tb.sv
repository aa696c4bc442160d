`timescale 1ns/1ps
// Scan shift of a minium_dbe gate netlist: a random pattern through every chain
module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam int COMPARED = 64;
  localparam real HALF_PERIOD = 5.0;

  logic test_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Unused outputs of the design
  logic flit_valid;
  logic [127:0] flit_data;
  logic desc_ready;
  logic nack_ready;
  logic cpl_valid;
  logic [63:0] cpl_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Shift mode: every root select passes test_clk, functional clocks stay low
  minium_dbe dut (
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .cfg_clk(1'b0),
    .cfg_rst_n(1'b1),
    .lane_rclk0(1'b0),
    .lane_rclk1(1'b0),
    .lane_rclk2(1'b0),
    .lane_rclk3(1'b0),
    .lane0_rst_n(1'b1),
    .lane1_rst_n(1'b1),
    .lane2_rst_n(1'b1),
    .lane3_rst_n(1'b1),
    .lane0_data(32'd0),
    .lane1_data(32'd0),
    .lane2_data(32'd0),
    .lane3_data(32'd0),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(96'd0),
    .nack_valid(1'b0),
    .nack_ready(nack_ready),
    .nack_data(24'd0),
    .cpl_valid(cpl_valid),
    .cpl_ready(1'b0),
    .cpl_data(cpl_data),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_clk(test_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int cycles;
  int seed = 1;
  int failed;

  initial begin
    // Chain lengths and polarities, as traced in the netlist
    void'($value$plusargs("seed=%d", seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift: FAIL no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan_shift: FAIL no polarity for chain %0d", chain);
      end
      cycles = (length[chain] + COMPARED > cycles) ? length[chain] + COMPARED : cycles;
    end

    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles + 1];
      for (int index = 0; index <= cycles; index++) pattern[chain][index] = 1'($urandom);
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // Bit n enters before rising edge n and leaves the chain after edge n + length - 1
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_count];
      #(HALF_PERIOD);
      test_clk = 1;
      #(HALF_PERIOD);
      test_clk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain] && edge_count < length[chain] + COMPARED) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][edge_count - length[chain] + 1] ^ invert[chain])) begin
            mismatches[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %0d of %0d bits wrong, %0d unknown", chain, length[chain],
               mismatches[chain], COMPARED, unknowns[chain]);
      if (mismatches[chain] > 0 || unknowns[chain] > 0) failed++;
    end
    if (failed > 0) begin
      $error("scan_shift: FAIL %0d of %0d chains lose the pattern", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS %0d chains shift %0d bits each after their length, up to %0d cycles", CHAINS, COMPARED, cycles);
    end
    $finish;
  end

endmodule
