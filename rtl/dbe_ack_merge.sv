// Acknowledgment merge. A NAND acknowledgment is registered at the port, checked
// against its connection's window over two cycles, and then writes its lap bit
// into the local bitmap and sets the connection's scan request on the same edge,
// so any scan that reads the word before the write is followed by one that reads
// it after. Remote acknowledgments land from the flit stage and wait in the
// 32-entry queue, in the order taken, until the scanner picks the head. While
// the engine is disabled both kinds are taken and counted as discards.
module dbe_ack_merge
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,

  input  logic enable,
  input  logic sweeping,
  input  logic sweep_last,

  // NAND acknowledgment port
  input  logic nack_valid,
  output logic nack_ready,
  // Bits 23:15 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NACK_W-1:0] nack_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Remote acknowledgment, cycle 0 of the join
  input  logic rack_valid,
  input  logic [CONN_W-1:0] rack_conn,
  input  logic [SEQ_W-1:0] rack_seq,

  // Windows
  input  logic [CONNECTIONS*SEQ_W-1:0] next_seqs,
  input  logic [CONNECTIONS*SEQ_W-1:0] durable_points,

  // Barrier insert from the intake
  input  logic bar_ins_valid,
  input  logic [CONN_W-1:0] bar_ins_conn,

  // Local-bitmap write, to the scanner's register file
  output logic local_wr_valid,
  output logic [CONN_W-1:0] local_wr_conn,
  output logic [SLOT_W-1:0] local_wr_slot,
  output logic local_wr_lap,

  // Scan requests, cleared by the scanner's pick in the same cycle
  output logic [CONNECTIONS-1:0] scan_req,
  input  logic [CONNECTIONS-1:0] scan_clear,

  // Head of the remote-acknowledgment queue, taken by the scanner's pick
  output logic ack_valid,
  output logic [CONN_W-1:0] ack_conn,
  output logic [SEQ_W-1:0] ack_seq,
  output logic ack_overflow,
  input  logic ack_pop,

  output logic [EVENTS-1:0] events,
  output logic [1:0] discard_count
);

  // Port register
  logic nack_in_valid;
  logic [CONN_W-1:0] nack_in_conn;
  logic [SEQ_W-1:0] nack_in_seq;

  // The merge never refuses an acknowledgment, so ready only follows reset and
  // the sweep. It rises on the edge that ends the sweep.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      nack_ready <= 1'b0;
    end else begin
      nack_ready <= ~sweeping | sweep_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nack_in_valid <= 1'b0;
      nack_in_conn <= '0;
      nack_in_seq <= '0;
    end else begin
      nack_in_valid <= nack_valid & nack_ready;
      nack_in_conn <= nack_data[NACK_CONN_LSB +: CONN_W];
      nack_in_seq <= nack_data[NACK_SEQ_LSB +: SEQ_W];
    end
  end

  // Window lookup
  logic nack_discard;
  logic check_valid;
  logic [CONN_W-1:0] check_conn;
  logic [SEQ_W-1:0] check_seq;
  logic [SEQ_W-1:0] check_durable;
  logic [SEQ_W-1:0] check_next;

  assign nack_discard = nack_in_valid & ~enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_conn <= '0;
      check_seq <= '0;
      check_durable <= '0;
      check_next <= '0;
    end else begin
      check_valid <= nack_in_valid & enable;
      check_conn <= nack_in_conn;
      check_seq <= nack_in_seq;
      check_durable <= durable_points[nack_in_conn*SEQ_W +: SEQ_W];
      check_next <= next_seqs[nack_in_conn*SEQ_W +: SEQ_W];
    end
  end

  // Range check, from the durable point up to the next sequence number. The
  // durable point here can trail the scanner's by a few cycles, which lets a
  // late repeat through. That repeat writes the value its bit already holds,
  // because the slot's next write cannot be taken before the intake has seen
  // the same durable point move past it.
  logic [SEQ_W-1:0] check_offset;
  logic [SEQ_W-1:0] check_span;
  logic check_inside;

  assign check_offset = check_seq - check_durable;
  assign check_span = check_next - check_durable;
  assign check_inside = check_offset < check_span;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_wr_valid <= 1'b0;
      local_wr_conn <= '0;
      local_wr_slot <= '0;
      local_wr_lap <= 1'b0;
    end else begin
      local_wr_valid <= check_valid & check_inside;
      local_wr_conn <= check_conn;
      local_wr_slot <= check_seq[SLOT_W-1:0];
      local_wr_lap <= check_seq[SLOT_W];
    end
  end

  // Scan requests. A set on the edge of a clear wins, because the scan that
  // clears it read the word before this write landed.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_req <= '0;
    end else begin
      for (int c = 0; c < CONNECTIONS; c++) begin
        scan_req[c] <= (scan_req[c] & ~scan_clear[c])
                       | (local_wr_valid & (local_wr_conn == CONN_W'(c)))
                       | (bar_ins_valid & (bar_ins_conn == CONN_W'(c)));
      end
    end
  end

  // Remote acknowledgment landing register, after the run from the flit stage
  logic rack_in_valid;
  logic [CONN_W-1:0] rack_in_conn;
  logic [SEQ_W-1:0] rack_in_seq;
  logic rack_discard;
  logic rack_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      rack_in_valid <= 1'b0;
      rack_in_conn <= '0;
      rack_in_seq <= '0;
    end else begin
      rack_in_valid <= rack_valid;
      rack_in_conn <= rack_conn;
      rack_in_seq <= rack_seq;
    end
  end

  assign rack_discard = rack_in_valid & ~enable;
  assign rack_push = rack_in_valid & enable;

  // Remote-acknowledgment queue. When an acknowledgment lands on a full queue,
  // the scanner must take the head in the same cycle, applying it without its
  // completion if it has no room, so the newest acknowledgment always finds a
  // place.
  localparam int QUEUE_PTR_W = $clog2(RACK_QUEUE_DEPTH);

  logic [CONN_W+SEQ_W-1:0] queue_mem [RACK_QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0] queue_rd_ptr;
  logic [QUEUE_PTR_W-1:0] queue_wr_ptr;
  logic [QUEUE_PTR_W:0] queue_fill;

  always_ff @(posedge clk) begin
    if (rack_push) begin
      queue_mem[queue_wr_ptr] <= {rack_in_conn, rack_in_seq};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_rd_ptr <= '0;
      queue_wr_ptr <= '0;
      queue_fill <= '0;
    end else begin
      if (ack_pop) begin
        queue_rd_ptr <= queue_rd_ptr + 1'b1;
      end
      if (rack_push) begin
        queue_wr_ptr <= queue_wr_ptr + 1'b1;
      end
      queue_fill <= queue_fill + (QUEUE_PTR_W+1)'(rack_push) - (QUEUE_PTR_W+1)'(ack_pop);
    end
  end

  assign ack_valid = queue_fill != '0;
  assign {ack_conn, ack_seq} = queue_mem[queue_rd_ptr];
  assign ack_overflow = rack_push & (queue_fill == (QUEUE_PTR_W+1)'(RACK_QUEUE_DEPTH));

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
      discard_count <= '0;
    end else begin
      events <= '0;
      events[EVENT_DISABLED_DISCARD] <= nack_discard | rack_discard;
      events[EVENT_NACK_REJECT] <= check_valid & ~check_inside;
      discard_count <= {1'b0, nack_discard} + {1'b0, rack_discard};
    end
  end

endmodule
