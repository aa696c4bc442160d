// Elastic-buffer read side on core_clk.
// A word is read once the synchronized Gray write pointer has moved past the
// read pointer, so the storage mux only ever selects a word that has been
// stable for two core cycles. The core clock is faster than any lane clock, so
// the reader keeps up and lane_word_valid is low in about one cycle in five.
module dbe_eb_read
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [EB_PTR_W-1:0] eb_wr_gray,
  input  logic [EB_DEPTH*LANE_W-1:0] eb_storage,
  output logic [EB_PTR_W-1:0] eb_rd_gray,
  output logic lane_word_valid,
  output logic [LANE_W-1:0] lane_word
);

  localparam int ADDR_W = EB_PTR_W - 1;

  // Write-pointer synchronizer
  logic [EB_PTR_W-1:0] wr_gray_sync;

  for (genvar i = 0; i < EB_PTR_W; i++) begin : g_wr_sync
    dbe_sync u_sync (
      .clk(clk),
      .rst(rst),
      .d(eb_wr_gray[i]),
      .q(wr_gray_sync[i])
    );
  end

  // Read pointer
  logic read;
  logic [EB_PTR_W-1:0] rd_bin_q;
  logic [EB_PTR_W-1:0] rd_bin_next;

  assign read = wr_gray_sync != eb_rd_gray;
  assign rd_bin_next = rd_bin_q + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_bin_q <= '0;
      eb_rd_gray <= '0;
      lane_word_valid <= 1'b0;
    end else begin
      lane_word_valid <= read;
      if (read) begin
        rd_bin_q <= rd_bin_next;
        eb_rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // Read register, loaded only from a word the write pointer has released
  always_ff @(posedge clk) begin
    if (read) begin
      lane_word <= eb_storage[rd_bin_q[ADDR_W-1:0]*LANE_W +: LANE_W];
    end
  end

endmodule
