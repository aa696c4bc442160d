// Lane deskew and link lock.
// Each lane queues its words in a FIFO of DESKEW_DEPTH + 2 words. While
// searching, a lane drops words until its marker arrives and queues from the
// marker on, so once every lane has its marker at the head the four heads form
// an alignment flit. We then wait for a second alignment flit to lock. One word
// leaves every lane in the same cycle whenever every lane has one, and a lane
// whose FIFO is empty hands its incoming word straight to the output register,
// so a flit leaves one cycle after its last word arrives.
module dbe_deskew
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [LANES-1:0] lane_word_valid,
  input  logic [LANES-1:0][LANE_W-1:0] lane_word,
  input  logic [LANES-1:0] lane_overflow,
  output logic flit_in_valid,
  output logic [FLIT_W-1:0] flit_in,
  output logic link_locked,
  output logic lock_loss,
  output logic link_overflow
);

  localparam int FIFO_DEPTH = DESKEW_DEPTH + 2;
  localparam int ENTRY_W = LANE_W + 2;
  localparam int COUNT_W = 4;
  localparam int AGE_W = 4;
  localparam logic [AGE_W-1:0] AGE_LIMIT = AGE_W'(DESKEW_DEPTH - 1);

  // Lock state, searching when neither bit is set
  logic aligned_q;
  logic searching;

  assign searching = !aligned_q && !link_locked;

  logic pop;
  logic flush;
  logic [LANES-1:0] marker_in;
  logic [LANES-1:0] zero_in;
  logic [LANES-1:0] empty;
  logic [LANES-1:0] accept;
  logic [LANES-1:0] avail;
  logic [LANES-1:0] write;
  logic [LANES-1:0] overrun;
  logic [LANES-1:0] head_marker;
  logic [LANES-1:0] head_zero;
  logic [LANES-1:0][LANE_W-1:0] head_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [FIFO_DEPTH-1:0] wr_sel_q;
    logic [FIFO_DEPTH-1:0] rd_sel_q;
    logic [COUNT_W-1:0] count_q;
    logic [FIFO_DEPTH-1:0][ENTRY_W-1:0] entry_q;
    logic [ENTRY_W-1:0] head_entry;
    logic full;
    logic push;
    logic take;

    // Word flags, kept with the word
    assign marker_in[lane] = lane_word[lane] == (MARKER_BASE | LANE_W'(lane));
    assign zero_in[lane] = lane_word[lane] == '0;

    assign empty[lane] = count_q == '0;
    assign full = count_q == COUNT_W'(FIFO_DEPTH);

    // A searching lane takes nothing ahead of its marker
    assign accept[lane] = lane_word_valid[lane] && (!searching || !empty[lane] || marker_in[lane]);
    assign avail[lane] = !empty[lane] || accept[lane];

    // An empty lane's word bypasses the FIFO when the flit leaves
    assign push = accept[lane] && !(pop && empty[lane]);
    assign take = pop && !empty[lane];
    assign write[lane] = push && (!full || pop);
    assign overrun[lane] = push && full && !pop;

    // Storage
    always_ff @(posedge clk) begin
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        if (write[lane] && wr_sel_q[e]) begin
          entry_q[e] <= {zero_in[lane], marker_in[lane], lane_word[lane]};
        end
      end
    end

    // One-hot pointers. A searching lane that overruns found its marker more
    // than the FIFO can hold ahead of the others, so it starts its search again.
    always_ff @(posedge clk) begin
      if (rst || flush || (searching && overrun[lane])) begin
        wr_sel_q <= FIFO_DEPTH'(1);
        rd_sel_q <= FIFO_DEPTH'(1);
        count_q <= '0;
      end else begin
        if (write[lane]) begin
          wr_sel_q <= {wr_sel_q[FIFO_DEPTH-2:0], wr_sel_q[FIFO_DEPTH-1]};
        end
        if (take) begin
          rd_sel_q <= {rd_sel_q[FIFO_DEPTH-2:0], rd_sel_q[FIFO_DEPTH-1]};
        end
        if (write[lane] && !take) begin
          count_q <= count_q + 1'b1;
        end else if (take && !write[lane]) begin
          count_q <= count_q - 1'b1;
        end
      end
    end

    // Head of the lane
    always_comb begin
      head_entry = '0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        head_entry = head_entry | (entry_q[e] & {ENTRY_W{rd_sel_q[e]}});
      end
    end

    assign head_word[lane] = empty[lane] ? lane_word[lane] : head_entry[LANE_W-1:0];
    assign head_marker[lane] = empty[lane] ? marker_in[lane] : head_entry[LANE_W];
    assign head_zero[lane] = empty[lane] ? zero_in[lane] : head_entry[LANE_W+1];
  end

  // Flit leaves
  logic all_markers;
  logic idle;
  logic forward;

  assign pop = &avail;
  assign all_markers = &head_marker;
  assign idle = &head_zero;
  assign forward = pop && link_locked && !all_markers && !idle;

  // Marker ages in flits, saturating at DESKEW_DEPTH - 1. They are loaded by
  // the alignment flit that starts every lock, so they need no reset.
  logic [LANES-1:0][AGE_W-1:0] lane_age_q;
  logic [AGE_W-1:0] all_age_q;

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_marker[lane]) begin
          lane_age_q[lane] <= '0;
        end else if (lane_age_q[lane] != AGE_LIMIT) begin
          lane_age_q[lane] <= lane_age_q[lane] + 1'b1;
        end
      end
      if (all_markers) begin
        all_age_q <= '0;
      end else if (all_age_q != AGE_LIMIT) begin
        all_age_q <= all_age_q + 1'b1;
      end
    end
  end

  // The lock is dropped once every lane has shown its marker within the last
  // DESKEW_DEPTH flits and none of those flits had all four
  logic [LANES-1:0] lane_recent;
  logic all_stale;
  logic drop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_recent
    assign lane_recent[lane] = head_marker[lane] || lane_age_q[lane] < AGE_LIMIT;
  end

  assign all_stale = !all_markers && all_age_q == AGE_LIMIT;

  // A lane that overruns its FIFO while aligned or locked has slipped by more
  // than the FIFO holds, and the marker rule alone would miss a slip past
  // DESKEW_DEPTH flits, so the overrun drops the lock as well
  logic slipped;

  assign slipped = |overrun;
  assign drop = link_locked && ((pop && &lane_recent && all_stale) || slipped);

  // While aligned, a flit with some markers but not all four means the first
  // alignment was false, so we search again. Once locked such a flit is payload.
  logic misaligned;

  assign misaligned = aligned_q && ((pop && |head_marker && !all_markers) || slipped);
  assign flush = drop || misaligned;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      aligned_q <= 1'b0;
      link_locked <= 1'b0;
    end else if (pop && all_markers) begin
      aligned_q <= searching;
      link_locked <= !searching;
    end
  end

  // Overflow toggles from the lanes. These synchronizers are never reset: a
  // lane reset clears its own toggle and leaves the others, and a synchronizer
  // cleared by our reset would count a lane's old toggle as a new loss.
  logic [LANES-1:0] overflow_sync;
  logic [LANES-1:0] overflow_seen_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_overflow
    dbe_sync u_sync (
      .clk(clk),
      .rst(1'b0),
      .d(lane_overflow[lane]),
      .q(overflow_sync[lane])
    );
  end

  always_ff @(posedge clk) begin
    overflow_seen_q <= overflow_sync;
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_in_valid <= 1'b0;
      lock_loss <= 1'b0;
      link_overflow <= 1'b0;
    end else begin
      flit_in_valid <= forward;
      lock_loss <= drop;
      link_overflow <= |(overflow_sync ^ overflow_seen_q) || (!searching && |overrun);
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      flit_in <= head_word;
    end
  end

endmodule
