// Runs of the minium_dbe testbench, included in the bench module

  int skew_words [LANES] = '{0, 3, 7, 5};
  realtime watchdog_ns = 200000.0;

  function automatic void configure_lanes();
    int widest;
    widest = DESKEW_DEPTH - 1;
    void'($value$plusargs("skew_words=%d", widest));
    case (test_name)
      "skew": begin
        skew_words = '{0, DESKEW_DEPTH / 3, 2 * DESKEW_DEPTH / 3, DESKEW_DEPTH - 1};
        lane_phase[0] = 0.0;
        lane_phase[3] = 0.92;
      end
      default: begin
        skew_words[0] = random.below(4);
        for (int n = 1; n < LANES; n++) skew_words[n] = random.below(widest + 1);
      end
    endcase
    for (int n = 0; n < LANES; n++) begin
      lane_index[n] = -skew_words[n];
      if (test_name != "skew" || n == 1 || n == 2) lane_phase[n] = 0.001 * random.below(1280);
    end

    // Nominal frequency without jitter, with every lane edge 20 ps or more
    // from a core edge, so that acknowledgments can be timed to the cycle
    if (test_name == "stall") begin
      lane_half_period = 0.64;
      lane_jitter_ps = 0;
      for (int n = 0; n < LANES; n++) lane_phase[n] = 0.02 + 0.04 * random.below(32);
    end
    $display("lane skew in words %0d %0d %0d %0d, phases %0.3f %0.3f %0.3f %0.3f ns", skew_words[0], skew_words[1], skew_words[2], skew_words[3], lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]);
  endfunction

  task automatic watchdog();
    while ($realtime < watchdog_ns) #(1000.0);
    if (!finished) begin
      fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "stall": test_stall();
      "core_reset": test_core_reset();
      "lane_reset": test_lane_reset();
      "resets": test_resets();
      "skew": test_skew();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic void normal_traffic();
    auto_acks = 1;
    peer_delay_min = 40;
    peer_delay_max = 120;
    nand_delay_min = 20;
    nand_delay_max = 150;
    nand_shuffle = 4;
    peer_shuffle = 1;
  endfunction

  // Random traffic of the workload mix for a number of descriptors
  task automatic random_traffic(int count);
    workload_left = count;
    random_left = 1 + random.below(400);
    workload_on = 1;
    desc_paused = 0;
    while (!(!workload_on)) @(posedge core_clk);
  endtask

  // Sustained workload and the throughput figures

  task automatic test_workload();
    realtime completion_times [$];
    int figure;
    int in_window;
    logic [31:0] status;
    watchdog_ns = 120000.0;
    enable_engine();

    // Join latency on isolated acknowledgments: the NAND acknowledgment goes first
    auto_acks = 1;
    peer_delay_min = 100;
    peer_delay_max = 100;
    nand_delay_min = 4;
    nand_delay_max = 4;
    desc_paused = 0;
    measure_join = 1;
    for (int i = 0; i < 24; i++) begin
      void'(queue_descriptor(i * 5, KIND_WRITE));
      wait_cycles(70);
    end
    wait_drained(2000);
    measure_join = 0;

    // Burst at full rate on every port
    peer_delay_min = 20;
    peer_delay_max = 20;
    nand_delay_min = 10;
    nand_delay_max = 40;
    nand_shuffle = 4;
    duplicate_nack_permille = 2;
    bogus_nack_permille = 1;
    bogus_rack_permille = 1;
    bad_crc_permille = 1;
    data_permille = 500;
    cpl_mode = READY_HIGH;
    workload_left = 16000;
    random_left = 1536;
    measure_descriptors = 1;
    measure_nacks = 1;
    measure_acks = 1;
    workload_on = 1;
    fork
      begin
        while (workload_on || measure_acks) begin
          @(posedge core_clk);
          if (cpl_valid && cpl_ready) completion_times.push_back($realtime);
        end
      end
    join_none
    while (!(!workload_on)) @(posedge core_clk);
    wait_cycles(2);
    measure_descriptors = 0;
    // The last flits still cross the lanes and the join, about 35 cycles
    while (!(peer_queue.size() == 0)) @(posedge core_clk);
    wait_cycles(60);
    measure_acks = 0;
    measure_nacks = 0;
    wait_drained(20000);

    // Figures over the measurement windows
    figure = int'(1000.0 * descriptors_measured / (last_measured_cycle - first_offer_cycle));
    $display("descriptors: %0d accepted from cycle %0d to %0d, %0d barriers replaced by writes", descriptors_measured, first_offer_cycle, last_measured_cycle, barrier_substitutes);
    $display("FIGURE desc_per_kcycle %0d", figure);
    figure = int'(1000.0 * nacks_measured / nack_offered_cycles);
    $display("NAND acknowledgments: %0d accepted in %0d offered cycles", nacks_measured, nack_offered_cycles);
    $display("FIGURE nack_per_kcycle %0d", figure);
    figure = int'(1000.0 * window_acks_joined / window_ack_flits);
    $display("acknowledgment flits: %0d from %0.1f to %0.1f ns, %0d joined", window_ack_flits, window_first_ack, window_last_ack, window_acks_joined);
    $display("FIGURE rack_per_kflit %0d", figure);
    in_window = 0;
    foreach (completion_times[i]) begin
      if (completion_times[i] - period >= window_first_ack + join_latency_min && completion_times[i] - period <= window_last_ack + join_latency_min) in_window++;
    end
    figure = int'(1000.0 * in_window / window_ack_flits);
    $display("completions in the window shifted by the join latency: %0d", in_window);
    $display("FIGURE cpl_per_kflit %0d", figure);
    read_status(status);
    $display("FIGURE barrier_peak_entries %0d", status[23:16]);
    if (status[23:16] > BARRIER_DEPTH) fail($sformatf("barrier table peak %0d over its depth", status[23:16]));
    if (!status[2]) fail("link lock lost during the workload");
    check_registers("after the workload");
    print_latencies();
  endtask

  // Ordering cases

  task automatic test_ordering();
    logic [31:0] write_context;
    logic [31:0] flush_context;
    logic [31:0] fua_context;
    logic [31:0] contexts [$];
    logic [7:0] seq;
    logic [7:0] fua_seq;
    longint start;
    longint rack_cycle;
    watchdog_ns = 80000.0;
    enable_engine();
    auto_acks = 0;
    desc_paused = 0;
    cpl_mode = READY_HIGH;

    // Write then flush: the remote acknowledgment alone completes the write, not the flush
    write_context = queue_descriptor(7, KIND_WRITE);
    flush_context = queue_descriptor(7, KIND_FLUSH);
    wait_accepted(write_context, seq);
    wait_accepted(flush_context, fua_seq);
    push_rack(7, seq, 0, 0);
    wait_completion(write_context, 200);
    wait_cycles(100);
    if (completion_cycle.exists(flush_context)) fail("flush completed without the local acknowledgment of its write");
    push_nack(7, seq, 0, 0);
    wait_completion(flush_context, 200);

    // FUA then flush: neither completes on the remote acknowledgment alone
    fua_context = queue_descriptor(7, KIND_FUA);
    flush_context = queue_descriptor(7, KIND_FLUSH);
    wait_accepted(fua_context, fua_seq);
    wait_accepted(flush_context, seq);
    push_rack(7, fua_seq, 0, 0);
    wait_cycles(150);
    if (completion_cycle.exists(fua_context) || completion_cycle.exists(flush_context)) fail("FUA or flush completed on the remote acknowledgment alone");
    push_nack(7, fua_seq, 0, 0);
    wait_completion(fua_context, 200);
    wait_completion(flush_context, 200);

    // Flush on an idle connection: at most 32 cycles from acceptance
    flush_context = queue_descriptor(4, KIND_FLUSH);
    wait_accepted(flush_context, seq);
    wait_completion(flush_context, 200);
    if (completion_cycle[flush_context] - accept_cycle[flush_context] > 32) fail($sformatf("idle flush took %0d cycles", completion_cycle[flush_context] - accept_cycle[flush_context]));

    // Flush inserted while the scan of its connection is in flight: at most 48
    // cycles from the later of its acceptance and the acknowledgment flit
    for (int offset = 0; offset < 20; offset++) begin
      write_context = queue_descriptor(4, KIND_WRITE);
      wait_accepted(write_context, seq);
      push_nack(4, seq, 4, 0);
      wait_cycles(20);
      rack_arrival.delete({7'd4, seq});
      push_rack(4, seq, 0, 0);
      while (!(rack_arrival.exists({7'd4, seq}))) @(posedge core_clk);
      rack_cycle = rack_arrival[{7'd4, seq}];
      wait_cycles(offset);
      flush_context = queue_descriptor(4, KIND_FLUSH);
      wait_accepted(flush_context, fua_seq);
      wait_completion(flush_context, 200);
      start = (accept_cycle[flush_context] > rack_cycle) ? accept_cycle[flush_context] : rack_cycle;
      if (completion_cycle[flush_context] - start > 48) fail($sformatf("flush inserted at offset %0d took %0d cycles", offset, completion_cycle[flush_context] - start));
    end

    // More than 32 writes outstanding on one connection, completions racing the
    // queued context writes of the same word
    auto_acks = 1;
    peer_delay_min = 30;
    peer_delay_max = 70;
    nand_delay_min = 4;
    nand_delay_max = 70;
    nand_shuffle = 6;
    cpl_mode = READY_RANDOM;
    cpl_ready_permille = 900;
    for (int i = 0; i < 400; i++) void'(queue_descriptor(0, KIND_WRITE));
    wait_drained(6000);
    for (int i = 0; i < 300; i++) begin
      void'(queue_descriptor(0, KIND_WRITE));
      void'(queue_descriptor(7'h11, (i % 16 == 5) ? KIND_FUA : KIND_WRITE));
      void'(queue_descriptor(7'h22, KIND_WRITE));
    end
    wait_drained(8000);

    // Out-of-order remote acknowledgments releasing four barriers in one scan,
    // on three connections at once
    auto_acks = 0;
    cpl_mode = READY_HIGH;
    contexts.delete();
    for (int conn = 9; conn < 12; conn++) begin
      contexts.push_back(queue_descriptor(conn, KIND_WRITE));
      contexts.push_back(queue_descriptor(conn, KIND_FLUSH));
      contexts.push_back(queue_descriptor(conn, KIND_WRITE));
      contexts.push_back(queue_descriptor(conn, KIND_FLUSH));
      contexts.push_back(queue_descriptor(conn, KIND_FUA));
      contexts.push_back(queue_descriptor(conn, KIND_FLUSH));
    end
    foreach (contexts[i]) wait_accepted(contexts[i], seq);
    for (int conn = 9; conn < 12; conn++) begin
      seq = model.durable[conn];
      for (int k = 0; k < 3; k++) push_nack(conn, seq + 8'(k), 0, 0);
      push_rack(conn, seq + 8'd1, 0, 0);
      push_rack(conn, seq + 8'd2, 0, 0);
    end
    wait_cycles(150);
    foreach (contexts[i]) begin
      if (i % 6 != 2 && completion_cycle.exists(contexts[i])) fail("barrier completed before the oldest remote acknowledgment");
    end
    cpl_mode = READY_RANDOM;
    cpl_ready_permille = 500;
    for (int conn = 9; conn < 12; conn++) push_rack(conn, model.durable[conn], 0, 0);
    foreach (contexts[i]) wait_completion(contexts[i], 400);
    cpl_mode = READY_HIGH;

    // A released FUA entry waits behind plain completions while later writes
    // with the same 8-bit numbers complete: FUA 0 on connection 20 and write 0 on
    // connection 21, then write 1 on connection 20 (the FUA's position)
    fua_context = queue_descriptor(20, KIND_FUA);
    wait_accepted(fua_context, fua_seq);
    push_nack(20, fua_seq, 4, 0);
    wait_cycles(20);
    cpl_mode = READY_LOW;
    for (int i = 0; i < 36; i++) begin
      write_context = queue_descriptor(30 + i, KIND_WRITE);
      wait_accepted(write_context, seq);
      push_rack(30 + i, seq, 0, 0);
    end
    push_rack(20, fua_seq, 0, 0);
    wait_cycles(60);
    write_context = queue_descriptor(21, KIND_WRITE);
    contexts.delete();
    contexts.push_back(write_context);
    wait_accepted(write_context, seq);
    push_rack(21, seq, 0, 0);
    write_context = queue_descriptor(20, KIND_WRITE);
    contexts.push_back(write_context);
    wait_accepted(write_context, seq);
    push_nack(20, seq, 4, 0);
    push_rack(20, seq, 0, 0);
    wait_cycles(100);
    cpl_mode = READY_HIGH;
    wait_completion(fua_context, 300);
    foreach (contexts[i]) wait_completion(contexts[i], 300);
    for (int i = 0; i < 36; i++) push_nack(30 + i, model.durable[30 + i], 0, 0);
    push_nack(21, model.durable[21], 0, 0);
    wait_drained(2000);
    check_registers("after the ordering cases");

    for (int bank = 0; bank < BANKS; bank++) bank_held_by_reads(bank);
    wait_drained(4000);
    check_registers("after completion reads holding every bank");
  endtask

  // Completion reads that hold one bank's macro
  //
  // Completion reads take the macro ahead of queued context writes, so a steady
  // stream of completions whose contexts sit in bank B keeps every write queued
  // there. Eight writes into the upper halves of eight words of bank B are taken
  // during the stream and fill its queue, and their own completions are read
  // while they still wait there: each read must be served from its own entry.

  function automatic int bank_of(int conn, logic [7:0] seq);
    return int'(seq[3:0] ^ conn[3:0] ^ {1'b0, conn[6:4]});
  endfunction

  typedef struct {
    int conn;
    logic [7:0] seq;
  } held_write_t;

  held_write_t round_writes [BANKS][$];

  task automatic bank_held_by_reads(int bank);
    logic [31:0] contexts [$];
    logic [7:0] seq;
    logic [7:0] target;
    int conns [8];
    int conn;

    // Every connection but the last 16 writes 16 times, once into each bank
    if (bank == 0) begin
      auto_acks = 0;
      cpl_mode = READY_HIGH;
      for (int b = 0; b < BANKS; b++) round_writes[b].delete();
      for (int c = 0; c < CONNECTIONS - 16; c++) begin
        for (int i = 0; i < 16; i++) contexts.push_back(queue_descriptor(c, KIND_WRITE));
      end
      foreach (contexts[i]) begin
        wait_accepted(contexts[i], seq);
        conn = i / 16;
        push_nack(conn, seq, 4, 0);
        round_writes[bank_of(conn, seq)].push_back('{conn: conn, seq: seq});
      end
      while (!(nand_queue.size() == 0 && !nack_valid)) @(posedge core_clk);
    end

    // Eight of the last 16 connections, each brought to an upper-half slot of this bank
    auto_acks = 1;
    peer_delay_min = 20;
    peer_delay_max = 40;
    nand_delay_min = 10;
    nand_delay_max = 40;
    foreach (conns[t]) begin
      conns[t] = CONNECTIONS - 16 + 8 * (bank % 2) + t;
      target = model.next_seq[conns[t]];
      while (bank_of(conns[t], target) != bank || !target[5]) begin
        void'(queue_descriptor(conns[t], KIND_WRITE));
        target++;
      end
    end
    while (!(desc_queue.size() == 0 && !desc_valid && peer_queue.size() == 0 && nand_queue.size() == 0 && !nack_valid)) @(posedge core_clk);
    foreach (conns[t]) begin
      while (model.window_used(conns[t]) != 0) @(posedge core_clk);
    end
    auto_acks = 0;

    // Stream of completions from this bank, 46 owed when it starts
    cpl_mode = READY_LOW;
    ack_gate = 46;
    foreach (round_writes[bank][i]) push_rack(round_writes[bank][i].conn, round_writes[bank][i].seq, 0, 0);
    while (model.backlog() < 40) @(posedge core_clk);
    wait_cycles(30);

    // From here the queue drains by one a cycle and the link refills at most
    // 0.78 a cycle, so the backlog only falls
    cpl_mode = READY_HIGH;
    ack_gate = 0;
    wait_cycles(4);

    // The eight writes, whose remote acknowledgments go ahead of the rest of
    // the stream once they are in their windows
    contexts.delete();
    foreach (conns[t]) contexts.push_back(queue_descriptor(conns[t], KIND_WRITE));
    wait_accepted(contexts[7], seq);
    wait_cycles(4);
    if (peer_queue.size() < 8) fail($sformatf("bank %0d: the stream of completions ran out before the eight writes were taken", bank));
    foreach (conns[t]) peer_queue.push_front('{conn: 7'(conns[t]), seq: accept_seq[contexts[t]], ready: $realtime, bogus: 0, after: -1});
    foreach (contexts[t]) begin
      wait_completion(contexts[t], 1000);
      push_nack(conns[t], accept_seq[contexts[t]], 4, 0);
    end
    while (!(peer_queue.size() == 0 && nand_queue.size() == 0 && !nack_valid)) @(posedge core_clk);
  endtask

  // Stall rule

  task automatic stalled_batch(int writes, int flushes, int hold);
    logic [31:0] context_word;
    logic [7:0] seq;
    for (int i = 0; i < writes; i++) begin
      context_word = queue_descriptor(i % CONNECTIONS, KIND_WRITE);
      if (i < flushes) void'(queue_descriptor(i % CONNECTIONS, KIND_FLUSH));
    end
    while (!(desc_queue.size() == 0 && !desc_valid)) @(posedge core_clk);
    while (!(peer_queue.size() == 0 && nand_queue.size() == 0 && !nack_valid)) @(posedge core_clk);
    wait_cycles(hold);
  endtask

  // Backlog held at exactly 48 (32 queued acknowledgments and 16 completions)
  // while cpl_ready takes one completion at a time and a new acknowledgment
  // lands on the full queue 0, 1 or 2 cycles after the take. Nothing may be lost.
  task automatic held_backlog_takes(int rounds);
    logic [31:0] contexts [$];
    logic [7:0] seqs [$];
    int conns [$];
    logic [31:0] context_word;
    logic [7:0] seq;
    int latency;
    int known;
    int takes;
    int guard;
    auto_acks = 0;
    cpl_mode = READY_HIGH;

    // Queue latency of each slot phase, from isolated acknowledgments
    known = 0;
    guard = 0;
    while (known < PHASES && guard < 3 * PHASES) begin
      context_word = queue_descriptor(100 + guard % 20, KIND_WRITE);
      wait_accepted(context_word, seq);
      push_nack(100 + guard % 20, seq, 4, 0);
      wait_cycles(4);
      timed_conn = 7'(100 + guard % 20);
      timed_seq = seq;
      timed_calibrate = 1;
      timed_pending = 1;
      wait_completion(context_word, 200);
      latency = int'(completion_cycle[context_word] - 9 - timed_filled);
      if (queue_latency[timed_phase] < 0) begin
        queue_latency[timed_phase] = latency;
        known++;
      end
      wait_cycles(10);
      guard++;
    end
    timed_calibrate = 0;
    if (known < PHASES) fail($sformatf("queue latency measured for %0d of %0d slot phases", known, PHASES));
    wait_drained(500);

    // 48 completions owed: 16 in the completion path and 32 in the queue
    cpl_mode = READY_LOW;
    for (int i = 0; i < STALL_BOUND + rounds; i++) begin
      conns.push_back(i % 96);
      contexts.push_back(queue_descriptor(i % 96, KIND_WRITE));
    end
    foreach (contexts[i]) begin
      wait_accepted(contexts[i], seq);
      seqs.push_back(seq);
      push_nack(conns[i], seq, 4, 0);
    end
    for (int i = 0; i < STALL_BOUND; i++) push_rack(conns[i], seqs[i], 0, 0);
    while (!(peer_queue.size() == 0 && acks_in_flight == 0 && nand_queue.size() == 0 && !nack_valid)) @(posedge core_clk);
    wait_cycles(60);
    if (model.backlog() != STALL_BOUND) fail($sformatf("backlog %0d before the single takes, not %0d", model.backlog(), STALL_BOUND));

    // One take, then one acknowledgment landing right behind it
    takes = completions_taken;
    cpl_mode = READY_PULSE;
    for (int i = 0; i < rounds; i++) begin
      timed_conn = 7'(conns[STALL_BOUND + i]);
      timed_seq = seqs[STALL_BOUND + i];
      timed_offset = i % 3;
      pulse_cycle = -1;
      timed_pending = 1;
      while (timed_pending || pulse_cycle < 0 || cycle <= pulse_cycle || landing_racks.size() > 0) @(posedge core_clk);
      wait_cycles(8);
      if (model.backlog() != STALL_BOUND) fail($sformatf("backlog %0d after single take %0d, not %0d", model.backlog(), i, STALL_BOUND));
    end
    if (completions_taken - takes != rounds) fail($sformatf("%0d completions taken by %0d single-cycle pulses", completions_taken - takes, rounds));
    $display("held backlog: %0d single takes against acknowledgments landing 0 to 2 cycles later, queue latency %0d to %0d cycles", rounds, queue_latency.min()[0], queue_latency.max()[0]);
    cpl_mode = READY_HIGH;
    wait_drained(3000);
    check_registers("after single takes at a backlog of 48");
    auto_acks = 1;
  endtask

  task automatic test_stall();
    logic [31:0] value;
    logic [31:0] context_word;
    logic [7:0] seq;
    int low_target;
    int high_target;
    longint stop;
    watchdog_ns = 60000.0;
    enable_engine();
    auto_acks = 1;
    peer_delay_min = 30;
    peer_delay_max = 30;
    nand_delay_min = 4;
    nand_delay_max = 10;
    desc_paused = 0;

    // Just inside the bound: 40 plain and 8 flush completions owed, ready low for 300 cycles
    cpl_mode = READY_LOW;
    stalled_batch(40, 8, 300);
    $display("stall inside the bound: backlog %0d", model.backlog());
    if (model.backlog() > STALL_BOUND) fail("bench built a backlog over the bound");
    cpl_mode = READY_HIGH;
    wait_drained(2000);
    check_registers("after a stall inside the bound");

    held_backlog_takes(120);

    // Repeated stalls, each keeping the backlog between 0 and 46
    workload_left = 6000;
    random_left = 6000;
    workload_on = 1;
    // Acknowledgments are held back while the backlog and the acknowledgment
    // flits on the lanes could pass 44
    ack_gate = 44;
    stop = cycle + 4000;
    while (cycle < stop && workload_on) begin
      low_target = 20 + random.below(25);
      high_target = random.below(10);
      cpl_mode = READY_LOW;
      while (model.backlog() < low_target && cycle < stop) @(posedge core_clk);
      cpl_mode = READY_HIGH;
      while (model.backlog() > high_target && cycle < stop) @(posedge core_clk);
    end
    workload_on = 0;
    ack_gate = 0;
    cpl_mode = READY_HIGH;
    $display("repeated stalls: backlog peak %0d", model.backlog_peak);
    if (model.backlog_peak > STALL_BOUND) fail("bench let the backlog pass the bound in the repeated stalls");
    wait_drained(4000);
    check_registers("after repeated stalls");

    // Past the bound: 150 plain completions and 10 flushes owed, ready low
    cpl_mode = READY_LOW;
    stalled_batch(150, 10, 200);
    $display("stall past the bound: backlog %0d", model.backlog());
    cpl_mode = READY_HIGH;
    while (!((model.barriers_held() == 0 && desc_queue.size() == 0) || cycle > stop + 20000)) @(posedge core_clk);
    wait_cycles(300);
    model.finish_losses();
    if (model.lost_completions == 0) fail("no completion lost past the stall bound");
    $display("stall past the bound: %0d completions lost, first on connection %0d number %0d", model.lost_completions, model.lost_conn, model.lost_seq);
    wait_drained(2000);
    check_registers("after a stall past the bound");

    // Every window drained: a full window more on the connections that lost
    for (int i = 0; i < 64; i++) void'(queue_descriptor(model.lost_conn, KIND_WRITE));
    context_word = queue_descriptor(model.lost_conn, KIND_FLUSH);
    wait_completion(context_word, 3000);
    wait_drained(2000);

    // CONTROL.CLEAR
    write_register(REG_CONTROL, 32'h2, 4'b0001);
    model.clear_counters();
    check_registers("after CONTROL.CLEAR");
    read_status(value);
    if (value[23:16] != value[15:8]) fail($sformatf("STATUS peak %0d not cleared to the entries in use %0d", value[23:16], value[15:8]));
  endtask

  // Core reset

  // Traffic on every port, with the acknowledgments held back for the reset
  task automatic background_traffic(int count);
    normal_traffic();
    cpl_mode = READY_RANDOM;
    cpl_ready_permille = 950;
    data_permille = 400;
    workload_left = count;
    random_left = count;
    workload_on = 1;
    desc_paused = 0;
  endtask

  task automatic core_reset_in_traffic(int length);
    logic [31:0] status;
    logic [31:0] value;
    int discards;
    background_traffic(100000);
    wait_cycles(300 + random.below(200));
    quiesce_link();

    // Read issued during the reset: held until the sweep ends
    fork
      pulse_core_reset(length);
    join_none
    wait_cycles(length / 2);
    workload_on = 0;
    read_status(status);
    if (status[1] || status[0]) fail($sformatf("STATUS read during a core reset answered %h", status));
    train_link();
    wait_ready();
    if (desc_queue.size() > 0 || desc_valid) desc_paused = 1;

    // Stale acknowledgments while disabled are taken and counted
    discards = stale_nacks.size() + stale_racks.size();
    foreach (stale_nacks[i]) nand_queue.push_back(stale_nacks[i]);
    foreach (stale_racks[i]) peer_queue.push_back(stale_racks[i]);
    while (!(peer_queue.size() == 0 && nand_queue.size() == 0 && !nack_valid)) @(posedge core_clk);
    check_registers("after stale acknowledgments while disabled");
    $display("core reset: %0d stale acknowledgments discarded", discards);

    // ENABLE needs byte strobe 0; writing 0 never clears it
    write_register(REG_CONTROL, 32'h1, 4'b1110);
    read_status(status);
    if (status[0]) fail("CONTROL.ENABLE set without byte strobe 0");
    enable_engine();
    write_register(REG_CONTROL, 32'h0, 4'b1111);
    read_status(status);
    if (!status[0]) fail("writing CONTROL.ENABLE=0 cleared it");

    // Stale acknowledgments after the enable fall outside the empty windows
    foreach (stale_nacks[i]) if (model.window_used(stale_nacks[i].conn) == 0) nand_queue.push_back(stale_nacks[i]);
    foreach (stale_racks[i]) if (model.window_used(stale_racks[i].conn) == 0) peer_queue.push_back(stale_racks[i]);
    while (!(peer_queue.size() == 0 && nand_queue.size() == 0 && !nack_valid)) @(posedge core_clk);
    check_registers("after stale acknowledgments while enabled");
    stale_nacks.delete();
    stale_racks.delete();
    desc_paused = 0;
  endtask

  // An access in flight when a core reset begins, the reset swept across the crossing
  task automatic reset_during_access(int offset, bit write_access);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] rejects_before;
    quiesce_link();
    // A read answered before the reset reaches the counters returns their old value
    rejects_before = model.nack_rejects;
    // A write answered before the reset begins does set ENABLE, so desc_ready may
    // rise until the reset reaches the port. The check is armed again when the
    // model starts over.
    if (write_access) engine_disabled_known = 0;
    fork
      begin
        if (write_access) axi_write(REG_CONTROL, 32'h1, 4'b0001, response);
        else axi_read(REG_NACK_REJECTS, data, response);
      end
      begin
        do @(posedge cfg_clk); while (!(write_access ? (s_axi_awvalid && s_axi_awready) : (s_axi_arvalid && s_axi_arready)));
        repeat (offset) @(negedge core_clk);
        pulse_core_reset(32);
      end
    join
    if (response == 2'b10) slverr_seen++;
    else if (response != 2'b00) fail($sformatf("access caught by a core reset answered %0d", response));
    else if (!write_access && data !== rejects_before && data !== 0) fail($sformatf("read caught by a core reset returned %h", data));
    while (!(core_rst_n)) @(posedge core_clk);
    train_link();
    wait_ready();
    read_status(status);
    if (status[0]) fail($sformatf("engine enabled after a core reset at offset %0d", offset));
  endtask

  int slverr_seen = 0;

  task automatic test_core_reset();
    watchdog_ns = 150000.0;
    enable_engine();
    for (int i = 0; i < 3; i++) begin
      core_reset_in_traffic(32 + 8 * i);
      background_traffic(600);
      while (!(!workload_on)) @(posedge core_clk);
      wait_drained(4000);
      check_registers("after traffic following a core reset");
    end
    workload_on = 0;
    wait_drained(4000);

    // Access caught by a core reset, at each core cycle of the crossing
    for (int offset = 0; offset < 8; offset++) begin
      reset_during_access(offset, offset % 2);
    end
    if (slverr_seen == 0) fail("no access caught by a core reset was answered SLVERR");
    $display("core reset across a register access: %0d of 8 answered SLVERR", slverr_seen);
    enable_engine();
    background_traffic(600);
    while (!(!workload_on)) @(posedge core_clk);
    wait_drained(4000);
    check_registers("after the access sweep");
  endtask

  // Lane and register-interface resets

  task automatic lane_reset_in_traffic(int lane, int length);
    longint taken_before;
    logic [31:0] status;
    quiesce_link();
    taken_before = descriptors_accepted;
    pulse_lane_reset(lane, length);
    if (descriptors_accepted == taken_before) fail($sformatf("core traffic stopped during the reset of lane %0d", lane));
    train_link();
    wait_ready();
    read_status(status);
    if (!status[2]) fail($sformatf("link not locked after the reset of lane %0d", lane));
  endtask

  task automatic cfg_reset_in_traffic(int length);
    logic [31:0] data;
    logic [1:0] response;
    longint taken_before;
    taken_before = completions_taken + descriptors_accepted + nacks_accepted;
    // The read is abandoned with the reset; the outer fork keeps disable fork
    // away from the clock processes
    fork
      begin
        fork
          axi_read(REG_MALFORMED, data, response);
        join_none
        wait_cycles(3);
        pulse_cfg_reset(length);
        disable fork;
      end
    join
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (completions_taken + descriptors_accepted + nacks_accepted == taken_before) fail("core traffic stopped during a register-interface reset");

    // First access right after the release
    #0.1;
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    do @(posedge cfg_clk); while (!s_axi_arready);
    #0.1;
    s_axi_arvalid = 1'b0;
    do @(posedge cfg_clk); while (!s_axi_rvalid);
    if (s_axi_rdata !== ID_VALUE || s_axi_rresp !== 2'b00) fail($sformatf("first read after a register-interface reset returned %h", s_axi_rdata));
  endtask

  task automatic test_lane_reset();
    watchdog_ns = 150000.0;
    enable_engine();
    background_traffic(100000);
    for (int lane = 0; lane < LANES; lane++) begin
      wait_cycles(200 + random.below(200));
      lane_reset_in_traffic(lane, 16 + random.below(8));
    end
    wait_cycles(300);
    cfg_reset_in_traffic(8);
    wait_cycles(300);
    workload_on = 0;
    wait_drained(5000);
    check_registers("after lane and register-interface resets");
    lane_slip(2);
  endtask

  // Link faults that lose words: one lane clock stopped for 20 ns, so the
  // other lanes overrun their deskew FIFOs, then every lane clock running at
  // 0.8 ns for 300 ns, faster than the core reads the elastic buffers, which
  // loses words on every lane and need not drop the lock. The counts depend on
  // the phases, so they are checked to be nonzero and then cleared.
  task automatic realign_lanes();
    lane_rst_n = '0;
    set_skew(skew_words);
    repeat (24) @(posedge lane_clk[0]);
    lane_rst_n = '1;
    train_link();
    wait_ready();
  endtask

  task automatic check_words_lost(string what, bit lock_lost);
    logic [31:0] value;
    read_register(REG_LINK_OVERFLOWS, value);
    if (value == 0) fail($sformatf("no word counted in LINK_OVERFLOWS after %s", what));
    read_register(REG_LOCK_LOSSES, value);
    if (lock_lost && value == 0) fail($sformatf("no lock loss counted after %s", what));
    write_register(REG_CONTROL, 32'h2, 4'b0001);
    model.clear_counters();
    check_registers({"after ", what});
  endtask

  task automatic lane_slip(int lane);
    logic [31:0] status;
    quiesce_link();
    lane_shift[lane] = 20.0;
    wait_cycles(200);
    read_status(status);
    if (status[2]) fail($sformatf("link still locked after lane %0d stopped for 20 ns", lane));
    realign_lanes();
    check_words_lost("a lane clock stopped", 1);

    quiesce_link();
    lane_speedup = 0.24;
    wait_cycles(300);
    lane_speedup = 0.0;
    wait_cycles(100);
    realign_lanes();
    check_words_lost("lane clocks faster than the core", 0);
  endtask

  // Resets at their minimum lengths, alone and together, from a random state

  task automatic all_resets_together();
    quiesce_link();
    fork
      pulse_core_reset(32);
      pulse_cfg_reset(8);
      pulse_lane_reset(0, 16);
      pulse_lane_reset(1, 16);
      pulse_lane_reset(2, 16);
      pulse_lane_reset(3, 16);
    join
    train_link();
    wait_ready();
  endtask

  task automatic test_resets();
    watchdog_ns = 150000.0;
    enable_engine();
    for (int round = 0; round < 3; round++) begin
      background_traffic(100000);
      wait_cycles(100 + random.below(600));
      case (round)
        0: begin
          workload_on = 0;
          all_resets_together();
          check_registers("after all resets together");
          enable_engine();
        end
        1: begin
          for (int lane = 0; lane < LANES; lane++) lane_reset_in_traffic(lane, 16);
          cfg_reset_in_traffic(8);
          workload_on = 0;
        end
        default: begin
          core_reset_in_traffic(32);
          workload_on = 0;
        end
      endcase
      wait_drained(5000);
      check_registers("after minimum-length resets");
    end

    // Lane reset against each lane cycle of a word crossing into the core
    for (int offset = 0; offset < 8; offset++) begin
      quiesce_link();
      repeat (offset) @(posedge lane_clk[offset % LANES]);
      pulse_lane_reset(offset % LANES, 16);
      train_link();
      wait_ready();
    end
    stray_word_resets();
    background_traffic(800);
    while (!(!workload_on)) @(posedge core_clk);
    wait_drained(5000);
    check_registers("after the lane reset sweep");
  endtask

  // A stray word on the pins as a lane reset asserts. The lane takes it before
  // its reset acts, so it may complete one flit before the reset reaches the
  // deskew, and that flit fails its CRC and is counted once. Whether it gets
  // that far depends on the lane clock phase against the core clock, so each
  // lane is reset four times and the count is printed.
  task automatic stray_word_resets();
    logic [31:0] value;
    int counted;
    counted = 0;
    for (int step = 0; step < 4 * LANES; step++) begin
      quiesce_link();
      repeat (step / LANES) @(posedge lane_clk[step % LANES]);
      @(negedge lane_clk[step % LANES]);
      lane_stray[step % LANES] = 1;
      pulse_lane_reset(step % LANES, 16);
      train_link();
      wait_ready();
      read_register(REG_CRC_ERRORS, value);
      if (value > model.crc_errors + 1) fail($sformatf("lane %0d reset with a stray word: CRC_ERRORS rose by %0d", step % LANES, value - model.crc_errors));
      if (value > model.crc_errors) counted++;
      model.crc_errors = value;
    end
    $display("stray word counted as a CRC error in %0d of %0d lane resets", counted, 4 * LANES);
  endtask

  // Skew of nearly DESKEW_DEPTH words with the lane phases swept

  task automatic test_skew();
    int skew [LANES];
    realtime spread;
    logic [31:0] status;
    watchdog_ns = 100000.0;
    enable_engine();
    normal_traffic();
    data_permille = 600;
    marker_permille = 30;
    for (int episode = 0; episode < 6; episode++) begin
      if (episode > 0) begin
        quiesce_link();
        lane_rst_n = '0;
        lane_shift[1] = 0.21;
        lane_shift[2] = 0.43;
        skew = '{0, DESKEW_DEPTH / 3, 2 * DESKEW_DEPTH / 3, DESKEW_DEPTH - 1};
        set_skew(skew);
        repeat (24) @(posedge lane_clk[0]);
        lane_rst_n = '1;
        train_link();
        wait_ready();
      end
      spread = (DESKEW_DEPTH - 1) * 2 * lane_half_period + lane_phase[3] - lane_phase[0];
      $display("skew episode %0d: lane 3 trails lane 0 by about %0.2f ns", episode, spread);
      measure_join = 1;
      for (int i = 0; i < 20; i++) begin
        void'(queue_descriptor(random.below(CONNECTIONS), KIND_WRITE));
        desc_paused = 0;
        wait_cycles(60);
      end
      measure_join = 0;
      background_traffic(1500);
      while (!(!workload_on)) @(posedge core_clk);
      wait_drained(5000);
    end
    if (marker_flits_arrived == 0) fail("no data flit carried a lane marker");
    read_status(status);
    if (!status[2]) fail("link not locked after the marker payloads");
    check_registers("after the skew sweep");
    print_latencies();
  endtask

  // Directed cases from tests/cases

  task automatic test_cases();
    string list_name;
    string case_name;
    int list_file;
    watchdog_ns = 100000.0;
    list_name = "tests/cases/cases.list";
    void'($value$plusargs("cases=%s", list_name));
    list_file = $fopen(list_name, "r");
    if (list_file == 0) begin
      fail($sformatf("cannot open %s", list_name));
      return;
    end
    while ($fscanf(list_file, "%s\n", case_name) == 1) run_case({"tests/cases/", case_name});
    $fclose(list_file);
  endtask

  // One case file, one command a line, with '#' for comments:
  //   desc CONN write|fua|flush     offer a descriptor and wait until it is taken
  //   writes CONN COUNT             plain writes, each with its NAND acknowledgment
  //   nack CONN N                   NAND acknowledgment
  //   nacks COUNT CONN N [CONN N]   COUNT NAND acknowledgments, in turn on the
  //                                 connections given, without waiting
  //   rack CONN N                   acknowledgment flit, waiting until it is at the pins
  //   racks CONN FIRST LAST         acknowledgment flits for FIRST to LAST in order
  //   push_rack CONN N              acknowledgment flit, without waiting
  //   stream CONN COUNT             writes in the background, acknowledged by the peer models
  //   flush_within CONN COUNT       flush that must leave after at most COUNT other
  //                                 completions from its release, and by the (COUNT + 1)th
  //                                 edge with cpl_ready high
  //   ready 0|1|2                   cpl_ready low, high, or high half the time
  //   before CONN CONN              the last descriptor taken on the first connection
  //                                 completes before the last one on the second
  //   wait CYCLES
  //   reset                         core reset, sweep, lock and enable
  //   drain
  // N counts from the connection's next sequence number when the case starts
  // or after its last reset.
  logic [7:0] case_base [CONNECTIONS];
  logic [31:0] case_last [int];

  // Release of a flush on an idle connection while cpl_ready is low (interface)
  localparam int RELEASE_WITHIN = 43;

  task automatic case_reset();
    quiesce_link();
    pulse_core_reset(32);
    train_link();
    wait_ready();
    enable_engine();
    desc_paused = 0;
    for (int c = 0; c < CONNECTIONS; c++) case_base[c] = model.next_seq[c];
  endtask

  task automatic run_case(string name);
    int file;
    string command;
    int first;
    int second;
    int third;
    int fields;
    int other_conn;
    int other_n;
    string kind;
    string line;
    logic [31:0] context_word;
    logic [7:0] seq;
    ready_mode_t saved_mode;
    longint edges_before;
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case %s", name));
      return;
    end
    $display("case %s", name);
    case_reset();
    case_last.delete();
    auto_acks = 0;
    desc_paused = 0;
    cpl_mode = READY_HIGH;
    cpl_ready_permille = 500;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      command = "";
      kind = "";
      first = 0;
      second = 0;
      third = 0;
      void'($sscanf(line, "%s %d %s", command, first, kind));
      if (command.len() == 0 || command.getc(0) == "#") continue;
      case (command)
        "desc": begin
          context_word = queue_descriptor(first, kind == "fua" ? KIND_FUA : kind == "flush" ? KIND_FLUSH : KIND_WRITE);
          wait_accepted(context_word, seq);
          case_last[first] = context_word;
        end
        "writes": begin
          void'($sscanf(line, "%s %d %d", command, first, second));
          for (int i = 0; i < second; i++) begin
            context_word = queue_descriptor(first, KIND_WRITE);
            wait_accepted(context_word, seq);
            case_last[first] = context_word;
            push_nack(first, seq, 4, 0);
          end
          while (nand_queue.size() > 0 || nack_valid) @(posedge core_clk);
        end
        "nack": begin
          void'($sscanf(line, "%s %d %d", command, first, second));
          // The acknowledgment may reach the port three cycles after the last
          // descriptor handshake at the earliest, when its write is in the window
          while (cycle < last_accept_cycle + 2) @(posedge core_clk);
          push_nack(first, case_base[first] + 8'(second), 0, 0);
          while (nand_queue.size() > 0 || nack_valid) @(posedge core_clk);
        end
        "nacks": begin
          fields = $sscanf(line, "%s %d %d %d %d %d", command, first, second, third, other_conn, other_n);
          for (int i = 0; i < first; i++) begin
            if (fields == 6 && i % 2 == 1) push_nack(other_conn, case_base[other_conn] + 8'(other_n), 0, 0);
            else push_nack(second, case_base[second] + 8'(third), 0, 0);
          end
        end
        "rack", "racks": begin
          void'($sscanf(line, "%s %d %d %d", command, first, second, third));
          if (command == "rack") third = second;
          for (int n = second; n <= third; n++) begin
            seq = case_base[first] + 8'(n);
            rack_arrival.delete({7'(first), seq});
            push_rack(first, seq, 0, 0);
          end
          while (!rack_arrival.exists({7'(first), seq})) @(posedge core_clk);
        end
        "push_rack": begin
          void'($sscanf(line, "%s %d %d", command, first, second));
          push_rack(first, case_base[first] + 8'(second), 0, 0);
        end
        "stream": begin
          void'($sscanf(line, "%s %d %d", command, first, second));
          auto_acks = 1;
          peer_delay_min = 20;
          peer_delay_max = 20;
          nand_delay_min = 4;
          nand_delay_max = 8;
          for (int i = 0; i < second; i++) begin
            void'(queue_descriptor(first, KIND_WRITE));
            queue_descriptor_gap();
          end
        end
        "flush_within": begin
          // The release is not seen at the ports, so cpl_ready is held low from
          // before the handshake until the flush is certainly released. Every
          // completion taken after the handshake has then passed the released flush.
          while (desc_queue.size() > 0) @(posedge core_clk);
          saved_mode = cpl_mode;
          cpl_mode = READY_LOW;
          wait_cycles(2);
          context_word = queue_descriptor(first, KIND_FLUSH);
          wait_accepted(context_word, seq);
          second = completions_taken;
          wait_cycles(RELEASE_WITHIN + 1);
          cpl_mode = saved_mode;
          edges_before = ready_edges;
          wait_completion(context_word, 3000);
          third = completion_cycle.exists(context_word) ? int'(completion_ready_edge[context_word] - edges_before) : 0;
          if (completions_taken - second - 1 > int'(kind.atoi())) fail($sformatf("%s: flush left after %0d other completions", name, completions_taken - second - 1));
          else if (third > int'(kind.atoi()) + 1) fail($sformatf("%s: flush taken on edge %0d with cpl_ready high", name, third));
        end
        "before": begin
          void'($sscanf(line, "%s %d %d", command, first, second));
          if (!case_last.exists(first) || !case_last.exists(second)) begin
            fail($sformatf("%s: before %0d %0d names a connection without a descriptor", name, first, second));
          end else begin
            wait_completion(case_last[first], 3000);
            wait_completion(case_last[second], 3000);
            if (completion_cycle.exists(case_last[first]) && completion_cycle.exists(case_last[second])
                && completion_cycle[case_last[first]] > completion_cycle[case_last[second]])
              fail($sformatf("%s: connection %0d completed in cycle %0d, ahead of connection %0d in cycle %0d",
                             name, second, completion_cycle[case_last[second]], first, completion_cycle[case_last[first]]));
          end
        end
        "ready": cpl_mode = (first == 0) ? READY_LOW : (first == 1) ? READY_HIGH : READY_RANDOM;
        "wait": wait_cycles(first);
        "reset": case_reset();
        "drain": begin
          cpl_mode = READY_HIGH;
          wait_drained(3000);
        end
        default: fail($sformatf("%s: unknown command %s", name, command));
      endcase
    end
    $fclose(file);
    cpl_mode = READY_HIGH;
    wait_drained(5000);
    auto_acks = 0;
    check_registers(name);
  endtask

  // The stream is offered one write in two cycles, so the peer acknowledges one every two cycles
  function automatic void queue_descriptor_gap();
    desc_item_t gap;
    gap.context_word = 0;
    gap.conn = -1;
    gap.kind = KIND_WRITE;
    desc_queue.push_back(gap);
  endfunction
