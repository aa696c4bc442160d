// Flit stage: CRC check, type decode and transport to the east output register.
// The CRC is a fixed XOR matrix over flit bits 127..16. Cycle 2 registers four
// partial sums per CRC bit, with the received bit and the preset folded in, and
// cycle 3 finishes the syndrome, so neither cycle holds more than a short XOR
// tree. Acknowledgment flits leave from the cycle-3 register and every other
// good flit goes east through two transport registers.
module dbe_flit_stage
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  input  logic flit_in_valid,
  input  logic [FLIT_W-1:0] flit_in,
  output logic flit_valid,
  output logic [FLIT_W-1:0] flit_data,
  output logic rack_valid,
  output logic [CONN_W-1:0] rack_conn,
  output logic [SEQ_W-1:0] rack_seq,
  output logic crc_error
);

  localparam int MESSAGE_LSB = FLIT_CRC_LSB + FLIT_CRC_W;
  localparam int MESSAGE_W = FLIT_W - MESSAGE_LSB;
  localparam int GROUPS = 4;
  localparam int GROUP_W = MESSAGE_W / GROUPS;

  // One row of the CRC matrix: bit k is set when message bit k (flit bit
  // MESSAGE_LSB + k) feeds CRC bit index, and the top bit is the preset's share.
  // Each state bit is tracked as a linear form over the message while the
  // message is shifted in, most significant bit first.
  function automatic logic [MESSAGE_W:0] crc_row(int index);
    logic [FLIT_CRC_W-1:0][MESSAGE_W:0] state;
    logic [MESSAGE_W:0] feedback;
    for (int i = 0; i < FLIT_CRC_W; i++) begin
      state[i] = '0;
      state[i][MESSAGE_W] = CRC_INIT[i];
    end
    for (int k = MESSAGE_W - 1; k >= 0; k--) begin
      feedback = state[FLIT_CRC_W-1];
      feedback[k] = !feedback[k];
      for (int i = FLIT_CRC_W - 1; i > 0; i--) begin
        state[i] = state[i-1] ^ (CRC_POLY[i] ? feedback : '0);
      end
      state[0] = CRC_POLY[0] ? feedback : '0;
    end
    return state[index];
  endfunction

  // Partial syndromes
  logic [FLIT_CRC_W-1:0][GROUPS-1:0] partial;

  for (genvar i = 0; i < FLIT_CRC_W; i++) begin : g_crc
    localparam logic [MESSAGE_W:0] ROW = crc_row(i);
    logic [GROUPS-1:0] sums;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign sums[g] = ^(flit_in[MESSAGE_LSB + g*GROUP_W +: GROUP_W] & ROW[g*GROUP_W +: GROUP_W]);
    end

    assign partial[i] = sums ^ GROUPS'({flit_in[FLIT_CRC_LSB + i] ^ ROW[MESSAGE_W]});
  end

  // Cycle 2
  logic s2_valid;
  logic s2_ack;
  logic [FLIT_W-1:0] s2_flit;
  logic [FLIT_CRC_W-1:0][GROUPS-1:0] s2_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= flit_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_in_valid) begin
      s2_flit <= flit_in;
      s2_partial <= partial;
      s2_ack <= flit_in[FLIT_KIND_LSB +: 4] == FLIT_KIND_ACK;
    end
  end

  // Cycle 3: CRC result, acknowledgments leave here
  logic [FLIT_CRC_W-1:0] syndrome;
  logic crc_good;
  logic s3_valid;
  logic [FLIT_W-1:0] s3_flit;

  for (genvar i = 0; i < FLIT_CRC_W; i++) begin : g_syndrome
    assign syndrome[i] = ^s2_partial[i];
  end

  assign crc_good = syndrome == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      rack_valid <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      s3_valid <= s2_valid && crc_good && !s2_ack;
      rack_valid <= s2_valid && crc_good && s2_ack;
      crc_error <= s2_valid && !crc_good;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_flit <= s2_flit;
    end
  end

  assign rack_conn = s3_flit[FLIT_ACK_CONN_LSB +: CONN_W];
  assign rack_seq = s3_flit[FLIT_ACK_SEQ_LSB +: SEQ_W];

  // Transport, cycles 4 and 5
  logic s4_valid;
  logic s5_valid;
  logic [FLIT_W-1:0] s4_flit;
  logic [FLIT_W-1:0] s5_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_flit <= s3_flit;
    end
    if (s4_valid) begin
      s5_flit <= s4_flit;
    end
  end

  // East output register, cycle 6
  always_ff @(posedge clk) begin
    if (port_rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      flit_data <= s5_flit;
    end
  end

endmodule
