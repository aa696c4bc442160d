// Miter for one reset mutant of the retire scanner, in the whole top
//
// The top runs with the original scanner, and a mutated copy beside it takes
// the same inputs, so every output of the copy must match the original in every
// cycle. The register files of the copy are cut and read the original's words,
// which holds because the copy's read and write ports are checked to match too.
// The other checks tie every scanner register to its copy, except the stage
// registers below that a reset can leave stale for a few cycles. They are what
// lets the induction close.
module prove_R057
  import dbe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic lane_rclk0,
  input  logic lane_rclk1,
  input  logic lane_rclk2,
  input  logic lane_rclk3,
  input  logic lane0_rst_n,
  input  logic lane1_rst_n,
  input  logic lane2_rst_n,
  input  logic lane3_rst_n,
  input  logic [LANE_W-1:0] lane0_data,
  input  logic [LANE_W-1:0] lane1_data,
  input  logic [LANE_W-1:0] lane2_data,
  input  logic [LANE_W-1:0] lane3_data,
  input  logic desc_valid,
  input  logic [DESC_W-1:0] desc_data,
  input  logic nack_valid,
  input  logic [NACK_W-1:0] nack_data,
  input  logic cpl_ready,
  input  logic s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_bready,
  input  logic s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  input  logic s_axi_rready,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in
);

  logic flit_valid;
  logic [FLIT_W-1:0] flit_data;
  logic desc_ready;
  logic nack_ready;
  logic cpl_valid;
  logic [CPL_W-1:0] cpl_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  minium_dbe dut (.*);

  // Mutated copy
  logic sweeping;
  logic sweep_last;
  logic ack_pop;
  logic [CONNECTIONS-1:0] scan_clear;
  logic [CONNECTIONS*SEQ_W-1:0] durable_points;
  logic bar_ready;
  logic ctx_rd_valid;
  logic [CONN_W-1:0] ctx_rd_conn;
  logic [SLOT_W-1:0] ctx_rd_slot;
  logic push_valid;
  logic [CPL_W-1:0] push_data;
  logic [EVENTS-1:0] events;
  logic lost_valid;
  logic [CONN_W-1:0] lost_conn;
  logic [SEQ_W-1:0] lost_seq;
  logic [7:0] barrier_used;

  dbe_retire_scanner_mutant copy (
    .clk(dut.u_scanner.clk),
    .rst(dut.u_scanner.rst),
    .sweeping(sweeping),
    .sweep_last(sweep_last),
    .ack_valid(dut.u_scanner.ack_valid),
    .ack_conn(dut.u_scanner.ack_conn),
    .ack_seq(dut.u_scanner.ack_seq),
    .ack_overflow(dut.u_scanner.ack_overflow),
    .ack_pop(ack_pop),
    .scan_req(dut.u_scanner.scan_req),
    .scan_clear(scan_clear),
    .local_wr_valid(dut.u_scanner.local_wr_valid),
    .local_wr_conn(dut.u_scanner.local_wr_conn),
    .local_wr_slot(dut.u_scanner.local_wr_slot),
    .local_wr_lap(dut.u_scanner.local_wr_lap),
    .next_seqs(dut.u_scanner.next_seqs),
    .durable_points(durable_points),
    .bar_ins_valid(dut.u_scanner.bar_ins_valid),
    .bar_ins_conn(dut.u_scanner.bar_ins_conn),
    .bar_ins_position(dut.u_scanner.bar_ins_position),
    .bar_ins_fua(dut.u_scanner.bar_ins_fua),
    .bar_ins_context(dut.u_scanner.bar_ins_context),
    .bar_ready(bar_ready),
    .ctx_rd_valid(ctx_rd_valid),
    .ctx_rd_conn(ctx_rd_conn),
    .ctx_rd_slot(ctx_rd_slot),
    .ctx_rd_data(dut.u_scanner.ctx_rd_data),
    .push_valid(push_valid),
    .push_data(push_data),
    .taken(dut.u_scanner.taken),
    .events(events),
    .lost_valid(lost_valid),
    .lost_conn(lost_conn),
    .lost_seq(lost_seq),
    .barrier_used(barrier_used)
  );

  // Outputs, in every cycle
  always_comb begin
    assert (sweeping == dut.u_scanner.sweeping);
    assert (sweep_last == dut.u_scanner.sweep_last);
    assert (ack_pop == dut.u_scanner.ack_pop);
    assert (scan_clear == dut.u_scanner.scan_clear);
    assert (durable_points == dut.u_scanner.durable_points);
    assert (bar_ready == dut.u_scanner.bar_ready);
    assert (ctx_rd_valid == dut.u_scanner.ctx_rd_valid);
    assert (ctx_rd_conn == dut.u_scanner.ctx_rd_conn);
    assert (ctx_rd_slot == dut.u_scanner.ctx_rd_slot);
    assert (push_valid == dut.u_scanner.push_valid);
    assert (push_data == dut.u_scanner.push_data);
    assert (events == dut.u_scanner.events);
    assert (lost_valid == dut.u_scanner.lost_valid);
    assert (lost_conn == dut.u_scanner.lost_conn);
    assert (lost_seq == dut.u_scanner.lost_seq);
    assert (barrier_used == dut.u_scanner.barrier_used);
  end

  // Register-file ports. A read port counts when enabled, a written bit when
  // its mask bit is set.
  always_comb begin
    assert (copy.pick_valid == dut.u_scanner.pick_valid);
    assert (!copy.pick_valid || copy.pick_conn == dut.u_scanner.pick_conn);
    assert (copy.local_wen == dut.u_scanner.local_wen);
    assert (!copy.local_wen || copy.local_waddr == dut.u_scanner.local_waddr);
    assert (!copy.local_wen || copy.local_wmask == dut.u_scanner.local_wmask);
    assert (!copy.local_wen || (copy.local_wdata & copy.local_wmask) == (dut.u_scanner.local_wdata & dut.u_scanner.local_wmask));
    assert (copy.remote_wen == dut.u_scanner.remote_wen);
    assert (!copy.remote_wen || copy.remote_waddr == dut.u_scanner.remote_waddr);
    assert (!copy.remote_wen || copy.remote_wmask == dut.u_scanner.remote_wmask);
    assert (!copy.remote_wen || (copy.remote_wdata & copy.remote_wmask) == (dut.u_scanner.remote_wdata & dut.u_scanner.remote_wmask));
    assert (copy.pointer_wen == dut.u_scanner.pointer_wen);
    assert (!copy.pointer_wen || copy.pointer_waddr == dut.u_scanner.pointer_waddr);
    assert (!copy.pointer_wen || copy.pointer_wmask == dut.u_scanner.pointer_wmask);
    assert (!copy.pointer_wen || (copy.pointer_wdata & copy.pointer_wmask) == (dut.u_scanner.pointer_wdata & dut.u_scanner.pointer_wmask));
  end

  // Scanner registers. Left out are s4_valid, s5_valid, s6_valid and
  // s4_ahead_same, and what the stage-3 bypass makes of a stale stage 5 or 6
  // while stage 3 is empty: s4_base, s4_local_ok, s4_remote_ok, s4_inwin,
  // s5_durable and s6_durable.
  always_comb begin
    assert (copy.sweep_index == dut.u_scanner.sweep_index);
    assert (copy.barrier_held == dut.u_scanner.barrier_held);
    assert (copy.cand_onehot == dut.u_scanner.cand_onehot);
    assert (copy.cand_valid == dut.u_scanner.cand_valid);
    assert (copy.rr_above == dut.u_scanner.rr_above);
    assert (copy.s3_valid == dut.u_scanner.s3_valid);
    assert (copy.s3_rack == dut.u_scanner.s3_rack);
    assert (copy.s3_lost == dut.u_scanner.s3_lost);
    assert (copy.s3_conn == dut.u_scanner.s3_conn);
    assert (copy.s3_seq == dut.u_scanner.s3_seq);
    assert (copy.s3_match_position == dut.u_scanner.s3_match_position);
    assert (copy.s3_next == dut.u_scanner.s3_next);
    assert (copy.s4_rack == dut.u_scanner.s4_rack);
    assert (copy.s4_lost == dut.u_scanner.s4_lost);
    assert (copy.s4_conn == dut.u_scanner.s4_conn);
    assert (copy.s4_seq == dut.u_scanner.s4_seq);
    assert (copy.s4_own == dut.u_scanner.s4_own);
    assert (copy.s4_fua == dut.u_scanner.s4_fua);
    assert (copy.credits_used == dut.u_scanner.credits_used);
    assert (copy.s5_conn == dut.u_scanner.s5_conn);
    assert (copy.s5_accept == dut.u_scanner.s5_accept);
    assert (copy.s5_slot == dut.u_scanner.s5_slot);
    assert (copy.s5_lap == dut.u_scanner.s5_lap);
    assert (copy.p5_valid == dut.u_scanner.p5_valid);
    assert (copy.p5_barrier == dut.u_scanner.p5_barrier);
    assert (copy.p5_index == dut.u_scanner.p5_index);
    assert (copy.p5_seq == dut.u_scanner.p5_seq);
    assert (copy.s6_conn == dut.u_scanner.s6_conn);
    assert (copy.s6_accept == dut.u_scanner.s6_accept);
    assert (copy.s6_slot == dut.u_scanner.s6_slot);
    assert (copy.s6_lap == dut.u_scanner.s6_lap);
    assert (copy.p6_valid == dut.u_scanner.p6_valid);
    assert (copy.p6_barrier == dut.u_scanner.p6_barrier);
    assert (copy.p6_index == dut.u_scanner.p6_index);
    assert (copy.p6_conn == dut.u_scanner.p6_conn);
    assert (copy.p6_seq == dut.u_scanner.p6_seq);
    assert (copy.p7_valid == dut.u_scanner.p7_valid);
    assert (copy.p7_barrier == dut.u_scanner.p7_barrier);
    assert (copy.p7_index == dut.u_scanner.p7_index);
    assert (copy.p7_conn == dut.u_scanner.p7_conn);
    assert (copy.p7_seq == dut.u_scanner.p7_seq);
    assert (copy.p8_valid == dut.u_scanner.p8_valid);
    assert (copy.p8_barrier == dut.u_scanner.p8_barrier);
    assert (copy.p8_index == dut.u_scanner.p8_index);
    assert (copy.p8_conn == dut.u_scanner.p8_conn);
    assert (copy.p8_seq == dut.u_scanner.p8_seq);
  end

  // Barrier table
  always_comb begin
    assert (copy.u_table.entry_valid == dut.u_scanner.u_table.entry_valid);
    assert (copy.u_table.entry_released == dut.u_scanner.u_table.entry_released);
    assert (copy.u_table.entry_sent == dut.u_scanner.u_table.entry_sent);
    assert (copy.u_table.entry_fua == dut.u_scanner.u_table.entry_fua);
    assert (copy.u_table.drain_above == dut.u_scanner.u_table.drain_above);
    assert (copy.u_table.used == dut.u_scanner.u_table.used);
    assert (copy.u_table.ready == dut.u_scanner.u_table.ready);
    for (int e = 0; e < BARRIER_DEPTH; e++) begin
      assert (copy.u_table.entry_conn[e] == dut.u_scanner.u_table.entry_conn[e]);
      assert (copy.u_table.entry_position[e] == dut.u_scanner.u_table.entry_position[e]);
      assert (copy.u_table.entry_context[e] == dut.u_scanner.u_table.entry_context[e]);
    end
  end

endmodule
