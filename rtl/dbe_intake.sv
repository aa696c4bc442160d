// Descriptor intake
//
// A descriptor passes the two-entry skid buffer at the port, a lookup stage (A)
// that reads its connection's next sequence number and durable point, and a
// decision stage (B) that takes it once the window, the bank queue and the
// barrier table allow, strictly in order. Stage A forwards the numbers that B
// and the last descriptor taken have not yet written to the table, so that one
// connection can send a descriptor every cycle.
module dbe_intake
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  input  logic test_enable,
  input  logic enable,
  input  logic sweeping,

  input  logic desc_valid,
  output logic desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DESC_W-1:0] desc_data,  // bits 95:41 carry nothing for the engine
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [CONNECTIONS*SEQ_W-1:0] next_seqs,
  input  logic [CONNECTIONS*SEQ_W-1:0] durable_points,

  output logic ctx_wr_valid,
  output logic [CONN_W-1:0] ctx_wr_conn,
  output logic [SLOT_W-1:0] ctx_wr_slot,
  output logic [CONTEXT_W-1:0] ctx_wr_data,
  input  logic [BANKS-1:0] bank_ready,

  output logic bar_ins_valid,
  output logic [CONN_W-1:0] bar_ins_conn,
  output logic [SEQ_W-1:0] bar_ins_position,
  output logic bar_ins_fua,
  output logic [CONTEXT_W-1:0] bar_ins_context,
  input  logic bar_ready,

  output logic malformed
);

  typedef struct packed {
    logic [CONTEXT_W-1:0] context_data;
    logic [CONN_W-1:0] conn;
    logic [1:0] kind;
  } descriptor_t;

  logic [SEQ_W-1:0] next_table [CONNECTIONS];

  // Skid buffer
  descriptor_t port_descriptor;
  descriptor_t skid_head;
  descriptor_t skid_tail;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic push;
  logic pop;

  // Lookup stage
  logic a_valid;
  descriptor_t a_descriptor;
  logic [SEQ_W-1:0] a_table_seq;
  logic [SEQ_W-1:0] a_durable;
  logic a_durable_ok;
  logic a_follows_b;
  logic a_follows_last;
  logic a_free;
  logic a_numbered;
  logic [SEQ_W-1:0] a_seq;
  logic [SEQ_W-1:0] a_outstanding;
  logic a_room;
  logic [BANK_W-1:0] a_bank;

  // Decision stage
  logic b_valid;
  descriptor_t b_descriptor;
  logic [SEQ_W-1:0] b_seq;
  logic [SEQ_W-1:0] b_seq_next;
  logic [BANK_W-1:0] b_bank;
  logic b_room;
  logic [SEQ_W-1:0] b_durable;
  logic b_durable_ok;
  logic [SEQ_W-1:0] b_outstanding;
  logic b_refresh_room;
  logic b_numbered;
  logic b_waiting;
  logic b_allowed;
  logic b_accept;
  logic b_free;
  logic b_load;

  // Last numbered descriptor taken
  logic [CONN_W-1:0] last_conn;
  logic [SEQ_W-1:0] last_seq_next;

  // Lookups
  logic [CONN_W-1:0] durable_conn;
  logic [SEQ_W-1:0] durable_lookup;
  logic [SEQ_W-1:0] table_lookup;
  logic follows_b_next;
  logic follows_last_next;
  logic table_write;
  logic [SEQ_W-1:0] table_value;

  // Skid buffer

  assign port_descriptor.context_data = desc_data[DESC_CONTEXT_LSB +: CONTEXT_W];
  assign port_descriptor.conn = desc_data[DESC_CONN_LSB +: CONN_W];
  assign port_descriptor.kind = desc_data[DESC_KIND_LSB +: 2];

  assign push = desc_valid && desc_ready;
  assign pop = skid_count != 2'd0 && a_free;

  always_comb begin
    skid_count_next = skid_count;
    if (push && !pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (pop && !push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || skid_count == 2'd0) begin
      skid_head <= (skid_count == 2'd2) ? skid_tail : port_descriptor;
    end
    if (push) begin
      skid_tail <= port_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= enable && !sweeping && skid_count_next != 2'd2;
    end
  end

  // Lookups for the skid head. While B waits for its window, the durable
  // lookup serves B instead and A's copy is marked stale, which only delays A.

  assign table_lookup = next_table[skid_head.conn];
  assign durable_conn = b_waiting ? b_descriptor.conn : skid_head.conn;
  assign durable_lookup = durable_points[SEQ_W*durable_conn +: SEQ_W];

  // Which older descriptor the head will follow once it is in A
  always_comb begin
    if (b_free) begin
      follows_b_next = a_valid && a_numbered && a_descriptor.conn == skid_head.conn;
      if (b_accept && b_numbered) begin
        follows_last_next = b_descriptor.conn == skid_head.conn;
      end else begin
        follows_last_next = last_conn == skid_head.conn;
      end
    end else begin
      follows_b_next = b_valid && b_numbered && b_descriptor.conn == skid_head.conn;
      follows_last_next = last_conn == skid_head.conn;
    end
  end

  // Lookup stage

  assign a_free = !a_valid || b_free;
  assign a_numbered = a_descriptor.kind == KIND_WRITE || a_descriptor.kind == KIND_FUA;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (a_free) begin
      a_valid <= skid_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      a_descriptor <= skid_head;
      a_table_seq <= table_lookup;
      a_durable <= durable_lookup;
      a_durable_ok <= !b_waiting;
      a_follows_b <= follows_b_next;
      a_follows_last <= follows_last_next;
    end
  end

  always_comb begin
    if (a_follows_b) begin
      a_seq = b_seq_next;
    end else if (a_follows_last) begin
      a_seq = last_seq_next;
    end else begin
      a_seq = a_table_seq;
    end
  end

  assign a_outstanding = a_seq - a_durable;
  assign a_room = a_durable_ok && a_outstanding < SEQ_W'(WINDOW);
  assign a_bank = a_seq[BANK_W-1:0] ^ a_descriptor.conn[BANK_W-1:0] ^ {1'b0, a_descriptor.conn[CONN_W-1:BANK_W]};

  // Decision stage

  assign b_numbered = b_descriptor.kind == KIND_WRITE || b_descriptor.kind == KIND_FUA;
  assign b_waiting = b_valid && b_numbered && !b_room;
  assign b_outstanding = b_seq - b_durable;
  assign b_refresh_room = b_durable_ok && b_outstanding < SEQ_W'(WINDOW);

  always_comb begin
    case (b_descriptor.kind)
      KIND_WRITE: b_allowed = b_room && bank_ready[b_bank];
      KIND_FUA: b_allowed = b_room && bar_ready;
      KIND_FLUSH: b_allowed = bar_ready;
      default: b_allowed = 1'b1;
    endcase
  end

  assign b_accept = b_valid && b_allowed;
  assign b_free = !b_valid || b_accept;
  assign b_load = a_valid && b_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (b_free) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      b_descriptor <= a_descriptor;
      b_seq <= a_seq;
      b_seq_next <= a_seq + 1'b1;
      b_bank <= a_bank;
    end
  end

  // A descriptor held by a full window rechecks it every cycle against the
  // durable point looked up for it the cycle before
  always_ff @(posedge clk) begin
    if (b_load) begin
      b_room <= a_room;
    end else if (b_waiting) begin
      b_room <= b_refresh_room;
    end
  end

  always_ff @(posedge clk) begin
    b_durable <= durable_lookup;
    b_durable_ok <= b_waiting;
  end

  // Sequence numbers

  assign table_write = b_accept && b_numbered;

  // One clock gate per connection, all loading the same value
  assign table_value = rst ? '0 : b_seq_next;

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_next
    logic table_clk;
    logic [SEQ_W-1:0] table_q;

    dbe_clock_gate u_gate (
      .clk(clk),
      .enable(rst || (table_write && b_descriptor.conn == CONN_W'(c))),
      .test_enable(test_enable),
      .gated_clk(table_clk)
    );

    always_ff @(posedge table_clk) begin
      table_q <= table_value;
    end

    assign next_table[c] = table_q;

    assign next_seqs[SEQ_W*c +: SEQ_W] = table_q;
  end

  // Reset matches next_table[0] = 0, so the forwarding needs no valid bit
  always_ff @(posedge clk) begin
    if (rst) begin
      last_conn <= '0;
      last_seq_next <= '0;
    end else if (table_write) begin
      last_conn <= b_descriptor.conn;
      last_seq_next <= b_seq_next;
    end
  end

  // Outputs

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_wr_valid <= 1'b0;
      bar_ins_valid <= 1'b0;
      malformed <= 1'b0;
    end else begin
      ctx_wr_valid <= b_accept && b_descriptor.kind == KIND_WRITE;
      bar_ins_valid <= b_accept && (b_descriptor.kind == KIND_FUA || b_descriptor.kind == KIND_FLUSH);
      malformed <= b_accept && b_descriptor.kind == KIND_RESERVED;
    end
  end

  always_ff @(posedge clk) begin
    ctx_wr_conn <= b_descriptor.conn;
    ctx_wr_slot <= b_seq[SLOT_W-1:0];
    ctx_wr_data <= b_descriptor.context_data;
    bar_ins_position <= (b_descriptor.kind == KIND_FUA) ? b_seq_next : b_seq;
    bar_ins_fua <= b_descriptor.kind == KIND_FUA;
  end

  assign bar_ins_conn = ctx_wr_conn;
  assign bar_ins_context = ctx_wr_data;

endmodule
