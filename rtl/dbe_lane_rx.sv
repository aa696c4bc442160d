// Lane receiver: input register and the write side of the elastic buffer.
// The pin word is registered and written into the next of eight storage words
// on every lane clock, unless the buffer is full, in which case the word is lost
// and lane_overflow toggles. The Gray write pointer and the storage words are
// read from core_clk, so they come straight from flops.
module dbe_lane_rx
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [LANE_W-1:0] lane_data,
  input  logic [EB_PTR_W-1:0] eb_rd_gray,
  output logic [EB_PTR_W-1:0] eb_wr_gray,
  output logic [EB_DEPTH*LANE_W-1:0] eb_storage,
  output logic lane_overflow
);

  localparam int ADDR_W = EB_PTR_W - 1;

  // Input register
  logic [LANE_W-1:0] lane_word_q;

  always_ff @(posedge clk) begin
    lane_word_q <= lane_data;
  end

  // Read-pointer synchronizer
  logic [EB_PTR_W-1:0] rd_gray_sync;

  for (genvar i = 0; i < EB_PTR_W; i++) begin : g_rd_sync
    dbe_sync u_sync (
      .clk(clk),
      .rst(rst),
      .d(eb_rd_gray[i]),
      .q(rd_gray_sync[i])
    );
  end

  // Full when the pointers differ in their top two Gray bits only
  logic full;

  assign full = eb_wr_gray == {~rd_gray_sync[EB_PTR_W-1 -: 2], rd_gray_sync[EB_PTR_W-3:0]};

  // Write pointer
  logic [EB_PTR_W-1:0] wr_bin_q;
  logic [EB_PTR_W-1:0] wr_bin_next;

  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_bin_q <= '0;
      eb_wr_gray <= '0;
      lane_overflow <= 1'b0;
    end else if (full) begin
      lane_overflow <= ~lane_overflow;
    end else begin
      wr_bin_q <= wr_bin_next;
      eb_wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Storage, no reset because a word is read only after the pointer shows it.
  // Each word has its own decoded write enable, so every store is at a
  // constant offset.
  always_ff @(posedge clk) begin
    for (int word = 0; word < EB_DEPTH; word++) begin
      if (!full && wr_bin_q[ADDR_W-1:0] == ADDR_W'(word)) begin
        eb_storage[word*LANE_W +: LANE_W] <= lane_word_q;
      end
    end
  end

endmodule
