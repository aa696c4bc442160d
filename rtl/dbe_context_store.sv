// Context store: sixteen banks addressed by the bank hash
module dbe_context_store
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic ctx_wr_valid,
  input  logic [CONN_W-1:0] ctx_wr_conn,
  input  logic [SLOT_W-1:0] ctx_wr_slot,
  input  logic [CONTEXT_W-1:0] ctx_wr_data,
  output logic [BANKS-1:0] bank_ready,

  input  logic ctx_rd_valid,
  input  logic [CONN_W-1:0] ctx_rd_conn,
  input  logic [SLOT_W-1:0] ctx_rd_slot,
  output logic [CONTEXT_W-1:0] ctx_rd_data
);

  logic [BANK_W-1:0] write_bank;
  logic [BANK_W-1:0] read_bank;
  logic [CONTEXT_W-1:0] bank_read_data [BANKS];
  logic [CONTEXT_W-1:0] read_collect;

  // Bank hash: slot s of connection c is in bank s[3:0] ^ c[3:0] ^ c[6:4],
  // word {c, s[4]}, half s[5]
  assign write_bank = ctx_wr_slot[BANK_W-1:0] ^ ctx_wr_conn[BANK_W-1:0] ^ {1'b0, ctx_wr_conn[CONN_W-1:BANK_W]};
  assign read_bank = ctx_rd_slot[BANK_W-1:0] ^ ctx_rd_conn[BANK_W-1:0] ^ {1'b0, ctx_rd_conn[CONN_W-1:BANK_W]};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dbe_context_bank u_bank (
      .clk(clk),
      .rst(rst),
      .test_enable(test_enable),
      .write_valid(ctx_wr_valid && write_bank == BANK_W'(b)),
      .write_address({ctx_wr_conn, ctx_wr_slot[SLOT_W-2]}),
      .write_half(ctx_wr_slot[SLOT_W-1]),
      .write_data(ctx_wr_data),
      .write_ready(bank_ready[b]),
      .read_valid(ctx_rd_valid && read_bank == BANK_W'(b)),
      .read_address({ctx_rd_conn, ctx_rd_slot[SLOT_W-2]}),
      .read_half(ctx_rd_slot[SLOT_W-1]),
      .read_data(bank_read_data[b])
    );
  end

  // Only the bank that owns the read drives nonzero data
  always_comb begin
    read_collect = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_collect = read_collect | bank_read_data[b];
    end
  end

  always_ff @(posedge clk) begin
    ctx_rd_data <= read_collect;
  end

endmodule
