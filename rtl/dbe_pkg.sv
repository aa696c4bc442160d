// Shared sizes, field positions and codes of the engine
package dbe_pkg;

  // Connections and windows
  localparam int CONNECTIONS = 128;
  localparam int CONN_W = 7;
  localparam int SEQ_W = 8;
  localparam int SLOT_W = 6;
  localparam int WINDOW = 64;

  // Context store
  localparam int BANKS = 16;
  localparam int BANK_W = 4;
  localparam int BANK_ADDR_W = 8;
  localparam int CONTEXT_W = 32;
  localparam int BANK_QUEUE_DEPTH = 8;
  localparam int CONTEXT_READ_LATENCY = 3;

  // Barrier table and completion path
  localparam int BARRIER_DEPTH = 64;
  localparam int RACK_QUEUE_DEPTH = 32;
  localparam int CPL_FIFO_DEPTH = 16;

  // Link
  localparam int LANES = 4;
  localparam int LANE_W = 32;
  localparam int FLIT_W = 128;
  localparam int EB_DEPTH = 8;
  localparam int EB_PTR_W = 4;
  localparam int DESKEW_DEPTH = 8;

  // Scan chains: 0 to 7 core, 8 cfg, 9 to 12 lanes 0 to 3
  localparam int SCAN_CHAINS = 13;

  // Descriptor fields
  localparam int DESC_W = 96;
  localparam int DESC_CONTEXT_LSB = 0;
  localparam int DESC_CONN_LSB = 32;
  localparam int DESC_KIND_LSB = 39;

  // Descriptor and completion kinds
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_FUA = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // NAND acknowledgment fields
  localparam int NACK_W = 24;
  localparam int NACK_SEQ_LSB = 0;
  localparam int NACK_CONN_LSB = 8;

  // Completion fields
  localparam int CPL_W = 64;
  localparam int CPL_CONTEXT_LSB = 0;
  localparam int CPL_CONN_LSB = 32;
  localparam int CPL_SEQ_LSB = 39;
  localparam int CPL_KIND_LSB = 47;

  // Flit fields
  localparam int FLIT_KIND_LSB = 124;
  localparam int FLIT_ACK_CONN_LSB = 112;
  localparam int FLIT_ACK_SEQ_LSB = 104;
  localparam int FLIT_CRC_LSB = 0;
  localparam int FLIT_CRC_W = 16;
  localparam logic [3:0] FLIT_KIND_DATA = 4'h1;
  localparam logic [3:0] FLIT_KIND_ACK = 4'h2;

  // CRC-16, x^16 + x^12 + x^5 + 1, over flit bits 127 down to 16, preset to all ones
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // Alignment marker of lane N is MARKER_BASE with N in its low two bits
  localparam logic [31:0] MARKER_BASE = 32'hB5C3_A6F0;

  // Register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h010;
  localparam logic [11:0] REG_LOCK_LOSSES = 12'h014;
  localparam logic [11:0] REG_DISABLED_DISCARDS = 12'h018;
  localparam logic [11:0] REG_NACK_REJECTS = 12'h01C;
  localparam logic [11:0] REG_RACK_REJECTS = 12'h020;
  localparam logic [11:0] REG_LOST_COMPLETIONS = 12'h024;
  localparam logic [11:0] REG_LINK_OVERFLOWS = 12'h028;
  localparam logic [11:0] REG_MALFORMED = 12'h02C;
  localparam logic [11:0] REG_LOST_INFO = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4D44_0100;

  // Error events counted in the core domain, one bit each
  localparam int EVENT_CRC = 0;
  localparam int EVENT_LOCK_LOSS = 1;
  localparam int EVENT_DISABLED_DISCARD = 2;
  localparam int EVENT_NACK_REJECT = 3;
  localparam int EVENT_RACK_REJECT = 4;
  localparam int EVENT_LOST_COMPLETION = 5;
  localparam int EVENT_LINK_OVERFLOW = 6;
  localparam int EVENT_MALFORMED = 7;
  localparam int EVENTS = 8;

endpackage
