`timescale 1ns/1ps
// Flit and join latencies in core cycles, measured inside minium_dbe under the sign-off testbench
module latency_probe;

  import dbe_pkg::*;

  localparam int ISOLATION_CYCLES = 10;

  minium_dbe_tb bench ();

  typedef struct {
    longint cycle;
    logic [LANE_W-1:0] word;
  } lane_entry_t;

  typedef struct {
    longint last_lane_cycle;
    logic [FLIT_W-1:0] flit;
  } flit_entry_t;

  typedef struct {
    longint cycle;
    bit isolated;
    bit local_first;
  } rack_entry_t;

  longint cycle = 0;
  int tracking_errors = 0;
  string first_error = "";

  function automatic void tracking_error(string text);
    tracking_errors++;
    if (first_error == "") first_error = $sformatf("cycle %0d: %s", cycle, text);
  endfunction

  // Flit path
  lane_entry_t lane_queue [LANES][$];
  flit_entry_t east_queue [$];
  int flit_samples = 0;
  int flit_min = 0;
  int flit_max = 0;
  int flits_not_east = 0;

  function automatic void track_flits();
    lane_entry_t popped;
    flit_entry_t entry;
    longint last;
    int latency;

    // East output
    if (bench.dut.flit_valid && !bench.dut.core_rst) begin
      while (east_queue.size() > 0 && east_queue[0].flit != bench.dut.flit_data) begin
        void'(east_queue.pop_front());
        flits_not_east++;
      end
      if (east_queue.size() == 0) begin
        tracking_error($sformatf("flit %h left flit_valid but was never forwarded by the deskew", bench.dut.flit_data));
      end else begin
        latency = int'(cycle - east_queue[0].last_lane_cycle);
        if (flit_samples == 0 || latency < flit_min) flit_min = latency;
        if (flit_samples == 0 || latency > flit_max) flit_max = latency;
        flit_samples++;
        void'(east_queue.pop_front());
      end
    end

    // Deskew FIFOs
    if (bench.dut.u_deskew.rst) begin
      foreach (lane_queue[lane]) lane_queue[lane].delete();
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (bench.dut.u_deskew.accept[lane]) begin
          lane_queue[lane].push_back('{cycle: cycle, word: bench.dut.u_deskew.lane_word[lane]});
        end
      end

      if (bench.dut.u_deskew.pop) begin
        last = -1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_queue[lane].size() == 0) begin
            tracking_error($sformatf("deskew popped with no word queued on lane %0d", lane));
            popped = '{cycle: cycle, word: '0};
          end else begin
            popped = lane_queue[lane].pop_front();
          end
          if (popped.word != bench.dut.u_deskew.head_word[lane]) begin
            tracking_error($sformatf("lane %0d head %h, expected %h", lane, bench.dut.u_deskew.head_word[lane], popped.word));
          end
          if (popped.cycle > last) last = popped.cycle;
        end

        // Acknowledgment flits leave from the CRC stage, never east
        entry.last_lane_cycle = last;
        entry.flit = bench.dut.u_deskew.head_word;
        if (bench.dut.u_deskew.forward && entry.flit[FLIT_KIND_LSB +: 4] != FLIT_KIND_ACK) begin
          east_queue.push_back(entry);
        end
      end

      // A flush or a searching overrun resets the FIFO pointers, and the words go with them
      if (bench.dut.u_deskew.flush) begin
        foreach (lane_queue[lane]) lane_queue[lane].delete();
      end else if (bench.dut.u_deskew.searching) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (bench.dut.u_deskew.overrun[lane]) lane_queue[lane].delete();
        end
      end
    end

    if (bench.dut.core_rst) east_queue.delete();
  endfunction

  // Join path
  rack_entry_t rack_by_key [logic [CONN_W+SEQ_W-1:0]][$];
  // Cycle of the latest NAND acknowledgment of each write. A completion only
  // measures the join when its local acknowledgment was taken well before the
  // remote one, and the remote one finds the acknowledgment queue empty;
  // otherwise it waits for the back end or for other acknowledgments.
  longint nack_by_key [logic [CONN_W+SEQ_W-1:0]];
  longint last_rack_cycle = -1000;
  longint last_busy_cycle = -1;
  bit cpl_held = 0;
  int join_histogram [int];
  int join_samples = 0;
  int join_min = 0;
  int join_max = 0;
  int quiet_samples = 0;
  int quiet_min = 0;
  int quiet_max = 0;
  int completions_unmatched = 0;

  function automatic void track_joins();
    logic [CONN_W+SEQ_W-1:0] key;
    rack_entry_t rack;
    int latency;

    if (bench.dut.core_rst) begin
      rack_by_key.delete();
      nack_by_key.delete();
      cpl_held = 0;
    end else begin
      // A completion is counted in the first cycle it is offered. We take the
      // latest acknowledgment of its write, because the testbench also sends
      // out-of-window acknowledgments ahead of the sequence they name.
      if (bench.dut.cpl_valid && !cpl_held && bench.dut.cpl_data[CPL_KIND_LSB +: 2] == KIND_WRITE) begin
        key = {bench.dut.cpl_data[CPL_CONN_LSB +: CONN_W], bench.dut.cpl_data[CPL_SEQ_LSB +: SEQ_W]};
        if (!rack_by_key.exists(key) || rack_by_key[key].size() == 0) begin
          completions_unmatched++;
        end else begin
          rack = rack_by_key[key][$];
          rack_by_key.delete(key);
          latency = int'(cycle - rack.cycle);
          if (!join_histogram.exists(latency)) join_histogram[latency] = 0;
          join_histogram[latency]++;
          if (join_samples == 0 || latency < join_min) join_min = latency;
          if (join_samples == 0 || latency > join_max) join_max = latency;
          join_samples++;
          if (rack.isolated && rack.local_first && last_busy_cycle < rack.cycle) begin
            if (quiet_samples == 0 || latency < quiet_min) quiet_min = latency;
            if (quiet_samples == 0 || latency > quiet_max) quiet_max = latency;
            quiet_samples++;
          end
        end
      end
      cpl_held = bench.dut.cpl_valid && !bench.dut.cpl_ready;

      if (bench.dut.nack_valid && bench.dut.nack_ready) begin
        key = {bench.dut.nack_data[NACK_CONN_LSB +: CONN_W], bench.dut.nack_data[NACK_SEQ_LSB +: SEQ_W]};
        nack_by_key[key] = cycle;
      end

      if (bench.dut.u_flit.rack_valid) begin
        key = {bench.dut.u_flit.rack_conn, bench.dut.u_flit.rack_seq};
        rack_by_key[key].push_back('{cycle: cycle, isolated: cycle - last_rack_cycle > ISOLATION_CYCLES,
                                     local_first: nack_by_key.exists(key) && cycle - nack_by_key[key] > ISOLATION_CYCLES
                                                  && !bench.dut.ack_valid});
        last_rack_cycle = cycle;
      end
    end

    if (!bench.dut.cpl_ready || bench.dut.u_completion.fill != 0) last_busy_cycle = cycle;
  endfunction

  // Sampled between edges, so a value seen at cycle N is the one held through that cycle
  always @(negedge bench.core_clk) begin
    track_flits();
    track_joins();
    cycle++;
  end

  // Results, after the testbench's own $finish
  final begin
    string histogram;
    histogram = "";
    foreach (join_histogram[latency]) histogram = {histogram, $sformatf(" %0d:%0d", latency, join_histogram[latency])};
    $display("latency probe results");
    $display("latency probe: flit latency %0d to %0d cycles over %0d flits, %0d forwarded flits not sent east",
             flit_min, flit_max, flit_samples, flits_not_east);
    $display("latency probe: without contention means an isolated remote acknowledgment that finds the acknowledgment queue empty and whose local one was taken over %0d cycles before it, with cpl_ready high and the completion queue empty until the completion",
             ISOLATION_CYCLES);
    $display("latency probe: join latency without contention %0d to %0d cycles over %0d completions",
             quiet_min, quiet_max, quiet_samples);
    $display("latency probe: join latency overall %0d to %0d cycles over %0d completions, %0d plain completions without an acknowledgment flit",
             join_min, join_max, join_samples, completions_unmatched);
    $display("latency probe: join histogram%s", histogram);
    $display("latency probe: %0d tracking errors%s", tracking_errors, first_error == "" ? "" : {", first at ", first_error});
    if (flit_samples > 0) $display("FIGURE flit_latency_cycles %0d", flit_max);
    if (quiet_samples > 0) $display("FIGURE join_latency_cycles %0d", quiet_max);
  end

endmodule
