// Completion FIFO and output skid. The scanner pushes at most one completion per
// cycle and never more than the FIFO, skid and output register can hold, so there
// is no ready on the push side. The FIFO sends into the two-entry output stage
// only while the skid is empty, which keeps cpl_ready off every path but the
// output and skid register enables. An empty FIFO is bypassed, so a completion
// pushed in one cycle leaves cpl_valid in the next.
module dbe_completion_builder
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,

  input  logic push_valid,
  input  logic [CPL_W-1:0] push_data,

  // Completion port
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [CPL_W-1:0] cpl_data,

  // A completion left the port on the last edge
  output logic taken
);

  localparam int PTR_W = $clog2(CPL_FIFO_DEPTH);

  // FIFO
  logic [CPL_W-1:0] fifo_mem [CPL_FIFO_DEPTH];
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W:0] fill;
  logic fifo_empty;
  logic skid_valid;
  logic [CPL_W-1:0] skid_data;
  logic send;
  logic [CPL_W-1:0] send_data;
  logic pop;
  logic push;

  assign fifo_empty = fill == '0;
  assign send = ~skid_valid & (~fifo_empty | push_valid);
  assign send_data = fifo_empty ? push_data : fifo_mem[rd_ptr];
  assign pop = send & ~fifo_empty;
  assign push = push_valid & ~(send & fifo_empty);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_mem[wr_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      fill <= '0;
    end else begin
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      fill <= fill + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  // Output register and skid
  logic out_free;

  assign out_free = ~cpl_valid | cpl_ready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      cpl_valid <= 1'b0;
    end else if (out_free) begin
      cpl_valid <= skid_valid | send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (out_free) begin
      if (skid_valid | send) begin
        cpl_data <= skid_valid ? skid_data : send_data;
      end
      skid_valid <= 1'b0;
    end else if (send) begin
      skid_valid <= 1'b1;
      skid_data <= send_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= cpl_valid & cpl_ready;
    end
  end

endmodule
