// AXI4-Lite slave on cfg_clk, one write and one read outstanding. The registers
// themselves live in dbe_control on core_clk; we send it one-cycle write strobes
// and a read index and take its registered read data a cycle later. While the
// core is in reset or sweeping the readies stay low, and an access that the core
// reset catches is answered with SLVERR and sends no strobe. The core reset
// reaches us through its synchronizer about two core cycles late, so every
// access waits one more cfg cycle after it executes before it is decided: a
// core reset whose pin falls before the access executes is then always seen.
module dbe_regs
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,

  // Address bits 1:0 are ignored
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  // Only bits 1:0 of CONTROL are writable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // Core domain, timed as a synchronous crossing
  input  logic core_busy,
  output logic cfg_set_enable,
  output logic cfg_clear,
  output logic [3:0] cfg_rd_index,
  input  logic [31:0] cfg_rd_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Write address and data holding
  logic aw_take;
  logic w_take;
  logic aw_full;
  logic w_full;
  logic aw_control;
  logic w_set_enable;
  logic w_clear;
  logic write_caught;
  logic write_execute;
  logic write_decide;
  logic write_ok;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign write_execute = aw_full & w_full;
  assign write_ok = ~write_caught & ~core_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      aw_control <= 1'b0;
    end else if (aw_take) begin
      aw_full <= 1'b1;
      aw_control <= s_axi_awaddr[11:2] == REG_CONTROL[11:2];
    end else if (write_execute) begin
      aw_full <= 1'b0;
    end
  end

  // Both CONTROL bits sit in byte lane 0
  always_ff @(posedge clk) begin
    if (rst) begin
      w_full <= 1'b0;
      w_set_enable <= 1'b0;
      w_clear <= 1'b0;
    end else if (w_take) begin
      w_full <= 1'b1;
      w_set_enable <= s_axi_wstrb[0] & s_axi_wdata[0];
      w_clear <= s_axi_wstrb[0] & s_axi_wdata[1];
    end else if (write_execute) begin
      w_full <= 1'b0;
    end
  end

  // The write is decided one cycle after both halves are held
  always_ff @(posedge clk) begin
    if (rst) begin
      write_decide <= 1'b0;
    end else begin
      write_decide <= write_execute;
    end
  end

  // A write half taken when the core reset begins is failed when decided
  always_ff @(posedge clk) begin
    if (rst || write_decide) begin
      write_caught <= 1'b0;
    end else if (core_busy && (aw_full || w_full || aw_take || w_take || write_execute)) begin
      write_caught <= 1'b1;
    end
  end

  // Write strobes, only for a write that no core reset caught
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_set_enable <= 1'b0;
      cfg_clear <= 1'b0;
    end else begin
      cfg_set_enable <= write_decide & write_ok & aw_control & w_set_enable;
      cfg_clear <= write_decide & write_ok & aw_control & w_clear;
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (port_rst) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_decide) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (write_decide) begin
      s_axi_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Write readies, low until the response is taken
  logic aw_busy_next;
  logic w_busy_next;
  logic b_pending_next;

  assign b_pending_next = write_execute | write_decide | (s_axi_bvalid & ~s_axi_bready);
  assign aw_busy_next = (aw_full | aw_take) & ~write_execute;
  assign w_busy_next = (w_full | w_take) & ~write_execute;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      s_axi_awready <= ~core_busy & ~aw_busy_next & ~b_pending_next;
      s_axi_wready <= ~core_busy & ~w_busy_next & ~b_pending_next;
    end
  end

  // Read address, decoded to a word index (3 reads as zero)
  logic ar_take;
  logic read_wait;
  logic read_caught;
  logic read_ok;

  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign read_ok = ~read_caught & ~core_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rd_index <= '0;
    end else if (ar_take) begin
      cfg_rd_index <= s_axi_araddr[11:6] == '0 ? s_axi_araddr[5:2] : 4'd3;
    end
  end

  // The read waits two cycles: one for the core-side mux, one so that a core
  // reset that begins before the data is taken shows on core_busy
  logic read_decide;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait <= 1'b0;
      read_decide <= 1'b0;
    end else begin
      read_wait <= ar_take;
      read_decide <= read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || read_decide) begin
      read_caught <= 1'b0;
    end else if (core_busy && (ar_take || read_wait)) begin
      read_caught <= 1'b1;
    end
  end

  // Read response, two cycles after the index for the core-side mux
  always_ff @(posedge clk) begin
    if (port_rst) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_decide) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_decide) begin
      s_axi_rdata <= read_ok ? cfg_rd_data : '0;
      s_axi_rresp <= read_ok ? RESP_OKAY : RESP_SLVERR;
    end
  end

  logic r_pending_next;

  assign r_pending_next = ar_take | read_wait | read_decide | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= ~core_busy & ~r_pending_next;
    end
  end

endmodule
