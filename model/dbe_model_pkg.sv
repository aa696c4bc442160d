// Transaction-level reference model of the engine, written from doc/interface.rst
package dbe_model_pkg;

  import dbe_pkg::*;

  localparam int STALL_BOUND = 48;

  // Descriptors the intake may take behind one that waits
  localparam int INTAKE_SLACK = 4;

  // Cycles from a descriptor's handshake to its window entry
  localparam int INTAKE_LATENCY = 3;

  // Deterministic random numbers, so every simulator draws the same run
  class dbe_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    // True with a probability of permille / 1000
    function bit chance(int unsigned permille);
      return below(1000) < permille;
    endfunction
  endclass

  // Flits

  function automatic logic [15:0] flit_crc(logic [127:0] flit);
    logic [15:0] crc;
    logic feedback;
    crc = CRC_INIT;
    for (int i = 127; i >= 16; i--) begin
      feedback = crc[15] ^ flit[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [127:0] with_crc(logic [127:0] flit);
    logic [127:0] result;
    result = flit;
    result[15:0] = flit_crc(flit);
    return result;
  endfunction

  function automatic logic [31:0] lane_marker(int lane);
    return MARKER_BASE | 32'(lane);
  endfunction

  function automatic logic [127:0] alignment_flit();
    return {lane_marker(3), lane_marker(2), lane_marker(1), lane_marker(0)};
  endfunction

  function automatic logic [127:0] ack_flit(logic [6:0] conn, logic [7:0] seq, logic [127:0] filler);
    logic [127:0] flit;
    flit = filler;
    flit[127:124] = FLIT_KIND_ACK;
    flit[118:112] = conn;
    flit[111:104] = seq;
    return with_crc(flit);
  endfunction

  function automatic logic [127:0] data_flit(logic [127:0] payload);
    logic [127:0] flit;
    flit = payload;
    flit[127:124] = FLIT_KIND_DATA;
    return with_crc(flit);
  endfunction

  // Sequence arithmetic, modulo 256
  function automatic int seq_distance(logic [7:0] from_seq, logic [7:0] to_seq);
    logic [7:0] difference;
    difference = to_seq - from_seq;
    return int'(difference);
  endfunction

  // Descriptor and completion words

  function automatic logic [95:0] make_descriptor(logic [31:0] context_word, logic [6:0] conn, logic [1:0] kind, logic [54:0] unused);
    logic [95:0] word;
    word = '0;
    word[95:41] = unused;
    word[40:39] = kind;
    word[38:32] = conn;
    word[31:0] = context_word;
    return word;
  endfunction

  function automatic logic [63:0] make_completion(logic [31:0] context_word, logic [6:0] conn, logic [7:0] seq, logic [1:0] kind);
    logic [63:0] word;
    word = '0;
    word[48:47] = kind;
    word[46:39] = seq;
    word[38:32] = conn;
    word[31:0] = context_word;
    return word;
  endfunction

  function automatic logic [23:0] make_nack(logic [6:0] conn, logic [7:0] seq, logic [8:0] unused);
    return {unused, conn, seq};
  endfunction

  // Engine state

  typedef struct {
    bit busy;
    bit fua;
    bit local_ack;
    bit remote_ack;
    logic [31:0] context_word;
  } write_entry_t;

  typedef struct {
    logic [7:0] seq;
    logic [31:0] context_word;
    int rack_order;
    realtime rack_time;
  } plain_entry_t;

  typedef struct {
    logic [6:0] conn;
    logic [7:0] position;
    bit fua;
    logic [31:0] context_word;
    bit released;
    realtime rack_time;
  } barrier_entry_t;

  // A descriptor taken at the port and not yet through the intake
  typedef struct {
    int conn;
    logic [1:0] kind;
    logic [7:0] seq;
    longint handshake;
  } intake_entry_t;

  // Results of one acknowledgment
  typedef enum int {ACK_TAKEN, ACK_REJECTED, ACK_DISCARDED} ack_result_t;

  class dbe_model;

    // Per connection
    logic [7:0] next_seq [CONNECTIONS];
    logic [7:0] entered_next [CONNECTIONS];
    logic [7:0] durable [CONNECTIONS];
    write_entry_t writes [CONNECTIONS][256];
    plain_entry_t plain_owed [CONNECTIONS][$];
    barrier_entry_t barriers [$];
    intake_entry_t intake [$];

    // Control and counters, as the registers show them
    bit enable;
    int unsigned crc_errors;
    int unsigned lock_losses;
    int unsigned disabled_discards;
    int unsigned nack_rejects;
    int unsigned rack_rejects;
    int unsigned lost_completions;
    int unsigned malformed;
    bit lost_valid;
    logic [6:0] lost_conn;
    logic [7:0] lost_seq;
    int lost_order;

    // Stall rule bookkeeping
    int owed;
    int taken;
    int backlog_peak;
    bit loss_allowed;
    int loss_violations;
    int rack_count;

    // Totals for the figures
    int completions_plain;
    int completions_fua;
    int completions_flush;
    int writes_taken;
    int fua_taken;
    int flush_taken;

    // Last judgement
    string message;

    function new();
      reset();
    endfunction

    // Core reset: every connection empty, counters cleared, engine disabled
    function void reset();
      for (int c = 0; c < CONNECTIONS; c++) begin
        next_seq[c] = 0;
        entered_next[c] = 0;
        durable[c] = 0;
        plain_owed[c].delete();
        for (int s = 0; s < 256; s++) writes[c][s] = '{busy: 0, fua: 0, local_ack: 0, remote_ack: 0, context_word: '0};
      end
      barriers.delete();
      intake.delete();
      silent_racks.delete();
      enable = 0;
      owed = 0;
      taken = 0;
      loss_allowed = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      crc_errors = 0;
      lock_losses = 0;
      disabled_discards = 0;
      nack_rejects = 0;
      rack_rejects = 0;
      lost_completions = 0;
      malformed = 0;
      lost_valid = 0;
      lost_conn = 0;
      lost_seq = 0;
      lost_order = 0;
      backlog_peak = 0;
    endfunction

    // Writes taken at the port and not yet durable, whether in the window or still in the intake
    function int window_used(int conn);
      return seq_distance(durable[conn], next_seq[conn]);
    endfunction

    function int window_entered(int conn);
      return seq_distance(durable[conn], entered_next[conn]);
    endfunction

    function bit in_window(int conn, logic [7:0] seq);
      return seq_distance(durable[conn], seq) < window_entered(conn);
    endfunction

    // Intake
    //
    // A descriptor enters INTAKE_LATENCY cycles after its handshake, in order,
    // and a write only while its window holds fewer than WINDOW writes. The
    // model's durable point is never behind the engine's, so every entry here is
    // at the earliest time the engine could make it.
    function void enter_intake(longint now);
      intake_entry_t head;
      while (intake.size() > 0) begin
        head = intake[0];
        if (head.handshake + INTAKE_LATENCY > now) break;
        if ((head.kind == KIND_WRITE || head.kind == KIND_FUA) && window_entered(head.conn) >= WINDOW) break;
        if (head.kind == KIND_WRITE || head.kind == KIND_FUA) entered_next[head.conn] = head.seq + 8'd1;
        void'(intake.pop_front());
      end
    endfunction

    function int barriers_held();
      return barriers.size();
    endfunction

    function int barriers_on(int conn);
      int count;
      count = 0;
      foreach (barriers[i]) if (barriers[i].conn == conn) count++;
      return count;
    endfunction

    // Remote acknowledgments that release no completion count in the backlog
    // until a plain completion acknowledged after them is taken
    int silent_racks [$];

    function int backlog();
      return owed - taken + silent_racks.size();
    endfunction

    function void check_bound();
      if (backlog() > backlog_peak) backlog_peak = backlog();
      if (backlog() > STALL_BOUND) loss_allowed = 1;
    endfunction

    function void owe(int count);
      owed += count;
      check_bound();
    endfunction

    // A descriptor taken at the port; returns its sequence number or position.
    // More than INTAKE_SLACK descriptors ahead of it still outside the intake
    // means that desc_ready stayed high too long, or a write went into a full window.
    function logic [7:0] take_descriptor(logic [31:0] context_word, int conn, logic [1:0] kind, longint now);
      logic [7:0] seq;
      message = "";
      enter_intake(now);
      seq = next_seq[conn];
      if (intake.size() > INTAKE_SLACK) $sformat(message, "descriptor taken on connection %0d with %0d descriptors ahead of it still waiting to enter (window of connection %0d holds %0d)", conn, intake.size(), intake[0].conn, window_entered(intake[0].conn));
      intake.push_back('{conn: conn, kind: kind, seq: seq, handshake: now});
      if (kind == KIND_RESERVED) begin
        malformed++;
        return seq;
      end
      if (kind == KIND_FLUSH) begin
        barriers.push_back('{conn: 7'(conn), position: seq, fua: 0, context_word: context_word, released: 0, rack_time: 0});
        flush_taken++;
        release_barriers(conn);
        return seq;
      end
      writes[conn][seq] = '{busy: 1, fua: (kind == KIND_FUA), local_ack: 0, remote_ack: 0, context_word: context_word};
      next_seq[conn] = seq + 1;
      if (kind == KIND_FUA) begin
        barriers.push_back('{conn: 7'(conn), position: seq + 8'd1, fua: 1, context_word: context_word, released: 0, rack_time: 0});
        fua_taken++;
      end else begin
        writes_taken++;
      end
      return seq;
    endfunction

    function ack_result_t nand_ack(int conn, logic [7:0] seq, longint now);
      enter_intake(now);
      if (!enable) begin
        disabled_discards++;
        return ACK_DISCARDED;
      end
      if (!in_window(conn, seq)) begin
        nack_rejects++;
        return ACK_REJECTED;
      end
      writes[conn][seq].local_ack = 1;
      advance(conn);
      return ACK_TAKEN;
    endfunction

    function ack_result_t remote_ack(int conn, logic [7:0] seq, realtime now, longint now_cycle);
      enter_intake(now_cycle);
      if (!enable) begin
        disabled_discards++;
        return ACK_DISCARDED;
      end
      rack_count++;
      if (!in_window(conn, seq) || writes[conn][seq].remote_ack) begin
        rack_rejects++;
        silent_racks.push_back(rack_count);
        check_bound();
        return ACK_REJECTED;
      end
      writes[conn][seq].remote_ack = 1;
      if (writes[conn][seq].fua) begin
        silent_racks.push_back(rack_count);
        check_bound();
      end
      if (!writes[conn][seq].fua) begin
        plain_owed[conn].push_back('{seq: seq, context_word: writes[conn][seq].context_word, rack_order: rack_count, rack_time: now});
        owe(1);
      end else begin
        foreach (barriers[i]) begin
          if (barriers[i].conn == conn && barriers[i].fua && barriers[i].position == seq + 8'd1) barriers[i].rack_time = now;
        end
      end
      advance(conn);
      return ACK_TAKEN;
    endfunction

    function void advance(int conn);
      logic [7:0] point;
      point = durable[conn];
      while (point != next_seq[conn] && writes[conn][point].local_ack && writes[conn][point].remote_ack) begin
        writes[conn][point].busy = 0;
        point = point + 1;
      end
      durable[conn] = point;
      release_barriers(conn);
    endfunction

    function void release_barriers(int conn);
      foreach (barriers[i]) begin
        if (barriers[i].conn == conn && !barriers[i].released && seq_distance(barriers[i].position, durable[conn]) < 128) begin
          barriers[i].released = 1;
          owe(1);
        end
      end
    endfunction

    function void note_lost(int conn, plain_entry_t entry);
      lost_completions++;
      if (!loss_allowed) loss_violations++;
      if (!lost_valid || entry.rack_order < lost_order) begin
        lost_valid = 1;
        lost_order = entry.rack_order;
        lost_conn = 7'(conn);
        lost_seq = entry.seq;
      end
      taken++;
    endfunction

    // A completion taken at the port. Returns 1 when legal; message says why not.
    function bit complete(logic [63:0] word, output realtime rack_time);
      logic [31:0] context_word;
      int conn;
      logic [7:0] seq;
      logic [1:0] kind;
      int found;
      logic [7:0] position;
      message = "";
      rack_time = 0;
      context_word = word[31:0];
      conn = int'(word[38:32]);
      seq = word[46:39];
      kind = word[48:47];
      if (word[63:49] != 0) begin
        $sformat(message, "completion %h has nonzero upper bits", word);
        return 0;
      end

      // Plain: must be owed, in the order of its remote acknowledgment
      if (kind == KIND_WRITE) begin
        found = -1;
        foreach (plain_owed[conn][i]) begin
          if (found < 0 && plain_owed[conn][i].seq == seq && plain_owed[conn][i].context_word == context_word) found = i;
        end
        if (found < 0) begin
          $sformat(message, "completion of write %0d on connection %0d (context %h) is not owed", seq, conn, context_word);
          return 0;
        end
        rack_time = plain_owed[conn][found].rack_time;
        while (silent_racks.size() > 0 && silent_racks[0] < plain_owed[conn][found].rack_order) void'(silent_racks.pop_front());
        for (int i = 0; i < found; i++) note_lost(conn, plain_owed[conn][i]);
        for (int i = 0; i <= found; i++) void'(plain_owed[conn].pop_front());
        taken++;
        completions_plain++;
        return 1;
      end

      // Barrier: must be released, and after every plain write it covers
      if (kind == KIND_FUA || kind == KIND_FLUSH) begin
        position = (kind == KIND_FUA) ? seq + 8'd1 : seq;
        found = -1;
        foreach (barriers[i]) begin
          if (found < 0 && barriers[i].conn == conn && barriers[i].fua == (kind == KIND_FUA) && barriers[i].position == position && barriers[i].context_word == context_word) found = i;
        end
        if (found < 0) begin
          $sformat(message, "%s completion at %0d on connection %0d (context %h) matches no barrier", kind == KIND_FUA ? "FUA" : "flush", seq, conn, context_word);
          return 0;
        end
        if (!barriers[found].released) begin
          $sformat(message, "%s completion at %0d on connection %0d left before its durable point (%0d) reached it", kind == KIND_FUA ? "FUA" : "flush", seq, conn, durable[conn]);
          return 0;
        end
        while (plain_owed[conn].size() > 0 && seq_distance(plain_owed[conn][0].seq, position) >= 1 && seq_distance(plain_owed[conn][0].seq, position) <= WINDOW) begin
          note_lost(conn, plain_owed[conn][0]);
          void'(plain_owed[conn].pop_front());
        end
        rack_time = barriers[found].rack_time;
        barriers.delete(found);
        taken++;
        if (kind == KIND_FUA) completions_fua++;
        else completions_flush++;
        return 1;
      end

      $sformat(message, "completion %h has the reserved kind", word);
      return 0;
    endfunction

    // Everything acknowledged and every completion taken or counted as lost
    function bit drained();
      for (int c = 0; c < CONNECTIONS; c++) begin
        if (durable[c] != next_seq[c] || plain_owed[c].size() != 0) return 0;
      end
      return barriers.size() == 0 && intake.size() == 0;
    endfunction

    function string describe_pending();
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int c = 0; c < CONNECTIONS && shown < 6; c++) begin
        if (durable[c] != next_seq[c] || plain_owed[c].size() != 0) begin
          text = {text, $sformatf(" conn %0d durable %0d next %0d owed %0d;", c, durable[c], next_seq[c], plain_owed[c].size())};
          shown++;
        end
      end
      foreach (barriers[i]) begin
        if (i < 4) text = {text, $sformatf(" %s conn %0d position %0d released %0d;", barriers[i].fua ? "FUA" : "flush", barriers[i].conn, barriers[i].position, barriers[i].released)};
      end
      return text;
    endfunction

    // Plain completions still owed at the end were lost
    function void finish_losses();
      for (int c = 0; c < CONNECTIONS; c++) begin
        while (plain_owed[c].size() > 0) begin
          note_lost(c, plain_owed[c][0]);
          void'(plain_owed[c].pop_front());
        end
      end
    endfunction

    // Backlog clears once every owed completion is taken or lost
    function void settle();
      if (owed == taken) silent_racks.delete();
      if (backlog() == 0) loss_allowed = 0;
    endfunction

    // Register read as the model expects it
    function logic [31:0] register_value(logic [11:0] address, output bit known);
      known = 1;
      case ({address[11:2], 2'b00})
        REG_ID: return ID_VALUE;
        REG_CRC_ERRORS: return crc_errors;
        REG_LOCK_LOSSES: return lock_losses;
        REG_DISABLED_DISCARDS: return disabled_discards;
        REG_NACK_REJECTS: return nack_rejects;
        REG_RACK_REJECTS: return rack_rejects;
        REG_LOST_COMPLETIONS: return lost_completions;
        REG_MALFORMED: return malformed;
        REG_LINK_OVERFLOWS: return 0;
        REG_LOST_INFO: return lost_valid ? {1'b1, 16'b0, lost_conn, lost_seq} : 32'b0;
        REG_CONTROL, REG_STATUS: begin
          known = 0;
          return 0;
        end
        default: return 0;
      endcase
    endfunction

  endclass

endpackage
