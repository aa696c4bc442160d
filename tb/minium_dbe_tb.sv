`timescale 1ns/1ps
// Self-checking top-level testbench of minium_dbe, judged at the ports against dbe_model_pkg
module minium_dbe_tb;

  import dbe_pkg::*;
  import dbe_model_pkg::*;

  // Run options

  string test_name = "workload";
  int unsigned seed = 1;
  real period = 1.0;
  dbe_random random;
  dbe_model model;
  int errors = 0;
  bit finished = 0;
  bit trace = 0;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] check failed: %s", $time, text);
    $error("%s", text);
  endfunction

  // Clocks and resets

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic [LANES-1:0] lane_clk = '0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic [LANES-1:0] lane_rst_n = '0;
  longint cycle = 0;

  real lane_half_period = 0.64;
  real lane_phase [LANES] = '{0.0, 0.3, 0.7, 1.1};
  real lane_shift [LANES] = '{0.0, 0.0, 0.0, 0.0};
  real lane_speedup = 0.0;
  int lane_jitter_ps = 10;

  task automatic run_core_clock();
    forever begin
      #(period / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period / 2.0);
      core_clk = 1'b0;
    end
  endtask

  // Each edge is placed from an ideal time, so jitter never accumulates and the
  // frequency offset holds below the time resolution.
  task automatic run_lane_clock(int lane);
    realtime ideal;
    realtime target;
    ideal = $realtime + 0.5 + lane_phase[lane];
    forever begin
      ideal = ideal + lane_half_period - lane_speedup + lane_shift[lane];
      lane_shift[lane] = 0.0;
      target = ideal + 0.001 * (random.below(2 * lane_jitter_ps + 1) - lane_jitter_ps);
      if (target > $realtime) #(target - $realtime);
      lane_clk[lane] = ~lane_clk[lane];
    end
  endtask

  always @(posedge core_clk) cycle <= cycle + 1;

  // Design

  logic [31:0] lane_data [LANES] = '{default: '0};
  logic flit_valid;
  logic [127:0] flit_data;
  logic desc_valid = 0;
  logic desc_ready;
  logic [95:0] desc_data = '0;
  logic nack_valid = 0;
  logic nack_ready;
  logic [23:0] nack_data = '0;
  logic cpl_valid;
  logic cpl_ready = 0;
  logic [63:0] cpl_data;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic test_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .nack_valid(nack_valid),
    .nack_ready(nack_ready),
    .nack_data(nack_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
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
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reset view at the ports
  //
  // Each domain samples its reset pin on its own clock through three flops; the
  // logic is reset from the third and the port registers from the second. The
  // bench keeps the same pipeline from the pins, so "in reset" below is exactly
  // the set of edges at which the logic behind a port takes its reset.

  // Both views start out of reset, so at power-up nothing is judged until the
  // reset pin has passed the same three edges as in the design; the flops hold
  // any value before that.
  logic [2:0] core_reset_seen = '0;
  logic [2:0] cfg_reset_seen = '0;
  bit core_reset_known = 0;
  bit cfg_reset_known = 0;
  longint core_reset_edges = 0;
  longint core_release_cycle = 0;
  int core_resets = 0;
  bit engine_disabled_known = 1;

  function automatic bit core_in_reset();
    return core_reset_seen[2];
  endfunction

  // Core ports
  always @(posedge core_clk) begin
    if (core_reset_seen[2]) begin
      if (desc_valid && desc_ready) fail("descriptor taken while the core is in reset");
      if (nack_valid && nack_ready) fail("NAND acknowledgment taken while the core is in reset");
      if (cpl_valid && cpl_ready) fail("completion taken while the core is in reset");
      if (flit_valid) fail("flit forwarded while the core is in reset");
    end
    if (core_reset_known && desc_ready && engine_disabled_known && !core_reset_seen[2]) fail("desc_ready high while the engine is disabled");

    // Sweep: NAND acknowledgments wait until the bitmaps are cleared
    if (core_reset_known && !core_reset_seen[2] && cycle > core_release_cycle && cycle < core_release_cycle + 120 && nack_ready) fail("nack_ready high during the sweep after a core reset");

    // The model starts over at the first edge in reset, after every port has
    // seen the last transfers that the logic took before it
    if (core_reset_seen[2] && core_reset_edges == 0) core_reset_applied();
    if (!core_reset_seen[1] && core_reset_seen[2]) core_release_cycle = cycle;
    core_reset_edges = core_reset_seen[2] ? core_reset_edges + 1 : 0;
    if (core_reset_seen[2]) core_reset_known = 1;
    core_reset_seen = {core_reset_seen[1:0], ~core_rst_n};
  end

  // Register interface
  always @(posedge cfg_clk) begin
    if (cfg_reset_seen[2]) begin
      if (s_axi_awvalid && s_axi_awready) fail("AXI write address taken while the register interface is in reset");
      if (s_axi_wvalid && s_axi_wready) fail("AXI write data taken while the register interface is in reset");
      if (s_axi_arvalid && s_axi_arready) fail("AXI read address taken while the register interface is in reset");
      if (s_axi_bvalid && s_axi_bready) fail("AXI write response given while the register interface is in reset");
      if (s_axi_rvalid && s_axi_rready) fail("AXI read response given while the register interface is in reset");
    end

    // Readies stay low while the core is in reset or sweeping. The margins cover the crossing.
    if (cfg_reset_known && core_reset_known && !cfg_reset_seen[2] && ((core_reset_seen[2] && core_reset_edges > 8) || (!core_reset_seen[2] && cycle > core_release_cycle + 8 && cycle < core_release_cycle + 120))) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("AXI ready high while the core is in reset or sweeping");
    end
    if (cfg_reset_seen[2]) cfg_reset_known = 1;
    cfg_reset_seen = {cfg_reset_seen[1:0], ~cfg_rst_n};
  end

  // Flit store
  //
  // The peer fills flits just in time for the leading lane. Every lane then
  // sends its word of each flit on its own clock, and a flit counts as arrived
  // when the last of its four words has been captured at the pins.

  localparam int SLOTS = 1024;

  typedef enum int {FLIT_IDLE, FLIT_ALIGN, FLIT_DATA, FLIT_ACK, FLIT_BAD} flit_kind_t;

  typedef struct {
    logic [127:0] word;
    flit_kind_t kind;
    logic [6:0] conn;
    logic [7:0] seq;
    bit unsettled;
    bit bogus;
    int lanes;
    longint landing;
  } flit_slot_t;

  typedef struct {
    logic [6:0] conn;
    logic [7:0] seq;
    realtime ready;
    bit bogus;
    int after;
  } ack_item_t;

  typedef struct {
    logic [127:0] word;
    realtime arrival;
    bit unsettled;
  } expected_flit_t;

  flit_slot_t slots [SLOTS];
  int generated = 0;
  int lane_index [LANES] = '{0, 0, 0, 0};
  int lane_driven [LANES] = '{0, 0, 0, 0};
  bit lane_driven_valid [LANES] = '{0, 0, 0, 0};

  // Peer behaviour
  bit link_unsettled = 1;
  bit acks_paused = 0;
  int training_left = 0;
  int training_gap = 0;
  int flits_since_align = 0;
  int align_interval = 256;
  int data_permille = 300;
  int bad_crc_permille = 0;
  int marker_permille = 0;
  int peer_shuffle = 1;
  int acks_in_flight = 0;
  longint last_rack_cycle = 0;
  int ack_gate = 0;
  ack_item_t peer_queue [$];
  ack_item_t nand_queue [$];
  ack_item_t stale_racks [$];
  ack_item_t stale_nacks [$];
  expected_flit_t expected_flits [$];

  // Link statistics
  int flits_arrived = 0;
  int ack_flits_arrived = 0;
  int data_flits_arrived = 0;
  int bad_flits_arrived = 0;
  int marker_flits_arrived = 0;
  int flits_forwarded = 0;
  longint rack_arrival [int];
  realtime flit_latency_min = 1.0e9;
  realtime flit_latency_max = 0.0;
  int flit_latency_samples = 0;

  // Workload ack window, for the figures
  bit measure_acks = 0;
  int window_ack_flits = 0;
  int window_acks_joined = 0;
  realtime window_first_ack = 0;
  realtime window_last_ack = 0;

  // Acknowledgments timed to the cycle
  //
  // With the lane clocks at their nominal period and without jitter, 25 flit
  // slots take exactly 32 core cycles, so an acknowledgment flit reaches the
  // engine's queue a fixed number of cycles after its slot is filled, the same
  // for every slot of one phase (slot number mod 25). The bench measures that
  // number for each phase on isolated acknowledgments. The queue takes an
  // acknowledgment in cycle 1 of the join, 9 cycles before its completion is
  // taken with cpl_ready high. A timed acknowledgment enters the model in that
  // cycle, after any completion taken on the same edge, and cpl_ready can be
  // pulsed timed_offset cycles before it.
  localparam int PHASES = 25;

  typedef struct {
    logic [6:0] conn;
    logic [7:0] seq;
    longint landing;
  } landing_rack_t;

  int queue_latency [PHASES] = '{default: -1};
  bit timed_pending = 0;
  bit timed_calibrate = 0;
  logic [6:0] timed_conn = 0;
  logic [7:0] timed_seq = 0;
  int timed_offset = 0;
  int timed_phase = 0;
  longint timed_filled = 0;
  longint pulse_cycle = -1;
  landing_rack_t landing_racks [$];

  function automatic bit timed_slot(int phase);
    if (timed_calibrate) return queue_latency[phase] < 0;
    return queue_latency[phase] >= timed_offset + 4;
  endfunction

  function automatic logic [127:0] random_wide();
    return {random.next(), random.next(), random.next(), random.next()};
  endfunction

  function automatic int peer_pick();
    int limit;
    limit = (peer_queue.size() < peer_shuffle) ? peer_queue.size() : peer_shuffle;
    for (int i = 0; i < limit; i++) begin
      if (ack_due(peer_queue[i])) begin
        if (peer_shuffle == 1 || random.chance(500) || i == limit - 1) return i;
      end
    end
    for (int i = 0; i < limit; i++) if (ack_due(peer_queue[i])) return i;
    return -1;
  endfunction

  function automatic void generate_flit();
    flit_slot_t slot;
    int pick;
    logic [127:0] payload;
    slot.word = '0;
    slot.kind = FLIT_IDLE;
    slot.conn = 0;
    slot.seq = 0;
    slot.unsettled = link_unsettled;
    slot.bogus = 0;
    slot.lanes = 0;
    slot.landing = 0;
    pick = -1;
    if (!link_unsettled && !acks_paused && training_left == 0 && (ack_gate == 0 || model.backlog() + acks_in_flight < ack_gate)) pick = peer_pick();

    if (training_left > 0 && training_gap == 0) begin
      slot.word = alignment_flit();
      slot.kind = FLIT_ALIGN;
      training_left--;
      training_gap = 128;
      flits_since_align = 0;
    end else if (training_left == 0 && flits_since_align >= align_interval) begin
      slot.word = alignment_flit();
      slot.kind = FLIT_ALIGN;
      flits_since_align = 0;
    end else if (timed_pending && !link_unsettled && training_left == 0 && timed_slot(generated % PHASES)) begin
      slot.word = ack_flit(timed_conn, timed_seq, random_wide());
      slot.kind = FLIT_ACK;
      slot.conn = timed_conn;
      slot.seq = timed_seq;
      acks_in_flight++;
      timed_phase = generated % PHASES;
      timed_filled = cycle;
      if (!timed_calibrate) begin
        slot.landing = cycle + queue_latency[timed_phase];
        pulse_cycle = slot.landing - timed_offset;
      end
      timed_pending = 0;
    end else if (pick >= 0) begin
      slot.word = ack_flit(peer_queue[pick].conn, peer_queue[pick].seq, random_wide());
      slot.kind = FLIT_ACK;
      slot.conn = peer_queue[pick].conn;
      slot.seq = peer_queue[pick].seq;
      slot.bogus = peer_queue[pick].bogus;
      acks_in_flight++;

      // A bad copy leaves the acknowledgment queued for the replay
      if (random.chance(bad_crc_permille)) begin
        slot.word[0] = ~slot.word[0];
        slot.kind = FLIT_BAD;
      end else begin
        peer_queue.delete(pick);
      end
    end else if (random.chance(data_permille)) begin
      payload = random_wide();
      // Lane 0 carries the CRC and lane 3 the kind, so only lanes 1 and 2 can show a marker
      if (!link_unsettled && random.chance(marker_permille)) begin
        payload[63:32] = lane_marker(1);
        if (random.chance(500)) payload[95:64] = lane_marker(2);
      end
      slot.word = data_flit(payload);
      slot.kind = FLIT_DATA;
      if (!link_unsettled && random.chance(bad_crc_permille)) begin
        slot.word[5] = ~slot.word[5];
        slot.kind = FLIT_BAD;
        acks_in_flight++;
      end
    end

    if (training_gap > 0) training_gap--;
    flits_since_align++;
    slots[generated % SLOTS] = slot;
    generated++;
  endfunction

  function automatic void flit_arrived(int index);
    flit_slot_t slot;
    ack_result_t result;
    slot = slots[index % SLOTS];
    flits_arrived++;
    if (slot.kind == FLIT_ACK || slot.kind == FLIT_BAD) acks_in_flight--;
    case (slot.kind)
      FLIT_ACK: begin
        if (slot.unsettled) fail("bench sent an acknowledgment flit while the link was unsettled");
        if (slot.landing > 0) begin
          if (cycle > slot.landing) fail($sformatf("timed acknowledgment %0d.%0d at the pins after its queue cycle %0d", slot.conn, slot.seq, slot.landing));
          landing_racks.push_back('{conn: slot.conn, seq: slot.seq, landing: slot.landing});
          if (trace) $display("[%0t] cycle %0d acknowledgment flit %0d.%0d at the pins, queued in cycle %0d", $time, cycle, slot.conn, slot.seq, slot.landing);
        end else begin
          result = model.remote_ack(slot.conn, slot.seq, $realtime, cycle);
          if (trace) $display("[%0t] cycle %0d acknowledgment flit %0d.%0d at the pins, %s", $time, cycle, slot.conn, slot.seq, result.name());
        end
        rack_arrival[{slot.conn, slot.seq}] = cycle;
        last_rack_cycle = cycle;
        ack_flits_arrived++;
        if (measure_acks && !slot.bogus) begin
          if (window_ack_flits == 0) window_first_ack = $realtime;
          window_last_ack = $realtime;
          window_ack_flits++;
        end
      end
      FLIT_BAD: begin
        if (!slot.unsettled) model.crc_errors++;
        bad_flits_arrived++;
      end
      FLIT_DATA: begin
        expected_flits.push_back('{word: slot.word, arrival: $realtime, unsettled: slot.unsettled});
        data_flits_arrived++;
        if (slot.word[63:32] == lane_marker(1)) marker_flits_arrived++;
      end
      default: ;
    endcase
  endfunction

  // A word that belongs to no flit, driven on a lane as its reset asserts
  localparam logic [31:0] STRAY_WORD = 32'h6D3C_9A17;
  bit [LANES-1:0] lane_stray = '0;

  function automatic logic [31:0] lane_edge(int lane);
    int index;
    int slot;
    if (lane_driven_valid[lane]) begin
      slot = lane_driven[lane] % SLOTS;
      slots[slot].lanes++;
      if (!lane_rst_n[lane] && !slots[slot].unsettled) fail($sformatf("bench sent settled flit %0d into lane %0d in reset", lane_driven[lane], lane));
      if (slots[slot].lanes == LANES) flit_arrived(lane_driven[lane]);
    end
    index = lane_index[lane];
    lane_index[lane] = index + 1;
    if (index < 0) begin
      lane_driven_valid[lane] = 0;
      return '0;
    end
    while (generated <= index) generate_flit();
    lane_driven[lane] = index;
    lane_driven_valid[lane] = 1;
    if (lane_stray[lane]) begin
      lane_stray[lane] = 0;
      return STRAY_WORD ^ 32'(lane);
    end
    return slots[index % SLOTS].word[32*lane +: 32];
  endfunction

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    always @(posedge lane_clk[n]) lane_data[n] <= lane_edge(n);
  end

  // Skew in whole words: lane N starts skew_words[N] flits behind. The word
  // already on each lane is still captured at the next edge, so it is counted.
  task automatic set_skew(int skew_words [LANES]);
    int base;
    base = generated + 16;
    for (int n = 0; n < LANES; n++) lane_index[n] = base - skew_words[n];
  endtask

  // After a reset the peer sends three alignment flits 128 flits apart. Closer
  // spacing would let a marker pair with the next alignment flit on a lane that
  // trails by up to DESKEW_DEPTH words.
  task automatic train_link();
    link_unsettled = 1;
    training_left = 3;
    training_gap = 0;
    while (!(training_left == 0)) @(posedge core_clk);
    repeat (60) @(posedge lane_clk[0]);
  endtask

  // Stop acknowledgments and let the flits already sent arrive
  task automatic quiesce_link();
    link_unsettled = 1;
    repeat (40) @(posedge core_clk);
  endtask

  // Flit output check: in order, unchanged, constant latency
  always @(posedge core_clk) begin
    if (flit_valid && core_reset_known && !core_reset_seen[2]) check_flit(flit_data);
  end

  function automatic void check_flit(logic [127:0] word);
    int found;
    realtime latency;
    found = -1;
    foreach (expected_flits[i]) begin
      if (found < 0 && expected_flits[i].word == word) found = i;
    end
    if (found < 0) begin
      fail($sformatf("flit %h forwarded but never sent as a data flit", word));
      return;
    end
    for (int i = 0; i < found; i++) begin
      if (!expected_flits[0].unsettled) fail($sformatf("data flit %h was lost or reordered", expected_flits[0].word));
      void'(expected_flits.pop_front());
    end
    if (!expected_flits[0].unsettled) begin
      latency = $realtime - period - expected_flits[0].arrival;
      if (latency < flit_latency_min) flit_latency_min = latency;
      if (latency > flit_latency_max) flit_latency_max = latency;
      flit_latency_samples++;
    end
    void'(expected_flits.pop_front());
    flits_forwarded++;
  endfunction

  // Descriptor source

  typedef struct {
    logic [31:0] context_word;
    int conn;
    logic [1:0] kind;
  } desc_item_t;

  desc_item_t desc_queue [$];
  desc_item_t desc_current;
  bit desc_paused = 1;
  bit auto_acks = 0;
  bit workload_on = 0;
  int context_count = 0;
  int peer_delay_min = 60;
  int peer_delay_max = 60;
  int nand_delay_min = 60;
  int nand_delay_max = 60;
  int nand_shuffle = 1;
  int duplicate_nack_permille = 0;
  int bogus_nack_permille = 0;
  int bogus_rack_permille = 0;
  longint accept_cycle [logic [31:0]];
  logic [7:0] accept_seq [logic [31:0]];
  int descriptors_accepted = 0;
  longint first_offer_cycle = -1;
  longint last_accept_cycle = 0;
  longint last_measured_cycle = 0;
  int descriptors_measured = 0;
  bit measure_descriptors = 0;

  function automatic logic [31:0] new_context();
    context_count++;
    return (context_count * 32'h9E37_79B1) ^ (seed << 20);
  endfunction

  function automatic logic [31:0] queue_descriptor(int conn, logic [1:0] kind);
    desc_item_t item;
    item.context_word = new_context();
    item.conn = conn;
    item.kind = kind;
    desc_queue.push_back(item);
    return item.context_word;
  endfunction

  function automatic void push_nack(int conn, logic [7:0] seq, int delay, bit bogus, int after = -1);
    nand_queue.push_back('{conn: 7'(conn), seq: seq, ready: $realtime + delay, bogus: bogus, after: after});
  endfunction

  function automatic void push_rack(int conn, logic [7:0] seq, int delay, bit bogus, int after = -1);
    peer_queue.push_back('{conn: 7'(conn), seq: seq, ready: $realtime + delay, bogus: bogus, after: after});
  endfunction

  // Window entry seen from the ports
  //
  // A write may wait in the intake for its window, and an acknowledgment that
  // reaches the engine before the write is in its window is rejected. The peer
  // and the back end therefore answer a write only once its entry is certain:
  // five more descriptors have been taken behind it (the intake holds at most
  // four behind one that waits), or a descriptor taken after it has completed.
  int latest_completed = -1;
  longint accept_index [logic [31:0]];

  function automatic bit entry_certain(int index);
    return index < 0 || descriptors_accepted >= index + INTAKE_SLACK + 2 || latest_completed >= index;
  endfunction

  function automatic bit ack_due(ack_item_t item);
    return item.ready <= $realtime && entry_certain(item.after);
  endfunction

  // Answers held at the end of a burst need descriptors behind them. Reserved
  // descriptors serve, since they pass the intake in order and complete nothing.
  int probes_left = 0;

  function automatic bit answers_held();
    foreach (nand_queue[i]) if (nand_queue[i].ready <= $realtime && !entry_certain(nand_queue[i].after)) return 1;
    foreach (peer_queue[i]) if (peer_queue[i].ready <= $realtime && !entry_certain(peer_queue[i].after)) return 1;
    return 0;
  endfunction

  function automatic int between(int low, int high);
    return low + random.below(high - low + 1);
  endfunction

  function automatic void descriptor_taken(desc_item_t item);
    logic [7:0] seq;
    seq = model.take_descriptor(item.context_word, item.conn, item.kind, cycle);
    if (trace) $display("[%0t] cycle %0d descriptor %0d.%0d kind %0d context %h", $time, cycle, item.conn, seq, item.kind, item.context_word);
    if (model.message != "") fail(model.message);
    accept_cycle[item.context_word] = cycle;
    accept_seq[item.context_word] = seq;
    accept_index[item.context_word] = descriptors_accepted;
    descriptors_accepted++;
    last_accept_cycle = cycle;
    if (measure_descriptors) begin
      descriptors_measured++;
      last_measured_cycle = cycle;
    end
    if (auto_acks && (item.kind == KIND_WRITE || item.kind == KIND_FUA)) begin
      push_rack(item.conn, seq, between(peer_delay_min, peer_delay_max), 0, descriptors_accepted - 1);
      push_nack(item.conn, seq, between(nand_delay_min, nand_delay_max), 0, descriptors_accepted - 1);
      if (random.chance(bogus_rack_permille)) push_rack(item.conn, seq + 8'd100, 0, 1);
    end
  endfunction

  always @(posedge core_clk) begin
    model.enter_intake(cycle);
    if (desc_valid && desc_ready) descriptor_taken(desc_current);
    if (!desc_valid || desc_ready) begin
      if (desc_queue.size() == 0 && workload_on) workload_generate();
      if (probes_left == 0 && (desc_queue.size() == 0 || desc_paused) && !workload_on && answers_held()) probes_left = INTAKE_SLACK + 1;
      if (desc_queue.size() > 0 && desc_queue[0].conn < 0 && !desc_paused) begin
        void'(desc_queue.pop_front());
        desc_valid <= 1'b0;
      end else if (desc_queue.size() > 0 && !desc_paused) begin
        desc_current = desc_queue.pop_front();
        desc_valid <= 1'b1;
        desc_data <= make_descriptor(desc_current.context_word, 7'(desc_current.conn), desc_current.kind, 55'(random_wide()));
        if (measure_descriptors && first_offer_cycle < 0) first_offer_cycle = cycle;
      end else if (probes_left > 0) begin
        // Probes go out even while the source is paused
        desc_current = '{context_word: new_context(), conn: CONNECTIONS - 1, kind: KIND_RESERVED};
        probes_left--;
        desc_valid <= 1'b1;
        desc_data <= make_descriptor(desc_current.context_word, 7'(desc_current.conn), desc_current.kind, 55'(random_wide()));
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  // NAND back end

  ack_item_t nand_current;
  int nacks_accepted = 0;
  int nack_offered_cycles = 0;
  int nacks_measured = 0;
  bit measure_nacks = 0;

  function automatic bit rack_queued(logic [6:0] conn, logic [7:0] seq);
    foreach (peer_queue[i]) begin
      if (peer_queue[i].conn == conn && peer_queue[i].seq == seq && peer_queue[i].ready > $realtime + 4.0) return 1;
    end
    return 0;
  endfunction

  function automatic int nand_pick();
    int limit;
    limit = (nand_queue.size() < nand_shuffle) ? nand_queue.size() : nand_shuffle;
    for (int i = 0; i < limit; i++) begin
      if (ack_due(nand_queue[i]) && (nand_shuffle == 1 || random.chance(500) || i == limit - 1)) return i;
    end
    for (int i = 0; i < limit; i++) if (ack_due(nand_queue[i])) return i;
    return -1;
  endfunction

  always @(posedge core_clk) begin
    int pick;
    if (nack_valid && nack_ready) begin
      if (trace) $display("[%0t] cycle %0d NAND acknowledgment %0d.%0d", $time, cycle, nand_current.conn, nand_current.seq);
      void'(model.nand_ack(nand_current.conn, nand_current.seq, cycle));
      nacks_accepted++;
      if (measure_nacks) nacks_measured++;
      // A repeat is sent only while the remote acknowledgment is still queued at
      // the peer, so that the write is inside its window at both ends
      if (!nand_current.bogus && random.chance(duplicate_nack_permille) && rack_queued(nand_current.conn, nand_current.seq)) push_nack(nand_current.conn, nand_current.seq, 0, 1);
      if (random.chance(bogus_nack_permille)) push_nack(nand_current.conn, model.next_seq[nand_current.conn] + 8'd100, 0, 1);
    end
    if (nack_valid && measure_nacks) nack_offered_cycles++;
    if (!nack_valid || nack_ready) begin
      pick = nand_pick();
      if (pick >= 0) begin
        nand_current = nand_queue[pick];
        nand_queue.delete(pick);
        nack_valid <= 1'b1;
        nack_data <= make_nack(nand_current.conn, nand_current.seq, 9'(random.next()));
      end else begin
        nack_valid <= 1'b0;
      end
    end
  end

  // Completion sink

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW, READY_PULSE} ready_mode_t;

  ready_mode_t cpl_mode = READY_HIGH;
  int cpl_ready_permille = 700;
  longint completion_cycle [logic [31:0]];
  int completions_taken = 0;
  logic [63:0] cpl_held = '0;
  bit cpl_waiting = 0;
  bit measure_join = 0;
  realtime join_latency_min = 1.0e9;
  realtime join_latency_max = 0.0;
  int join_samples = 0;
  realtime measure_cpl_from = 1.0e12;
  realtime measure_cpl_to = 1.0e12;
  int window_completions = 0;
  longint ready_edges = 0;
  longint completion_ready_edge [logic [31:0]];

  always @(posedge core_clk) begin
    realtime rack_time;
    realtime latency;
    landing_rack_t landing;
    ack_result_t result;
    if (cpl_valid && cpl_ready && core_reset_known && !core_reset_seen[2]) begin
      if (trace) $display("[%0t] cycle %0d completion %h", $time, cycle, cpl_data);
      if (!model.complete(cpl_data, rack_time)) fail(model.message);
      if (model.loss_violations > 0) begin
        fail($sformatf("completion lost while the backlog stayed within %0d (connection %0d)", STALL_BOUND, cpl_data[38:32]));
        model.loss_violations = 0;
      end
      model.settle();
      completion_cycle[cpl_data[31:0]] = cycle;
      completion_ready_edge[cpl_data[31:0]] = ready_edges + 1;
      if (accept_index.exists(cpl_data[31:0]) && accept_index[cpl_data[31:0]] > latest_completed) latest_completed = int'(accept_index[cpl_data[31:0]]);
      completions_taken++;
      if (measure_acks && rack_time >= window_first_ack && rack_time > 0) window_acks_joined++;
      if ($realtime >= measure_cpl_from && $realtime <= measure_cpl_to) window_completions++;
      if (measure_join && cpl_data[48:47] == KIND_WRITE) begin
        latency = $realtime - period - rack_time;
        if (latency < join_latency_min) join_latency_min = latency;
        if (latency > join_latency_max) join_latency_max = latency;
        join_samples++;
      end
    end

    while (landing_racks.size() > 0 && landing_racks[0].landing <= cycle) begin
      landing = landing_racks.pop_front();
      result = model.remote_ack(landing.conn, landing.seq, $realtime, cycle);
      if (trace) $display("[%0t] cycle %0d acknowledgment %0d.%0d in the queue, %s", $time, cycle, landing.conn, landing.seq, result.name());
    end

    if (cpl_ready) ready_edges++;

    // A completion offered must stay until it is taken
    if (cpl_waiting && core_reset_known && !core_reset_seen[1] && !core_reset_seen[2] && (!cpl_valid || cpl_data != cpl_held)) fail("completion withdrawn or changed before it was taken");
    cpl_waiting = cpl_valid && !cpl_ready && !core_reset_seen[1];
    cpl_held = cpl_data;

    case (cpl_mode)
      READY_HIGH: cpl_ready <= 1'b1;
      READY_LOW: cpl_ready <= 1'b0;
      READY_PULSE: cpl_ready <= cycle + 1 == pulse_cycle;
      default: cpl_ready <= random.chance(cpl_ready_permille);
    endcase
  end

  // Workload generator
  //
  // Mix per descriptor: 70% write, 8% FUA, 22% flush, 0.05% reserved kind. A
  // quarter of the descriptors go to the lockstep group, eight connections whose
  // bank hash c[3:0] ^ {0, c[6:4]} is zero, so each round of eight writes at one
  // slot lands in a single context bank. A round uses one kind for all eight,
  // which keeps the group on the same slot.

  int lockstep_group [8] = '{7'h00, 7'h11, 7'h22, 7'h33, 7'h44, 7'h55, 7'h66, 7'h77};
  int lockstep_rounds_left = 0;
  int random_left = 0;
  int workload_left = 0;
  int barrier_substitutes = 0;
  int window_limit = 56;
  int barrier_limit = 62;

  function automatic logic [1:0] workload_kind();
    int draw;
    draw = random.below(10000);
    if (draw < 5) return KIND_RESERVED;
    if (draw < 7000) return KIND_WRITE;
    if (draw < 7800) return KIND_FUA;
    return KIND_FLUSH;
  endfunction

  function automatic bit lockstep_member(int conn);
    return conn[3:0] == {1'b0, conn[6:4]};
  endfunction

  function automatic void workload_generate();
    logic [1:0] kind;
    int conn;
    bit room;
    if (workload_left <= 0) begin
      workload_on = 0;
      return;
    end
    kind = workload_kind();

    if (lockstep_rounds_left > 0) begin
      room = 1;
      foreach (lockstep_group[i]) begin
        if (model.window_used(lockstep_group[i]) >= window_limit) room = 0;
      end
      if (kind != KIND_WRITE && model.barriers_held() >= barrier_limit - 8) room = 0;
      if (room) begin
        if (kind == KIND_RESERVED) kind = KIND_WRITE;
        foreach (lockstep_group[i]) void'(queue_descriptor(lockstep_group[i], kind));
        workload_left -= 8;
        lockstep_rounds_left--;
        if (lockstep_rounds_left == 0) random_left = 1536;
        return;
      end
    end

    for (int attempt = 0; attempt < 16; attempt++) begin
      conn = random.below(CONNECTIONS);
      if (!lockstep_member(conn) && model.window_used(conn) < window_limit) break;
    end
    if ((kind == KIND_FUA || kind == KIND_FLUSH) && model.barriers_held() >= barrier_limit) begin
      kind = KIND_WRITE;
      barrier_substitutes++;
    end
    void'(queue_descriptor(conn, kind));
    workload_left--;
    if (random_left > 0) begin
      random_left--;
      if (random_left == 0) lockstep_rounds_left = 64;
    end
  endfunction

  // Register access

  // Inputs change 100 ps after the edge, so no process sees them at the edge itself
  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int guard;
    @(posedge cfg_clk);
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    guard = 0;
    do begin
      @(posedge cfg_clk);
      guard++;
    end while (!(s_axi_arready && cfg_rst_n) && guard < 4000);
    if (guard >= 4000) fail($sformatf("AXI read of %h never accepted", address));
    #0.1;
    s_axi_arvalid = 1'b0;
    guard = 0;
    do begin
      @(posedge cfg_clk);
      guard++;
    end while (!s_axi_rvalid && guard < 4000);
    if (guard >= 4000) fail($sformatf("AXI read of %h never answered", address));
    data = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    int guard;
    bit address_done;
    bit data_done;
    @(posedge cfg_clk);
    #0.1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    guard = 0;
    while (!(address_done && data_done) && guard < 4000) begin
      @(posedge cfg_clk);
      guard++;
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      #0.1;
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
    end
    if (guard >= 4000) fail($sformatf("AXI write of %h never accepted", address));
    guard = 0;
    do begin
      @(posedge cfg_clk);
      guard++;
    end while (!s_axi_bvalid && guard < 4000);
    if (guard >= 4000) fail($sformatf("AXI write of %h never answered", address));
    response = s_axi_bresp;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00) fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != 2'b00) fail($sformatf("write of %h answered %0d", address, response));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  // Compare every register with the model once the core is quiet
  task automatic check_registers(string when);
    logic [31:0] value;
    logic [31:0] expected;
    bit known;
    logic [11:0] addresses [10] = '{REG_ID, REG_CRC_ERRORS, REG_LOCK_LOSSES, REG_DISABLED_DISCARDS, REG_NACK_REJECTS, REG_RACK_REJECTS, REG_LOST_COMPLETIONS, REG_LINK_OVERFLOWS, REG_MALFORMED, REG_LOST_INFO};
    repeat (40) @(posedge core_clk);
    foreach (addresses[i]) begin
      read_register(addresses[i], value);
      expected = model.register_value(addresses[i], known);
      if (known && value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", when, addresses[i], value, expected));
    end
    read_register(12'h3FC, value);
    if (value !== 0) fail($sformatf("%s: unlisted address 0x3FC reads %h", when, value));
  endtask

  task automatic enable_engine();
    logic [31:0] status;
    model.enable = 1;
    engine_disabled_known = 0;
    write_register(REG_CONTROL, 32'h1, 4'b0001);
    read_status(status);
    if (!status[0]) fail("STATUS.enable still 0 after CONTROL.ENABLE was written");
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait for the sweep and the link lock, reading STATUS
  task automatic wait_ready();
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      read_status(status);
      guard++;
    end while ((status[1] || !status[2]) && guard < 400);
    if (guard >= 400) fail($sformatf("engine not ready after reset, STATUS %h", status));
    link_unsettled = 0;
  endtask

  // Plain completions still owed once everything else has drained were lost,
  // which is legal only after the backlog passed the stall bound
  task automatic wait_drained(int limit);
    int guard;
    bit losses_settled;
    guard = 0;
    losses_settled = 0;
    while (!(model.drained() && desc_queue.size() == 0 && !desc_valid && peer_queue.size() == 0 && nand_queue.size() == 0 && !nack_valid) && guard < limit) begin
      @(posedge core_clk);
      guard++;
      // Only once no acknowledgment is left on its way and the last one had time
      // to leave, since a completion that is merely late is not lost
      if (!losses_settled && guard >= limit / 2 && model.loss_allowed && model.barriers_held() == 0
          && peer_queue.size() == 0 && acks_in_flight == 0 && cycle > last_rack_cycle + 200) begin
        model.finish_losses();
        losses_settled = 1;
      end
    end
    if (model.loss_violations > 0) begin
      fail($sformatf("%0d completions lost while the backlog stayed within %0d", model.loss_violations, STALL_BOUND));
      model.loss_violations = 0;
    end
    if (guard >= limit) fail($sformatf("not drained after %0d cycles:%s", limit, model.describe_pending()));
    model.settle();
  endtask

  task automatic wait_completion(logic [31:0] context_word, int limit);
    int guard;
    guard = 0;
    while (!completion_cycle.exists(context_word) && guard < limit) begin
      @(posedge core_clk);
      guard++;
    end
    if (!completion_cycle.exists(context_word)) fail($sformatf("completion of context %h missing after %0d cycles", context_word, limit));
  endtask

  task automatic wait_accepted(logic [31:0] context_word, output logic [7:0] seq);
    int guard;
    guard = 0;
    while (!accept_cycle.exists(context_word) && guard < 5000) begin
      @(posedge core_clk);
      guard++;
    end
    if (!accept_cycle.exists(context_word)) fail($sformatf("descriptor %h never accepted", context_word));
    seq = accept_seq.exists(context_word) ? accept_seq[context_word] : 8'd0;
  endtask

  // Core reset seen by the logic: the model and the peer start over
  function automatic void core_reset_applied();
    for (int i = 0; i < peer_queue.size(); i++) peer_queue[i].bogus = 1;
    for (int i = 0; i < nand_queue.size(); i++) nand_queue[i].bogus = 1;
    for (int i = 0; i < peer_queue.size(); i++) peer_queue[i].after = -1;
    for (int i = 0; i < nand_queue.size(); i++) nand_queue[i].after = -1;
    stale_racks = peer_queue;
    stale_nacks = nand_queue;
    peer_queue.delete();
    nand_queue.delete();
    model.reset();
    core_resets++;
    engine_disabled_known = 1;
  endfunction

  task automatic pulse_core_reset(int length);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic pulse_cfg_reset(int length);
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    repeat (length) @(negedge cfg_clk);
    cfg_rst_n = 1;
  endtask

  task automatic pulse_lane_reset(int lane, int length);
    @(negedge lane_clk[lane]);
    lane_rst_n[lane] = 0;
    repeat (length) @(negedge lane_clk[lane]);
    lane_rst_n[lane] = 1;
  endtask

  // Power-on: every reset at once, with every clock running
  task automatic power_on();
    core_rst_n = 0;
    cfg_rst_n = 0;
    lane_rst_n = '0;
    wait_cycles(48);
    @(negedge core_clk);
    lane_rst_n = '1;
    cfg_rst_n = 1;
    core_rst_n = 1;
    train_link();
    wait_ready();
    check_registers("after power-on");
  endtask

  // Figures and the end of a run

  task automatic print_latencies();
    if (flit_latency_samples > 0) begin
      $display("flit latency from the last lane word at the pins: %0.3f to %0.3f ns over %0d flits", flit_latency_min, flit_latency_max, flit_latency_samples);
      $display("FIGURE flit_latency_cycles %0d", int'($ceil(flit_latency_max / period - 0.001)));
      if (flit_latency_max - flit_latency_min > period + 0.004 * lane_jitter_ps + 0.002) fail($sformatf("flit latency varies by %0.3f ns, more than the synchronizer uncertainty", flit_latency_max - flit_latency_min));
    end
    if (join_samples > 0) begin
      $display("join latency from the acknowledgment flit at the pins: %0.3f to %0.3f ns over %0d completions", join_latency_min, join_latency_max, join_samples);
      $display("FIGURE join_latency_cycles %0d", int'($ceil(join_latency_max / period - 0.001)));
      if (flit_latency_samples > 0) begin
        if (join_latency_min - flit_latency_min < 4.5 * period || join_latency_min - flit_latency_min > 6.5 * period) fail($sformatf("join latency %0.3f ns against flit latency %0.3f ns is not 9 cycles after a CRC check in cycle 2 or 3", join_latency_min, flit_latency_min));
      end
    end
  endtask

  task automatic finish_run();
    int stale;
    stale = 0;
    foreach (expected_flits[i]) begin
      if (!expected_flits[i].unsettled && expected_flits[i].arrival < $realtime - 200.0) stale++;
    end
    if (stale > 0) fail($sformatf("%0d data flits never forwarded", stale));
    if (errors == 0) $display("descriptors %0d, NAND acknowledgments %0d, completions %0d, flits forwarded %0d", descriptors_accepted, nacks_accepted, completions_taken, flits_forwarded);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1;
    $finish;
  endtask

  // Tests

  `include "minium_dbe_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    trace = $test$plusargs("trace");
    random = new(seed);
    model = new();
    lane_half_period = 0.64 * (1.0 + 1.0e-6 * (random.below(201) - 100));
    configure_lanes();
    fork
      run_core_clock();
      run_lane_clock(0);
      run_lane_clock(1);
      run_lane_clock(2);
      run_lane_clock(3);
      watchdog();
    join_none
    power_on();
    run_test();
    finish_run();
  end

endmodule
