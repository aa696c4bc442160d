// Retire scanner. Each cycle it picks one connection, a remote acknowledgment
// from the queue head first, then a requested connection, and reads its local
// bitmap, remote bitmap and pointer word. Two cycles later it has the new
// durable point, a circular find-first over the 64 slots from the old one, and
// it writes the remote bit and pointer word back, issues the context read for a
// plain completion and compares the barrier table against the new point.
// Completions, plain or barrier, then run in order through the completion pipe
// to the completion FIFO, which never overflows because each one holds a credit
// from the moment it is picked.
module dbe_retire_scanner
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  output logic sweeping,
  output logic sweep_last,

  // Remote-acknowledgment queue head
  input  logic ack_valid,
  input  logic [CONN_W-1:0] ack_conn,
  input  logic [SEQ_W-1:0] ack_seq,
  input  logic ack_overflow,
  output logic ack_pop,

  // Scan requests
  input  logic [CONNECTIONS-1:0] scan_req,
  output logic [CONNECTIONS-1:0] scan_clear,

  // Local-bitmap write from the merge
  input  logic local_wr_valid,
  input  logic [CONN_W-1:0] local_wr_conn,
  input  logic [SLOT_W-1:0] local_wr_slot,
  input  logic local_wr_lap,

  // Intake
  input  logic [CONNECTIONS*SEQ_W-1:0] next_seqs,
  output logic [CONNECTIONS*SEQ_W-1:0] durable_points,
  input  logic bar_ins_valid,
  input  logic [CONN_W-1:0] bar_ins_conn,
  input  logic [SEQ_W-1:0] bar_ins_position,
  input  logic bar_ins_fua,
  input  logic [CONTEXT_W-1:0] bar_ins_context,
  output logic bar_ready,

  // Context store
  output logic ctx_rd_valid,
  output logic [CONN_W-1:0] ctx_rd_conn,
  output logic [SLOT_W-1:0] ctx_rd_slot,
  input  logic [CONTEXT_W-1:0] ctx_rd_data,

  // Completion builder
  output logic push_valid,
  output logic [CPL_W-1:0] push_data,
  input  logic taken,

  // Control
  output logic [EVENTS-1:0] events,
  output logic lost_valid,
  output logic [CONN_W-1:0] lost_conn,
  output logic [SEQ_W-1:0] lost_seq,
  output logic [7:0] barrier_used
);

  localparam int INDEX_W = $clog2(BARRIER_DEPTH);
  // Credits cover the FIFO depth only, although the output register and skid
  // hold two more. That keeps a released barrier behind at most 16 plain
  // completions and matches the queue-plus-FIFO backlog of the stall rule.
  localparam int CREDITS = CPL_FIFO_DEPTH;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  // Sweep
  logic [CONN_W-1:0] sweep_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_last <= 1'b0;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      sweep_last <= sweep_index == CONN_W'(CONNECTIONS - 2);
      if (sweep_last) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Barrier table
  logic match_fua;
  logic release_valid;
  logic [CONN_W-1:0] release_conn;
  logic [SEQ_W-1:0] release_durable;
  logic release_holding;
  logic drain_pending;
  logic [INDEX_W-1:0] drain_index;
  logic drain_take;
  logic [INDEX_W-1:0] read_index;
  logic [CONN_W-1:0] read_conn;
  logic [SEQ_W-1:0] read_position;
  logic read_fua;
  logic [CONTEXT_W-1:0] read_context;
  logic free_valid;
  logic [CONN_W-1:0] s3_conn;
  logic [SEQ_W-1:0] s3_seq;
  logic [SEQ_W-1:0] s3_match_position;

  dbe_barrier_table u_table (
    .clk(clk),
    .rst(rst),
    .ins_valid(bar_ins_valid),
    .ins_conn(bar_ins_conn),
    .ins_position(bar_ins_position),
    .ins_fua(bar_ins_fua),
    .ins_context(bar_ins_context),
    .ready(bar_ready),
    .match_conn(s3_conn),
    .match_position(s3_match_position),
    .match_fua(match_fua),
    .release_valid(release_valid),
    .release_conn(release_conn),
    .release_durable(release_durable),
    .release_holding(release_holding),
    .drain_pending(drain_pending),
    .drain_index(drain_index),
    .drain_take(drain_take),
    .read_index(read_index),
    .read_conn(read_conn),
    .read_position(read_position),
    .read_fua(read_fua),
    .read_context(read_context),
    .free_valid(free_valid),
    .used(barrier_used)
  );

  // Connections holding an unreleased barrier entry. An insert sets the flag,
  // and each scan's compare clears it once nothing of the connection is left
  // unreleased. An insert in the compare cycle keeps it set.
  logic [CONNECTIONS-1:0] barrier_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      barrier_held <= '0;
    end else begin
      for (int c = 0; c < CONNECTIONS; c++) begin
        if (bar_ins_valid && bar_ins_conn == CONN_W'(c)) begin
          barrier_held[c] <= 1'b1;
        end else if (release_valid && release_conn == CONN_W'(c)) begin
          barrier_held[c] <= release_holding;
        end
      end
    end
  end

  // Request candidate for the next cycle, round-robin, connections holding a
  // barrier first. It is computed a cycle ahead to keep the 128-bit search off
  // the read-address path, and the mask behind it trails by one more cycle.
  logic [CONNECTIONS-1:0] cand_onehot;
  logic cand_valid;
  logic [CONNECTIONS-1:0] rr_above;
  logic [CONNECTIONS-1:0] avail;
  logic [CONNECTIONS-1:0] avail_barrier;
  logic [CONNECTIONS-1:0] next_cand;

  function automatic logic [CONNECTIONS-1:0] lowest(input logic [CONNECTIONS-1:0] vector);
    logic [CONNECTIONS-1:0] result;
    result = '0;
    for (int i = CONNECTIONS - 1; i >= 0; i--) begin
      if (vector[i]) begin
        result = '0;
        result[i] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [CONNECTIONS-1:0] round_robin(input logic [CONNECTIONS-1:0] vector,
                                                         input logic [CONNECTIONS-1:0] above);
    logic [CONNECTIONS-1:0] upper;
    upper = vector & above;
    return (|upper) ? lowest(upper) : lowest(vector);
  endfunction

  assign avail = scan_req & ~cand_onehot;
  assign avail_barrier = avail & barrier_held;
  assign next_cand = (|avail_barrier) ? round_robin(avail_barrier, rr_above) : round_robin(avail, rr_above);

  logic [CONNECTIONS-1:0] cand_above;

  assign cand_above[0] = 1'b0;

  for (genvar i = 1; i < CONNECTIONS; i++) begin : g_above
    assign cand_above[i] = cand_above[i-1] | cand_onehot[i-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_onehot <= '0;
      cand_valid <= 1'b0;
      rr_above <= '0;
    end else begin
      cand_onehot <= next_cand;
      cand_valid <= |avail;
      if (cand_valid) begin
        rr_above <= cand_above;
      end
    end
  end

  logic [CONN_W-1:0] cand_conn;
  logic cand_live;

  always_comb begin
    cand_conn = '0;
    for (int i = 0; i < CONNECTIONS; i++) begin
      if (cand_onehot[i]) begin
        cand_conn = cand_conn | CONN_W'(i);
      end
    end
  end

  assign cand_live = cand_valid & |(cand_onehot & scan_req);


  // Pick, stage 2. The queue head goes first if it holds a credit, or at once
  // without one when a new acknowledgment lands on a full queue. While a
  // released barrier waits, the head keeps back unless the queue overflows,
  // and even then leaves one credit for the barrier.
  logic [CREDIT_W-1:0] credits_used;
  logic pop_normal;
  logic pop_lost;
  logic pick_req;
  logic pick_valid;
  logic [CONN_W-1:0] pick_conn;
  logic [CONNECTIONS-1:0] ack_onehot;

  // A completion taken on the last edge still holds its credit until the count
  // updates, so it is taken off here. Without that, an acknowledgment landing
  // on a full queue right after a take is lost with the backlog at 48.
  logic [CREDIT_W-1:0] credits_held;

  assign credits_held = credits_used - CREDIT_W'(taken);
  assign pop_normal = ack_valid & ~sweeping & (~drain_pending | ack_overflow)
                      & (credits_held + CREDIT_W'(drain_pending) < CREDIT_W'(CREDITS));
  assign pop_lost = ack_overflow & ~pop_normal;
  assign ack_pop = pop_normal | pop_lost;
  assign pick_req = ~ack_pop & cand_live & ~sweeping;
  assign pick_valid = ack_pop | pick_req;
  assign pick_conn = ack_pop ? ack_conn : cand_conn;

  always_comb begin
    ack_onehot = '0;
    ack_onehot[ack_conn] = 1'b1;
  end

  assign scan_clear = ack_pop ? ack_onehot : (cand_onehot & {CONNECTIONS{pick_req}});

  logic s3_valid;
  logic s3_rack;
  logic s3_lost;
  logic [SEQ_W-1:0] s3_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_rack <= 1'b0;
      s3_lost <= 1'b0;
      s3_conn <= '0;
      s3_seq <= '0;
      s3_match_position <= '0;
      s3_next <= '0;
    end else begin
      s3_valid <= pick_valid;
      s3_rack <= ack_pop;
      s3_lost <= pop_lost;
      s3_conn <= pick_conn;
      s3_seq <= ack_pop ? ack_seq : '0;
      // The FUA match position is formed here so that the stage-3 table compare
      // has no adder in front of it
      s3_match_position <= ack_seq + 1'b1;
      s3_next <= next_seqs[pick_conn*SEQ_W +: SEQ_W];
    end
  end

  // Register files
  logic [WINDOW-1:0] local_rd;
  logic [WINDOW-1:0] remote_rd;
  // Only the durable point is kept in the pointer word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] pointer_rd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic local_wen;
  logic [CONN_W-1:0] local_waddr;
  logic [WINDOW-1:0] local_wdata;
  logic [WINDOW-1:0] local_wmask;
  logic remote_wen;
  logic [CONN_W-1:0] remote_waddr;
  logic [WINDOW-1:0] remote_wdata;
  logic [WINDOW-1:0] remote_wmask;
  logic pointer_wen;
  logic [CONN_W-1:0] pointer_waddr;
  logic [63:0] pointer_wdata;
  logic [63:0] pointer_wmask;

  dbe_regfile_128x64 u_local (
    .clk(clk),
    .rd_en(pick_valid),
    .rd_addr(pick_conn),
    .rd_data(local_rd),
    .wr_en(local_wen),
    .wr_addr(local_waddr),
    .wr_data(local_wdata),
    .wr_mask(local_wmask)
  );

  dbe_regfile_128x64 u_remote (
    .clk(clk),
    .rd_en(pick_valid),
    .rd_addr(pick_conn),
    .rd_data(remote_rd),
    .wr_en(remote_wen),
    .wr_addr(remote_waddr),
    .wr_data(remote_wdata),
    .wr_mask(remote_wmask)
  );

  dbe_regfile_128x64 u_pointer (
    .clk(clk),
    .rd_en(pick_valid),
    .rd_addr(pick_conn),
    .rd_data(pointer_rd),
    .wr_en(pointer_wen),
    .wr_addr(pointer_waddr),
    .wr_data(pointer_wdata),
    .wr_mask(pointer_wmask)
  );

  // Stage 5 and 6 registers, declared here for the bypass
  logic s5_valid;
  logic [CONN_W-1:0] s5_conn;
  logic [SEQ_W-1:0] s5_durable;
  logic s5_accept;
  logic [SLOT_W-1:0] s5_slot;
  logic s5_lap;
  logic s6_valid;
  logic [CONN_W-1:0] s6_conn;
  logic [SEQ_W-1:0] s6_durable;
  logic s6_accept;
  logic [SLOT_W-1:0] s6_slot;
  logic s6_lap;
  logic s4_valid;
  logic [CONN_W-1:0] s4_conn;

  // Stage 3, register-file data with the bypass. A scan two or three cycles
  // ahead on the same connection has a durable point and remote bit that the
  // read missed, so they are taken from its stage register. The scan one cycle
  // ahead has no durable point yet; its remote bit is folded in at stage 4 and
  // this scan starts from the older point, which reaches the same result.
  logic same5;
  logic same6;
  logic [SEQ_W-1:0] base;
  logic [WINDOW-1:0] remote3;
  logic [WINDOW-1:0] ge3;
  logic [WINDOW-1:0] lap3;
  logic [WINDOW-1:0] high3;
  logic [WINDOW-1:0] below_next;
  logic wrap;
  logic span_zero;
  logic [WINDOW-1:0] inwin3;
  logic [WINDOW-1:0] own3;

  assign same5 = s5_valid & (s5_conn == s3_conn);
  assign same6 = s6_valid & (s6_conn == s3_conn);
  assign base = same5 ? s5_durable : (same6 ? s6_durable : pointer_rd[SEQ_W-1:0]);

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      if (same5 && s5_accept && s5_slot == SLOT_W'(i)) begin
        remote3[i] = s5_lap;
      end else if (same6 && s6_accept && s6_slot == SLOT_W'(i)) begin
        remote3[i] = s6_lap;
      end else begin
        remote3[i] = remote_rd[i];
      end
    end
  end

  // Window view: slot i holds the write of lap lap3[i] and top bit high3[i]
  assign span_zero = s3_next == base;
  assign wrap = s3_next[SLOT_W-1:0] <= base[SLOT_W-1:0];

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      ge3[i] = SLOT_W'(i) >= base[SLOT_W-1:0];
      below_next[i] = SLOT_W'(i) < s3_next[SLOT_W-1:0];
      lap3[i] = base[SLOT_W] ^ ~ge3[i];
      high3[i] = base[SEQ_W-1] ^ (base[SLOT_W] & ~ge3[i]);
      inwin3[i] = ~span_zero & (wrap ? (ge3[i] | below_next[i]) : (ge3[i] & below_next[i]));
      own3[i] = s3_rack & (s3_seq[SLOT_W-1:0] == SLOT_W'(i)) & inwin3[i]
                & (lap3[i] == s3_seq[SLOT_W]) & (high3[i] == s3_seq[SEQ_W-1]);
    end
  end

  logic s4_rack;
  logic s4_lost;
  logic [SEQ_W-1:0] s4_seq;
  logic [SEQ_W-1:0] s4_base;
  logic [WINDOW-1:0] s4_local_ok;
  logic [WINDOW-1:0] s4_remote_ok;
  logic [WINDOW-1:0] s4_inwin;
  logic [WINDOW-1:0] s4_own;
  logic s4_fua;
  logic s4_ahead_same;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_rack <= 1'b0;
      s4_lost <= 1'b0;
      s4_conn <= '0;
      s4_seq <= '0;
      s4_base <= '0;
      s4_local_ok <= '0;
      s4_remote_ok <= '0;
      s4_inwin <= '0;
      s4_own <= '0;
      s4_fua <= 1'b0;
      s4_ahead_same <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_rack <= s3_rack;
      s4_lost <= s3_lost;
      s4_conn <= s3_conn;
      s4_seq <= s3_seq;
      s4_base <= base;
      s4_local_ok <= ~(local_rd ^ lap3);
      s4_remote_ok <= ~(remote3 ^ lap3);
      s4_inwin <= inwin3;
      s4_own <= own3;
      s4_fua <= match_fua;
      s4_ahead_same <= s4_valid & (s4_conn == s3_conn);
    end
  end

  // Stage 4, duplicate and window check and the new durable point. The first
  // slot from the old point that is outside the window or lacks either
  // acknowledgment is the new point; with none, the point moves a whole
  // window.
  logic [WINDOW-1:0] ahead_bit;
  logic [WINDOW-1:0] remote_ok;
  logic [WINDOW-1:0] stop;
  logic [WINDOW-1:0] ge4;
  logic [WINDOW-1:0] stop_upper;
  logic any_upper;
  logic [SLOT_W-1:0] first_upper;
  logic [SLOT_W-1:0] first_any;
  logic [SEQ_W-1:0] durable_new;
  logic in_window;
  logic duplicate;
  logic accept;
  logic plain;
  logic issue;
  logic lost;
  logic unreserve;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      ahead_bit[i] = s4_ahead_same & s5_accept & (s5_slot == SLOT_W'(i));
      ge4[i] = SLOT_W'(i) >= s4_base[SLOT_W-1:0];
    end
  end

  assign remote_ok = s4_remote_ok | ahead_bit | s4_own;
  assign stop = ~s4_inwin | ~s4_local_ok | ~remote_ok;
  assign stop_upper = stop & ge4;
  assign any_upper = |stop_upper;

  function automatic logic [SLOT_W-1:0] first_set(input logic [WINDOW-1:0] vector);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = WINDOW - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = SLOT_W'(i);
      end
    end
    return index;
  endfunction

  assign first_upper = first_set(stop_upper);
  assign first_any = (|stop) ? first_set(stop) : s4_base[SLOT_W-1:0];
  assign durable_new = {s4_base[SEQ_W-1:SLOT_W] + {1'b0, ~any_upper}, any_upper ? first_upper : first_any};

  assign in_window = |s4_own;
  assign duplicate = |(s4_own & (s4_remote_ok | ahead_bit));
  assign accept = s4_rack & in_window & ~duplicate;
  assign plain = accept & ~s4_fua;
  assign issue = plain & ~s4_lost;
  assign lost = plain & s4_lost;
  assign unreserve = s4_rack & ~s4_lost & ~plain;

  // Drain of released barriers into free slots of the completion pipe
  assign drain_take = drain_pending & ~issue & (credits_held < CREDIT_W'(CREDITS));

  // Credits, one per completion between its pick and the port
  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + CREDIT_W'(pop_normal) + CREDIT_W'(drain_take)
                      - CREDIT_W'(unreserve) - CREDIT_W'(taken);
    end
  end

  // Stage 5 registers
  logic p5_valid;
  logic p5_barrier;
  logic [INDEX_W-1:0] p5_index;
  logic [SEQ_W-1:0] p5_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_conn <= '0;
      s5_durable <= '0;
      s5_accept <= 1'b0;
      s5_slot <= '0;
      s5_lap <= 1'b0;
      ctx_rd_valid <= 1'b0;
      ctx_rd_conn <= '0;
      ctx_rd_slot <= '0;
      p5_valid <= 1'b0;
      p5_barrier <= 1'b0;
      p5_index <= '0;
      p5_seq <= '0;
      events <= '0;
      lost_valid <= 1'b0;
      lost_conn <= '0;
      lost_seq <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_conn <= s4_conn;
      s5_durable <= durable_new;
      s5_accept <= accept;
      s5_slot <= s4_seq[SLOT_W-1:0];
      s5_lap <= s4_seq[SLOT_W];
      ctx_rd_valid <= issue;
      ctx_rd_conn <= s4_conn;
      ctx_rd_slot <= s4_seq[SLOT_W-1:0];
      p5_valid <= issue | drain_take;
      p5_barrier <= ~issue;
      p5_index <= drain_index;
      p5_seq <= s4_seq;
      events <= '0;
      events[EVENT_RACK_REJECT] <= s4_rack & ~accept;
      events[EVENT_LOST_COMPLETION] <= lost;
      lost_valid <= lost;
      lost_conn <= s4_conn;
      lost_seq <= s4_seq;
    end
  end

  // Stage 5, write-back, durable-point copy and barrier compare
  assign local_wen = sweeping | local_wr_valid;
  assign local_waddr = sweeping ? sweep_index : local_wr_conn;
  assign local_wdata = sweeping ? '1 : {WINDOW{local_wr_lap}};
  assign local_wmask = sweeping ? '1 : (WINDOW'(1) << local_wr_slot);

  assign remote_wen = sweeping | s5_accept;
  assign remote_waddr = sweeping ? sweep_index : s5_conn;
  assign remote_wdata = sweeping ? '1 : {WINDOW{s5_lap}};
  assign remote_wmask = sweeping ? '1 : (WINDOW'(1) << s5_slot);

  assign pointer_wen = sweeping | s5_valid;
  assign pointer_waddr = sweeping ? sweep_index : s5_conn;
  assign pointer_wdata = sweeping ? '0 : {{(64-SEQ_W){1'b0}}, s5_durable};
  assign pointer_wmask = sweeping ? '1 : {{(64-SEQ_W){1'b0}}, {SEQ_W{1'b1}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      durable_points <= '0;
    end else begin
      for (int conn = 0; conn < CONNECTIONS; conn++) begin
        if (s5_valid && s5_conn == CONN_W'(conn)) begin
          durable_points[conn*SEQ_W +: SEQ_W] <= s5_durable;
        end
      end
    end
  end

  assign release_valid = s5_valid;
  assign release_conn = s5_conn;
  assign release_durable = s5_durable;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
      s6_conn <= '0;
      s6_durable <= '0;
      s6_accept <= 1'b0;
      s6_slot <= '0;
      s6_lap <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_conn <= s5_conn;
      s6_durable <= s5_durable;
      s6_accept <= s5_accept;
      s6_slot <= s5_slot;
      s6_lap <= s5_lap;
    end
  end

  // Completion pipe, cycles 6 to 8, alongside the context read
  logic p6_valid;
  logic p6_barrier;
  logic [INDEX_W-1:0] p6_index;
  logic [CONN_W-1:0] p6_conn;
  logic [SEQ_W-1:0] p6_seq;
  logic p7_valid;
  logic p7_barrier;
  logic [INDEX_W-1:0] p7_index;
  logic [CONN_W-1:0] p7_conn;
  logic [SEQ_W-1:0] p7_seq;
  logic p8_valid;
  logic p8_barrier;
  logic [INDEX_W-1:0] p8_index;
  logic [CONN_W-1:0] p8_conn;
  logic [SEQ_W-1:0] p8_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      p6_valid <= 1'b0;
      p6_barrier <= 1'b0;
      p6_index <= '0;
      p6_conn <= '0;
      p6_seq <= '0;
      p7_valid <= 1'b0;
      p7_barrier <= 1'b0;
      p7_index <= '0;
      p7_conn <= '0;
      p7_seq <= '0;
      p8_valid <= 1'b0;
      p8_barrier <= 1'b0;
      p8_index <= '0;
      p8_conn <= '0;
      p8_seq <= '0;
    end else begin
      p6_valid <= p5_valid;
      p6_barrier <= p5_barrier;
      p6_index <= p5_index;
      p6_conn <= ctx_rd_conn;
      p6_seq <= p5_seq;
      p7_valid <= p6_valid;
      p7_barrier <= p6_barrier;
      p7_index <= p6_index;
      p7_conn <= p6_conn;
      p7_seq <= p6_seq;
      p8_valid <= p7_valid;
      p8_barrier <= p7_barrier;
      p8_index <= p7_index;
      p8_conn <= p7_conn;
      p8_seq <= p7_seq;
    end
  end

  // Cycle 8, format. A barrier entry is read here and freed as the FIFO takes
  // its completion. A FUA write completes with its own number, one below the
  // entry's position.
  logic [1:0] cpl_kind;
  logic [CONN_W-1:0] cpl_conn;
  logic [SEQ_W-1:0] cpl_seq;
  logic [CONTEXT_W-1:0] cpl_context;

  assign read_index = p8_index;
  assign free_valid = p8_valid & p8_barrier;
  assign cpl_kind = ~p8_barrier ? KIND_WRITE : (read_fua ? KIND_FUA : KIND_FLUSH);
  assign cpl_conn = p8_barrier ? read_conn : p8_conn;
  assign cpl_seq = ~p8_barrier ? p8_seq : (read_fua ? read_position - 1'b1 : read_position);
  assign cpl_context = p8_barrier ? read_context : ctx_rd_data;

  assign push_valid = p8_valid;
  assign push_data = {{(CPL_W-CPL_KIND_LSB-2){1'b0}}, cpl_kind, cpl_seq, cpl_conn, cpl_context};


endmodule
