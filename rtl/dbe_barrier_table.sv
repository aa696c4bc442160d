// Barrier table. Each entry holds one flush or FUA write until its completion
// has been pushed into the completion FIFO. An entry is unreleased while its
// connection's durable point is short of its position, released once a scan
// moves the durable point to or past it, then sent when its completion enters
// the completion pipe, and freed when the FIFO takes that completion.
module dbe_barrier_table
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Insert from the intake
  input  logic ins_valid,
  input  logic [CONN_W-1:0] ins_conn,
  input  logic [SEQ_W-1:0] ins_position,
  input  logic ins_fua,
  input  logic [CONTEXT_W-1:0] ins_context,
  output logic ready,

  // FUA match for a remote acknowledgment, position is its number plus one
  input  logic [CONN_W-1:0] match_conn,
  input  logic [SEQ_W-1:0] match_position,
  output logic match_fua,

  // Release compare against a new durable point
  input  logic release_valid,
  input  logic [CONN_W-1:0] release_conn,
  input  logic [SEQ_W-1:0] release_durable,
  output logic release_holding,

  // Drain of released entries, one per cycle
  output logic drain_pending,
  output logic [$clog2(BARRIER_DEPTH)-1:0] drain_index,
  input  logic drain_take,

  // Completion read and free when the FIFO takes it
  input  logic [$clog2(BARRIER_DEPTH)-1:0] read_index,
  output logic [CONN_W-1:0] read_conn,
  output logic [SEQ_W-1:0] read_position,
  output logic read_fua,
  output logic [CONTEXT_W-1:0] read_context,
  input  logic free_valid,

  output logic [7:0] used
);

  localparam int INDEX_W = $clog2(BARRIER_DEPTH);

  logic [BARRIER_DEPTH-1:0] entry_valid;
  logic [BARRIER_DEPTH-1:0] entry_released;
  logic [BARRIER_DEPTH-1:0] entry_sent;
  logic [BARRIER_DEPTH-1:0] entry_fua;
  logic [CONN_W-1:0] entry_conn [BARRIER_DEPTH];
  logic [SEQ_W-1:0] entry_position [BARRIER_DEPTH];
  logic [CONTEXT_W-1:0] entry_context [BARRIER_DEPTH];

  // Free entry for the next insert
  logic [BARRIER_DEPTH-1:0] ins_onehot;

  always_comb begin
    ins_onehot = '0;
    for (int e = BARRIER_DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        ins_onehot = '0;
        ins_onehot[e] = 1'b1;
      end
    end
  end

  // FUA match, unreleased FUA entries only
  logic [BARRIER_DEPTH-1:0] match_hit;

  always_comb begin
    for (int e = 0; e < BARRIER_DEPTH; e++) begin
      match_hit[e] = entry_valid[e] & entry_fua[e] & ~entry_released[e]
                     & (entry_conn[e] == match_conn)
                     & (entry_position[e] == match_position);
    end
  end

  assign match_fua = |match_hit;

  // Release compare. An entry is released once (D - position) mod 256 < 128,
  // that is once the durable point is at or past its position.
  logic [BARRIER_DEPTH-1:0] release_hit;
  logic [BARRIER_DEPTH-1:0] release_keep;

  always_comb begin
    for (int e = 0; e < BARRIER_DEPTH; e++) begin
      logic [SEQ_W-1:0] distance;
      logic same_conn;
      distance = release_durable - entry_position[e];
      same_conn = entry_valid[e] & ~entry_released[e] & (entry_conn[e] == release_conn);
      release_hit[e] = release_valid & same_conn & ~distance[SEQ_W-1];
      release_keep[e] = same_conn & distance[SEQ_W-1];
    end
  end

  assign release_holding = |release_keep;

  // Drain of released entries not yet sent, in turn from the entry after the
  // last one drained. Lowest-first let barriers released later pass a waiting
  // one without bound, so a waiting entry is now passed by each other entry
  // at most once.
  logic [BARRIER_DEPTH-1:0] waiting;
  logic [BARRIER_DEPTH-1:0] waiting_above;
  logic [BARRIER_DEPTH-1:0] drain_above;

  assign waiting = entry_released & ~entry_sent;
  assign waiting_above = waiting & drain_above;
  assign drain_pending = |waiting;

  always_comb begin
    drain_index = '0;
    if (|waiting_above) begin
      for (int e = BARRIER_DEPTH - 1; e >= 0; e--) begin
        if (waiting_above[e]) begin
          drain_index = INDEX_W'(e);
        end
      end
    end else begin
      for (int e = BARRIER_DEPTH - 1; e >= 0; e--) begin
        if (waiting[e]) begin
          drain_index = INDEX_W'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_above <= '0;
    end else if (drain_take) begin
      for (int e = 0; e < BARRIER_DEPTH; e++) begin
        drain_above[e] <= INDEX_W'(e) > drain_index;
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_released <= '0;
      entry_sent <= '0;
    end else begin
      for (int e = 0; e < BARRIER_DEPTH; e++) begin
        if (ins_valid && ins_onehot[e]) begin
          entry_valid[e] <= 1'b1;
          entry_released[e] <= 1'b0;
          entry_sent[e] <= 1'b0;
        end else begin
          if (free_valid && read_index == INDEX_W'(e)) begin
            entry_valid[e] <= 1'b0;
          end
          if (release_hit[e]) begin
            entry_released[e] <= 1'b1;
          end
          if (drain_take && drain_index == INDEX_W'(e)) begin
            entry_sent[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BARRIER_DEPTH; e++) begin
      if (ins_valid && ins_onehot[e]) begin
        entry_fua[e] <= ins_fua;
        entry_conn[e] <= ins_conn;
        entry_position[e] <= ins_position;
        entry_context[e] <= ins_context;
      end
    end
  end

  // Completion read
  assign read_conn = entry_conn[read_index];
  assign read_position = entry_position[read_index];
  assign read_fua = entry_fua[read_index];
  assign read_context = entry_context[read_index];

  // Occupancy and ready for the next cycle
  logic [BARRIER_DEPTH-1:0] valid_next;
  logic [7:0] used_next;

  always_comb begin
    valid_next = entry_valid;
    if (free_valid) begin
      valid_next[read_index] = 1'b0;
    end
    if (ins_valid) begin
      valid_next = valid_next | ins_onehot;
    end
    used_next = '0;
    for (int e = 0; e < BARRIER_DEPTH; e++) begin
      used_next = used_next + 8'(valid_next[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      ready <= 1'b0;
    end else begin
      used <= used_next;
      ready <= ~&valid_next;
    end
  end

endmodule
