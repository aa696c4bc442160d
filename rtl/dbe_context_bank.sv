// Context bank: one SRAM macro with its write queue
//
// A word holds two contexts and the macro has no write mask, so a queued write
// reads its word, merges every write queued for that word and writes the word
// back. One merge runs at a time, and completion reads take the macro ahead of
// it. A read sees queued data through forwarding that matches word and half,
// so it never returns the other half's context.
module dbe_context_bank
  import dbe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic write_valid,
  input  logic [BANK_ADDR_W-1:0] write_address,
  input  logic write_half,
  input  logic [CONTEXT_W-1:0] write_data,
  output logic write_ready,

  input  logic read_valid,
  input  logic [BANK_ADDR_W-1:0] read_address,
  input  logic read_half,
  output logic [CONTEXT_W-1:0] read_data
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int WORD_W = 2 * CONTEXT_W;

  // Queue, at most one entry per word and half
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_half;
  logic [BANK_ADDR_W-1:0] entry_address [DEPTH];
  logic [CONTEXT_W-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;
  logic [INDEX_W:0] occupancy;
  logic [INDEX_W:0] occupancy_next;
  logic [INDEX_W-1:0] serve_pointer;

  // Macro
  logic mem_enable;
  logic mem_write;
  logic [BANK_ADDR_W-1:0] mem_address;
  logic [CONTEXT_W-1:0] mem_write_low;
  logic [CONTEXT_W-1:0] mem_write_high;
  logic [WORD_W-1:0] mem_read_data;
  logic write_data_clk;

  // Merge engine
  logic merge_read;
  logic merge_return;
  logic writeback_pending;
  logic [BANK_ADDR_W-1:0] merge_address;
  logic engine_idle;
  logic start_merge;
  logic issue_writeback;

  // Completion read pipeline
  logic read1_valid;
  logic [BANK_ADDR_W-1:0] read1_address;
  logic read1_half;
  logic read2_valid;
  logic read2_half;
  logic [DEPTH-1:0] read2_entry;
  logic read2_writeback;

  logic [DEPTH-1:0] write_hit;
  logic [DEPTH-1:0] write_match;
  logic [DEPTH-1:0] merge_hit;
  logic [DEPTH-1:0] merge_low;
  logic [DEPTH-1:0] merge_high;
  logic [DEPTH-1:0] forward_hit;
  logic [DEPTH-1:0] free_onehot;
  logic [DEPTH-1:0] upper_valid;
  logic [DEPTH-1:0] pick_onehot;
  logic [INDEX_W-1:0] pick_index;
  logic [BANK_ADDR_W-1:0] pick_address;
  logic [DEPTH-1:0] select_a;
  logic [CONTEXT_W-1:0] queued_a;
  logic [CONTEXT_W-1:0] queued_b;
  logic write_overwrite;
  logic write_allocate;
  logic [CONTEXT_W-1:0] merged_low;
  logic [CONTEXT_W-1:0] merged_high;
  logic writeback_hit;
  logic [1:0] removed;

  dbe_sram_256x64 u_sram (
    .clk(clk),
    .chip_enable(mem_enable),
    .write_enable(mem_write),
    .address(mem_address),
    .write_data({mem_write_high, mem_write_low}),
    .read_data(mem_read_data)
  );

  // Entry compares

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_match[i] = entry_valid[i] && entry_address[i] == write_address && entry_half[i] == write_half;
      merge_hit[i] = entry_valid[i] && entry_address[i] == merge_address;
      forward_hit[i] = entry_valid[i] && entry_address[i] == read1_address && entry_half[i] == read1_half;
    end
  end

  assign merge_low = merge_hit & ~entry_half;
  assign merge_high = merge_hit & entry_half;

  // Two entry selects. A merge returns two cycles after a cycle without a
  // completion read, so it never meets a read in its second stage, and select
  // A serves both.
  assign select_a = read2_valid ? read2_entry : merge_low;

  always_comb begin
    queued_a = '0;
    queued_b = '0;
    pick_address = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queued_a = queued_a | ({CONTEXT_W{select_a[i]}} & entry_data[i]);
      queued_b = queued_b | ({CONTEXT_W{merge_high[i]}} & entry_data[i]);
      pick_address = pick_address | ({BANK_ADDR_W{pick_onehot[i]}} & entry_address[i]);
    end
  end

  // Write placement. A write that meets a queued write to the same word and
  // half replaces its data, unless that entry leaves with the merge this cycle.
  // A write that misses the merge of its word gets an entry of its own, and its
  // own merge reads the word only after the write-back has reached the macro.

  assign write_hit = write_match & ~({DEPTH{merge_return}} & merge_hit);
  assign write_overwrite = write_valid && |write_hit;
  assign write_allocate = write_valid && !(|write_hit);
  assign free_onehot = ~entry_valid & (entry_valid + 1'b1);
  assign entry_load = ({DEPTH{write_allocate}} & free_onehot) | ({DEPTH{write_overwrite}} & write_hit);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (write_allocate && free_onehot[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (merge_return && merge_hit[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    // An overwrite reloads the same word and half
    dbe_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[i] || rst),
      .test_enable(test_enable),
      .gated_clk(entry_clk[i])
    );

    logic [BANK_ADDR_W-1:0] address_q;
    logic half_q;
    logic [CONTEXT_W-1:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      address_q <= write_address;
      half_q <= write_half;
      data_q <= write_data;
    end

    assign entry_address[i] = address_q;
    assign entry_half[i] = half_q;
    assign entry_data[i] = data_q;
  end

  // Occupancy and ready. A write may arrive in the cycle after ready is
  // sampled, so ready also counts the write that the current ready admits.

  assign removed = merge_return ? {1'b0, |merge_low} + {1'b0, |merge_high} : 2'd0;
  assign occupancy_next = occupancy + {{INDEX_W{1'b0}}, write_allocate} - {{(INDEX_W-1){1'b0}}, removed};

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      write_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      write_ready <= occupancy_next + {{INDEX_W{1'b0}}, write_ready} < (INDEX_W+1)'(DEPTH);
    end
  end

  // Round-robin choice of the next entry to merge

  assign upper_valid = entry_valid & ~((DEPTH'(2) << serve_pointer) - 1'b1);
  assign pick_onehot = (|upper_valid) ? (upper_valid & (~upper_valid + 1'b1)) : (entry_valid & (~entry_valid + 1'b1));

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick_onehot[i]) begin
        pick_index = INDEX_W'(i);
      end
    end
  end

  // Merge engine: read the word, merge on its return, write it back

  assign engine_idle = !merge_read && !merge_return && !writeback_pending;
  assign start_merge = engine_idle && |entry_valid && !read_valid;
  assign issue_writeback = (merge_return || writeback_pending) && !read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_read <= 1'b0;
      merge_return <= 1'b0;
      writeback_pending <= 1'b0;
      serve_pointer <= '0;
    end else begin
      merge_read <= start_merge;
      merge_return <= merge_read;
      writeback_pending <= (merge_return || writeback_pending) && read_valid;
      if (start_merge) begin
        serve_pointer <= pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_merge) begin
      merge_address <= pick_address;
    end
  end

  assign merged_low = (|merge_low) ? queued_a : mem_read_data[CONTEXT_W-1:0];
  assign merged_high = (|merge_high) ? queued_b : mem_read_data[WORD_W-1:CONTEXT_W];

  // Macro inputs, completion reads first

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      mem_enable <= read_valid || issue_writeback || start_merge;
      mem_write <= !read_valid && issue_writeback;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      mem_address <= read_address;
    end else if (issue_writeback) begin
      mem_address <= merge_address;
    end else if (start_merge) begin
      mem_address <= pick_address;
    end
  end

  // Merged word, held until the write-back reaches the macro
  dbe_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(merge_return || rst),
    .test_enable(test_enable),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    mem_write_low <= merged_low;
    mem_write_high <= merged_high;
  end

  // Completion reads. Forwarding is decided while the macro reads, from the
  // queue and from a write-back that has not yet reached the macro. The chosen
  // entry and the write data keep their values into the next cycle.

  assign writeback_hit = writeback_pending && merge_address == read1_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read2_entry <= '0;
    end else begin
      read1_valid <= read_valid;
      read2_valid <= read1_valid;
      read2_entry <= forward_hit;
    end
  end

  always_ff @(posedge clk) begin
    read1_address <= read_address;
    read1_half <= read_half;
    read2_half <= read1_half;
    read2_writeback <= writeback_hit && !(|forward_hit);
  end

  // Only the half select and the forward select stand between the macro
  // output and the store's read register
  always_comb begin
    if (!read2_valid) begin
      read_data = '0;
    end else if (|read2_entry) begin
      read_data = queued_a;
    end else if (read2_writeback) begin
      read_data = read2_half ? mem_write_high : mem_write_low;
    end else if (read2_half) begin
      read_data = mem_read_data[WORD_W-1:CONTEXT_W];
    end else begin
      read_data = mem_read_data[CONTEXT_W-1:0];
    end
  end

endmodule
