// Core-domain control and status. We keep the enable bit, the eight error
// counters, LOST_INFO and the barrier-table peak here, next to the events they
// count. The register block on cfg_clk reaches them as a synchronous crossing:
// its write strobes last one cfg cycle, two core cycles, so each strobe acts on
// its rising edge only, and reads return through a registered mux.
module dbe_control
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Register block, cfg_clk
  input  logic cfg_set_enable,
  input  logic cfg_clear,
  input  logic [3:0] cfg_rd_index,
  output logic [31:0] cfg_rd_data,

  output logic enable,

  input  logic sweeping,
  input  logic link_locked,
  // The disabled-discard counter takes its increment from discard_count
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [EVENTS-1:0] events,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0] discard_count,
  input  logic lost_valid,
  input  logic [CONN_W-1:0] lost_conn,
  input  logic [SEQ_W-1:0] lost_seq,
  input  logic [7:0] barrier_used
);

  // Input registers
  logic [EVENTS-1:0] events_q;
  logic [1:0] discard_count_q;
  logic lost_valid_q;
  logic [CONN_W-1:0] lost_conn_q;
  logic [SEQ_W-1:0] lost_seq_q;
  logic [7:0] barrier_used_q;
  logic sweeping_q;
  logic link_locked_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= '0;
      discard_count_q <= '0;
      lost_valid_q <= 1'b0;
      lost_conn_q <= '0;
      lost_seq_q <= '0;
      barrier_used_q <= '0;
      sweeping_q <= 1'b1;
      link_locked_q <= 1'b0;
    end else begin
      events_q <= events;
      discard_count_q <= discard_count;
      lost_valid_q <= lost_valid;
      lost_conn_q <= lost_conn;
      lost_seq_q <= lost_seq;
      barrier_used_q <= barrier_used;
      sweeping_q <= sweeping;
      link_locked_q <= link_locked;
    end
  end

  // Strobe edges
  logic set_enable_seen;
  logic clear_seen;
  logic set_enable_edge;
  logic clear_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_enable_seen <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      set_enable_seen <= cfg_set_enable;
      clear_seen <= cfg_clear;
    end
  end

  assign set_enable_edge = cfg_set_enable & ~set_enable_seen;
  assign clear_edge = cfg_clear & ~clear_seen;

  // Enable bit
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (set_enable_edge) begin
      enable <= 1'b1;
    end
  end

  // Saturating counters
  logic [EVENTS-1:0][1:0] increment;
  logic [EVENTS-1:0][31:0] counter;

  always_comb begin
    for (int i = 0; i < EVENTS; i++) begin
      increment[i] = {1'b0, events_q[i]};
    end
    increment[EVENT_DISABLED_DISCARD] = discard_count_q;
  end

  for (genvar i = 0; i < EVENTS; i++) begin : g_counter
    logic [31:0] count;
    logic [32:0] sum;

    assign sum = {1'b0, count} + {31'b0, increment[i]};

    always_ff @(posedge clk) begin
      if (rst || clear_edge) begin
        count <= '0;
      end else if (sum[32]) begin
        count <= '1;
      end else begin
        count <= sum[31:0];
      end
    end

    assign counter[i] = count;
  end

  // First lost completion
  logic lost_info_valid;
  logic [CONN_W-1:0] lost_info_conn;
  logic [SEQ_W-1:0] lost_info_seq;

  always_ff @(posedge clk) begin
    if (rst || clear_edge) begin
      lost_info_valid <= 1'b0;
      lost_info_conn <= '0;
      lost_info_seq <= '0;
    end else if (lost_valid_q && !lost_info_valid) begin
      lost_info_valid <= 1'b1;
      lost_info_conn <= lost_conn_q;
      lost_info_seq <= lost_seq_q;
    end
  end

  // Barrier-table peak
  logic [7:0] barrier_peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      barrier_peak <= '0;
    end else if (clear_edge || barrier_used_q > barrier_peak) begin
      barrier_peak <= barrier_used_q;
    end
  end

  // Read mux, indexed by address bits 5:2
  logic [31:0] read_value;

  always_comb begin
    case (cfg_rd_index)
      REG_ID[5:2]: read_value = ID_VALUE;
      REG_CONTROL[5:2]: read_value = {31'b0, enable};
      REG_STATUS[5:2]: read_value = {8'b0, barrier_peak, barrier_used_q, 5'b0, link_locked_q, sweeping_q, enable};
      REG_CRC_ERRORS[5:2]: read_value = counter[EVENT_CRC];
      REG_LOCK_LOSSES[5:2]: read_value = counter[EVENT_LOCK_LOSS];
      REG_DISABLED_DISCARDS[5:2]: read_value = counter[EVENT_DISABLED_DISCARD];
      REG_NACK_REJECTS[5:2]: read_value = counter[EVENT_NACK_REJECT];
      REG_RACK_REJECTS[5:2]: read_value = counter[EVENT_RACK_REJECT];
      REG_LOST_COMPLETIONS[5:2]: read_value = counter[EVENT_LOST_COMPLETION];
      REG_LINK_OVERFLOWS[5:2]: read_value = counter[EVENT_LINK_OVERFLOW];
      REG_MALFORMED[5:2]: read_value = counter[EVENT_MALFORMED];
      REG_LOST_INFO[5:2]: read_value = {lost_info_valid, 16'b0, lost_info_conn, lost_info_seq};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rd_data <= '0;
    end else begin
      cfg_rd_data <= read_value;
    end
  end

endmodule
