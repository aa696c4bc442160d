// Minium-DBE top level: clock roots, reset synchronizers and the units
module minium_dbe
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

  output logic flit_valid,
  output logic [FLIT_W-1:0] flit_data,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic [DESC_W-1:0] desc_data,

  input  logic nack_valid,
  output logic nack_ready,
  input  logic [NACK_W-1:0] nack_data,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [CPL_W-1:0] cpl_data,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  // Chain inputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // Clock roots
  logic core_clock;
  logic cfg_clock;
  logic [LANES-1:0] lane_clock;

  dbe_clock_mux u_core_clock_mux (
    .func_clk(core_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk(core_clock)
  );

  dbe_clock_mux u_cfg_clock_mux (
    .func_clk(cfg_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk(cfg_clock)
  );

  dbe_clock_mux u_lane0_clock_mux (
    .func_clk(lane_rclk0),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk(lane_clock[0])
  );

  dbe_clock_mux u_lane1_clock_mux (
    .func_clk(lane_rclk1),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk(lane_clock[1])
  );

  dbe_clock_mux u_lane2_clock_mux (
    .func_clk(lane_rclk2),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk(lane_clock[2])
  );

  dbe_clock_mux u_lane3_clock_mux (
    .func_clk(lane_rclk3),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk(lane_clock[3])
  );

  // Core and cfg resets
  logic core_port_rst;
  logic core_rst;
  logic cfg_port_rst;
  logic cfg_rst;

  dbe_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .port_rst(core_port_rst),
    .rst(core_rst)
  );

  dbe_reset_sync u_cfg_reset_sync (
    .clk(cfg_clock),
    .rst_n(cfg_rst_n),
    .port_rst(cfg_port_rst),
    .rst(cfg_rst)
  );

  // Lane resets. The core reset pin joins each lane's own before the lane
  // synchronizer, so the core reset also clears every elastic buffer's write
  // side. Each read side stays in reset until it has seen its lane's reset
  // release through a synchronizer, so it never reads a buffer whose write
  // pointer is still being cleared.
  logic [LANES-1:0] lane_reset_n;
  // The lanes have no handshake ports, so their early resets go unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] lane_port_rst;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0] lane_rst;
  logic [LANES-1:0] lane_rst_seen;
  logic [LANES-1:0] eb_rst;
  logic deskew_rst;

  assign lane_reset_n[0] = lane0_rst_n & core_rst_n;
  assign lane_reset_n[1] = lane1_rst_n & core_rst_n;
  assign lane_reset_n[2] = lane2_rst_n & core_rst_n;
  assign lane_reset_n[3] = lane3_rst_n & core_rst_n;

  dbe_reset_sync u_lane0_reset_sync (
    .clk(lane_clock[0]),
    .rst_n(lane_reset_n[0]),
    .port_rst(lane_port_rst[0]),
    .rst(lane_rst[0])
  );

  dbe_reset_sync u_lane1_reset_sync (
    .clk(lane_clock[1]),
    .rst_n(lane_reset_n[1]),
    .port_rst(lane_port_rst[1]),
    .rst(lane_rst[1])
  );

  dbe_reset_sync u_lane2_reset_sync (
    .clk(lane_clock[2]),
    .rst_n(lane_reset_n[2]),
    .port_rst(lane_port_rst[2]),
    .rst(lane_rst[2])
  );

  dbe_reset_sync u_lane3_reset_sync (
    .clk(lane_clock[3]),
    .rst_n(lane_reset_n[3]),
    .port_rst(lane_port_rst[3]),
    .rst(lane_rst[3])
  );

  dbe_sync u_lane0_reset_seen (
    .clk(core_clock),
    .rst(1'b0),
    .d(lane_rst[0]),
    .q(lane_rst_seen[0])
  );

  dbe_sync u_lane1_reset_seen (
    .clk(core_clock),
    .rst(1'b0),
    .d(lane_rst[1]),
    .q(lane_rst_seen[1])
  );

  dbe_sync u_lane2_reset_seen (
    .clk(core_clock),
    .rst(1'b0),
    .d(lane_rst[2]),
    .q(lane_rst_seen[2])
  );

  dbe_sync u_lane3_reset_seen (
    .clk(core_clock),
    .rst(1'b0),
    .d(lane_rst[3]),
    .q(lane_rst_seen[3])
  );

  assign eb_rst = {LANES{core_rst}} | lane_rst_seen;
  assign deskew_rst = core_rst | (|lane_rst_seen);

  // Link
  logic [LANES-1:0][EB_PTR_W-1:0] eb_wr_gray;
  logic [LANES-1:0][EB_PTR_W-1:0] eb_rd_gray;
  logic [LANES-1:0][EB_DEPTH*LANE_W-1:0] eb_storage;
  logic [LANES-1:0] lane_overflow;
  logic [LANES-1:0] lane_word_valid;
  logic [LANES-1:0][LANE_W-1:0] lane_word;

  dbe_lane_rx u_lane0 (
    .clk(lane_clock[0]),
    .rst(lane_rst[0]),
    .lane_data(lane0_data),
    .eb_rd_gray(eb_rd_gray[0]),
    .eb_wr_gray(eb_wr_gray[0]),
    .eb_storage(eb_storage[0]),
    .lane_overflow(lane_overflow[0])
  );

  dbe_lane_rx u_lane1 (
    .clk(lane_clock[1]),
    .rst(lane_rst[1]),
    .lane_data(lane1_data),
    .eb_rd_gray(eb_rd_gray[1]),
    .eb_wr_gray(eb_wr_gray[1]),
    .eb_storage(eb_storage[1]),
    .lane_overflow(lane_overflow[1])
  );

  dbe_lane_rx u_lane2 (
    .clk(lane_clock[2]),
    .rst(lane_rst[2]),
    .lane_data(lane2_data),
    .eb_rd_gray(eb_rd_gray[2]),
    .eb_wr_gray(eb_wr_gray[2]),
    .eb_storage(eb_storage[2]),
    .lane_overflow(lane_overflow[2])
  );

  dbe_lane_rx u_lane3 (
    .clk(lane_clock[3]),
    .rst(lane_rst[3]),
    .lane_data(lane3_data),
    .eb_rd_gray(eb_rd_gray[3]),
    .eb_wr_gray(eb_wr_gray[3]),
    .eb_storage(eb_storage[3]),
    .lane_overflow(lane_overflow[3])
  );

  dbe_eb_read u_eb_read0 (
    .clk(core_clock),
    .rst(eb_rst[0]),
    .eb_wr_gray(eb_wr_gray[0]),
    .eb_storage(eb_storage[0]),
    .eb_rd_gray(eb_rd_gray[0]),
    .lane_word_valid(lane_word_valid[0]),
    .lane_word(lane_word[0])
  );

  dbe_eb_read u_eb_read1 (
    .clk(core_clock),
    .rst(eb_rst[1]),
    .eb_wr_gray(eb_wr_gray[1]),
    .eb_storage(eb_storage[1]),
    .eb_rd_gray(eb_rd_gray[1]),
    .lane_word_valid(lane_word_valid[1]),
    .lane_word(lane_word[1])
  );

  dbe_eb_read u_eb_read2 (
    .clk(core_clock),
    .rst(eb_rst[2]),
    .eb_wr_gray(eb_wr_gray[2]),
    .eb_storage(eb_storage[2]),
    .eb_rd_gray(eb_rd_gray[2]),
    .lane_word_valid(lane_word_valid[2]),
    .lane_word(lane_word[2])
  );

  dbe_eb_read u_eb_read3 (
    .clk(core_clock),
    .rst(eb_rst[3]),
    .eb_wr_gray(eb_wr_gray[3]),
    .eb_storage(eb_storage[3]),
    .eb_rd_gray(eb_rd_gray[3]),
    .lane_word_valid(lane_word_valid[3]),
    .lane_word(lane_word[3])
  );

  logic flit_in_valid;
  logic [FLIT_W-1:0] flit_in;
  logic link_locked;
  logic lock_loss;
  logic link_overflow;

  dbe_deskew u_deskew (
    .clk(core_clock),
    .rst(deskew_rst),
    .lane_word_valid(lane_word_valid),
    .lane_word(lane_word),
    .lane_overflow(lane_overflow),
    .flit_in_valid(flit_in_valid),
    .flit_in(flit_in),
    .link_locked(link_locked),
    .lock_loss(lock_loss),
    .link_overflow(link_overflow)
  );

  logic rack_valid;
  logic [CONN_W-1:0] rack_conn;
  logic [SEQ_W-1:0] rack_seq;
  logic crc_error;

  dbe_flit_stage u_flit (
    .clk(core_clock),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .flit_in_valid(flit_in_valid),
    .flit_in(flit_in),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .rack_valid(rack_valid),
    .rack_conn(rack_conn),
    .rack_seq(rack_seq),
    .crc_error(crc_error)
  );

  // Intake and context store
  logic enable;
  logic sweeping;
  logic [CONNECTIONS*SEQ_W-1:0] next_seqs;
  logic [CONNECTIONS*SEQ_W-1:0] durable_points;
  logic ctx_wr_valid;
  logic [CONN_W-1:0] ctx_wr_conn;
  logic [SLOT_W-1:0] ctx_wr_slot;
  logic [CONTEXT_W-1:0] ctx_wr_data;
  logic [BANKS-1:0] bank_ready;
  logic ctx_rd_valid;
  logic [CONN_W-1:0] ctx_rd_conn;
  logic [SLOT_W-1:0] ctx_rd_slot;
  logic [CONTEXT_W-1:0] ctx_rd_data;
  logic bar_ins_valid;
  logic [CONN_W-1:0] bar_ins_conn;
  logic [SEQ_W-1:0] bar_ins_position;
  logic bar_ins_fua;
  logic [CONTEXT_W-1:0] bar_ins_context;
  logic bar_ready;
  logic malformed;

  dbe_intake u_intake (
    .clk(core_clock),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .test_enable(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .enable(enable),
    .sweeping(sweeping),
    .durable_points(durable_points),
    .next_seqs(next_seqs),
    .ctx_wr_valid(ctx_wr_valid),
    .ctx_wr_conn(ctx_wr_conn),
    .ctx_wr_slot(ctx_wr_slot),
    .ctx_wr_data(ctx_wr_data),
    .bank_ready(bank_ready),
    .bar_ins_valid(bar_ins_valid),
    .bar_ins_conn(bar_ins_conn),
    .bar_ins_position(bar_ins_position),
    .bar_ins_fua(bar_ins_fua),
    .bar_ins_context(bar_ins_context),
    .bar_ready(bar_ready),
    .malformed(malformed)
  );

  dbe_context_store u_context (
    .clk(core_clock),
    .rst(core_rst),
    .test_enable(scan_en),
    .ctx_wr_valid(ctx_wr_valid),
    .ctx_wr_conn(ctx_wr_conn),
    .ctx_wr_slot(ctx_wr_slot),
    .ctx_wr_data(ctx_wr_data),
    .bank_ready(bank_ready),
    .ctx_rd_valid(ctx_rd_valid),
    .ctx_rd_conn(ctx_rd_conn),
    .ctx_rd_slot(ctx_rd_slot),
    .ctx_rd_data(ctx_rd_data)
  );

  // Join
  logic sweep_last;
  logic local_wr_valid;
  logic [CONN_W-1:0] local_wr_conn;
  logic [SLOT_W-1:0] local_wr_slot;
  logic local_wr_lap;
  logic [CONNECTIONS-1:0] scan_req;
  logic [CONNECTIONS-1:0] scan_clear;
  logic ack_valid;
  logic [CONN_W-1:0] ack_conn;
  logic [SEQ_W-1:0] ack_seq;
  logic ack_overflow;
  logic ack_pop;
  logic [EVENTS-1:0] merge_events;
  logic [1:0] discard_count;

  dbe_ack_merge u_merge (
    .clk(core_clock),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .enable(enable),
    .sweeping(sweeping),
    .sweep_last(sweep_last),
    .nack_valid(nack_valid),
    .nack_ready(nack_ready),
    .nack_data(nack_data),
    .rack_valid(rack_valid),
    .rack_conn(rack_conn),
    .rack_seq(rack_seq),
    .next_seqs(next_seqs),
    .durable_points(durable_points),
    .bar_ins_valid(bar_ins_valid),
    .bar_ins_conn(bar_ins_conn),
    .local_wr_valid(local_wr_valid),
    .local_wr_conn(local_wr_conn),
    .local_wr_slot(local_wr_slot),
    .local_wr_lap(local_wr_lap),
    .scan_req(scan_req),
    .scan_clear(scan_clear),
    .ack_valid(ack_valid),
    .ack_conn(ack_conn),
    .ack_seq(ack_seq),
    .ack_overflow(ack_overflow),
    .ack_pop(ack_pop),
    .events(merge_events),
    .discard_count(discard_count)
  );

  logic push_valid;
  logic [CPL_W-1:0] push_data;
  logic cpl_taken;
  logic [EVENTS-1:0] scanner_events;
  logic lost_valid;
  logic [CONN_W-1:0] lost_conn;
  logic [SEQ_W-1:0] lost_seq;
  logic [7:0] barrier_used;

  dbe_retire_scanner u_scanner (
    .clk(core_clock),
    .rst(core_rst),
    .sweeping(sweeping),
    .sweep_last(sweep_last),
    .ack_valid(ack_valid),
    .ack_conn(ack_conn),
    .ack_seq(ack_seq),
    .ack_overflow(ack_overflow),
    .ack_pop(ack_pop),
    .scan_req(scan_req),
    .scan_clear(scan_clear),
    .local_wr_valid(local_wr_valid),
    .local_wr_conn(local_wr_conn),
    .local_wr_slot(local_wr_slot),
    .local_wr_lap(local_wr_lap),
    .next_seqs(next_seqs),
    .durable_points(durable_points),
    .bar_ins_valid(bar_ins_valid),
    .bar_ins_conn(bar_ins_conn),
    .bar_ins_position(bar_ins_position),
    .bar_ins_fua(bar_ins_fua),
    .bar_ins_context(bar_ins_context),
    .bar_ready(bar_ready),
    .ctx_rd_valid(ctx_rd_valid),
    .ctx_rd_conn(ctx_rd_conn),
    .ctx_rd_slot(ctx_rd_slot),
    .ctx_rd_data(ctx_rd_data),
    .push_valid(push_valid),
    .push_data(push_data),
    .taken(cpl_taken),
    .events(scanner_events),
    .lost_valid(lost_valid),
    .lost_conn(lost_conn),
    .lost_seq(lost_seq),
    .barrier_used(barrier_used)
  );

  dbe_completion_builder u_completion (
    .clk(core_clock),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .push_valid(push_valid),
    .push_data(push_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .taken(cpl_taken)
  );

  // Registers and control
  logic cfg_set_enable;
  logic cfg_clear;
  logic [3:0] cfg_rd_index;
  logic [31:0] cfg_rd_data;

  dbe_regs u_regs (
    .clk(cfg_clock),
    .rst(cfg_rst),
    .port_rst(cfg_port_rst),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .core_busy(core_port_rst | sweeping),
    .cfg_set_enable(cfg_set_enable),
    .cfg_clear(cfg_clear),
    .cfg_rd_index(cfg_rd_index),
    .cfg_rd_data(cfg_rd_data)
  );

  // Event pulses, each from one unit
  logic [EVENTS-1:0] events;

  always_comb begin
    events = merge_events | scanner_events;
    events[EVENT_CRC] = crc_error;
    events[EVENT_LOCK_LOSS] = lock_loss;
    events[EVENT_LINK_OVERFLOW] = link_overflow;
    events[EVENT_MALFORMED] = malformed;
  end

  dbe_control u_control (
    .clk(core_clock),
    .rst(core_rst),
    .cfg_set_enable(cfg_set_enable),
    .cfg_clear(cfg_clear),
    .cfg_rd_index(cfg_rd_index),
    .cfg_rd_data(cfg_rd_data),
    .enable(enable),
    .sweeping(sweeping),
    .link_locked(link_locked),
    .events(events),
    .discard_count(discard_count),
    .lost_valid(lost_valid),
    .lost_conn(lost_conn),
    .lost_seq(lost_seq),
    .barrier_used(barrier_used)
  );

endmodule
