`timescale 1ns/1ps
// Four-state reset check of minium_dbe: no control output is unknown once every reset has been applied at its minimum length
module reset_xcheck_tb;

  localparam int LANES = 4;
  localparam int SETTLE_CYCLES = 400;

  // Minimum reset lengths, each in cycles of its own clock
  int core_reset_cycles = 32;
  int lane_reset_cycles = 16;
  int cfg_reset_cycles = 8;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic [LANES-1:0] lane_clk = '0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic [LANES-1:0] lane_rst_n = '0;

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

  // Clocks: cfg_clk is core_clk divided by two with rising edges aligned,
  // and the lane clocks run at 1.28 ns with phases of their own.
  initial begin
    forever begin
      #0.5;
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #0.5;
      core_clk = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(0.17 + 0.29 * lane);
      forever #0.64 lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // Functional mode with every port idle
  minium_dbe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .lane_rclk0(lane_clk[0]),
    .lane_rclk1(lane_clk[1]),
    .lane_rclk2(lane_clk[2]),
    .lane_rclk3(lane_clk[3]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane3_rst_n(lane_rst_n[3]),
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
    .cpl_ready(1'b1),
    .cpl_data(cpl_data),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(13'd0),
    .scan_out()
  );

  // Control outputs, checked between edges once checking is on. scan_out is
  // left out because outside shift it is the last flop of a chain, which has no reset.
  bit checking = 0;
  string phase = "power-on";
  int unknown_samples = 0;
  int checked_samples = 0;
  int unknown_by_output [string];
  string first_unknown = "";

  task automatic check_output(string name, logic value);
    checked_samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!unknown_by_output.exists(name)) begin
        unknown_by_output[name] = 0;
      end
      unknown_by_output[name]++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s = %b at %0.1f ns (%s)", name, value, $realtime, phase);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_output("desc_ready", desc_ready);
      check_output("nack_ready", nack_ready);
      check_output("cpl_valid", cpl_valid);
      check_output("flit_valid", flit_valid);
      check_output("s_axi_awready", s_axi_awready);
      check_output("s_axi_wready", s_axi_wready);
      check_output("s_axi_arready", s_axi_arready);
      check_output("s_axi_bvalid", s_axi_bvalid);
      check_output("s_axi_rvalid", s_axi_rvalid);
    end
  end

  // Resets, asserted and released on the falling edge of their own clock
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic lane_reset(int lane, int cycles);
    @(negedge lane_clk[lane]);
    lane_rst_n[lane] = 0;
    repeat (cycles) @(negedge lane_clk[lane]);
    lane_rst_n[lane] = 1;
  endtask

  task automatic cfg_reset(int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1;
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(negedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("lane_reset_cycles=%d", lane_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));

    // Power-on: every reset low from the start, each released after its own minimum
    fork
      begin
        repeat (core_reset_cycles) @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (cfg_reset_cycles) @(negedge cfg_clk);
        cfg_rst_n = 1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        fork
          automatic int index = lane;
          begin
            repeat (lane_reset_cycles) @(negedge lane_clk[index]);
            lane_rst_n[index] = 1;
          end
        join_none
      end
    join
    wait (lane_rst_n == '1);
    checking = 1;
    settle();

    // Each reset alone, while the others run
    phase = "core reset";
    core_reset(core_reset_cycles);
    settle();
    for (int lane = 0; lane < LANES; lane++) begin
      phase = $sformatf("lane %0d reset", lane);
      lane_reset(lane, lane_reset_cycles);
      settle();
    end
    phase = "cfg reset";
    cfg_reset(cfg_reset_cycles);
    settle();

    foreach (unknown_by_output[name]) begin
      $display("%s unknown in %0d samples", name, unknown_by_output[name]);
    end
    if (unknown_samples > 0) begin
      $error("reset_xcheck: FAIL %0d of %0d output samples unknown, first %s", unknown_samples, checked_samples, first_unknown);
    end else begin
      $display("reset_xcheck: PASS %0d output samples known after resets of %0d core, %0d lane and %0d cfg cycles",
               checked_samples, core_reset_cycles, lane_reset_cycles, cfg_reset_cycles);
    end
    $finish;
  end

endmodule
