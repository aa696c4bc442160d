Unit boundaries
===============

The engine is split into the units below, one module each at the top of its
subtree, all instantiated by ``minium_dbe``. Signals between units are listed
here so that each unit can be built and tested on its own. Every unit output in
this table is a register output unless it says otherwise. ``rst`` is the unit's
synchronous logic reset and ``port_rst`` the early port reset of the same domain
(see the reset synchronizer, ``dbe_reset_sync``). Sizes come from ``dbe_pkg``.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
   * - ``u_lane0`` .. ``u_lane3``
     - ``dbe_lane_rx``: input register, elastic-buffer write side, Gray write pointer, read-pointer synchronizer
     - ``lane_rclkN``
   * - ``u_eb_read0`` .. ``u_eb_read3``
     - ``dbe_eb_read``: write-pointer synchronizer, Gray read pointer, read register
     - ``core_clk``
   * - ``u_deskew``
     - ``dbe_deskew``
     - ``core_clk``
   * - ``u_flit``
     - ``dbe_flit_stage``: CRC check, decode, two transport stages, east output register
     - ``core_clk``
   * - ``u_intake``
     - ``dbe_intake``: descriptor skid buffer, next sequence numbers, window check, barrier insert
     - ``core_clk``
   * - ``u_context``
     - ``dbe_context_store``: sixteen ``dbe_context_bank``, each with a ``dbe_sram_256x64``
     - ``core_clk``
   * - ``u_merge``
     - ``dbe_ack_merge``: NAND skid, range check, local-bitmap write, remote-acknowledgment queue, scan requests
     - ``core_clk``
   * - ``u_scanner``
     - ``dbe_retire_scanner``: scan pipeline, durable points, ``dbe_barrier_table``, three ``dbe_regfile_128x64``, sweep
     - ``core_clk``
   * - ``u_completion``
     - ``dbe_completion_builder``: completion FIFO and output skid
     - ``core_clk``
   * - ``u_regs``
     - ``dbe_regs``: AXI4-Lite slave
     - ``cfg_clk``
   * - ``u_control``
     - ``dbe_control``: enable bit, counters, ``LOST_INFO``, status
     - ``core_clk``

Wrappers: ``dbe_sync`` (two-flop synchronizer), ``dbe_reset_sync``,
``dbe_clock_gate`` (kit clock gate with test enable), ``dbe_clock_mux`` (root
select of ``test_clk`` in scan shift), ``dbe_sram_256x64`` (around
``fakeram_256x64``) and ``dbe_regfile_128x64`` (around ``fakeregfile_128x64``).

Link
----

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``eb_wr_gray[3:0]``
     - lane N to read side N
     - Gray write pointer, lane clock register, synchronized by ``dbe_sync`` per bit
   * - ``eb_rd_gray[3:0]``
     - read side N to lane N
     - Gray read pointer, core register, synchronized by ``dbe_sync`` per bit
   * - ``eb_storage``
     - lane N to read side N
     - the eight 32-bit words of the elastic buffer, written on the lane clock and read through a mux selected by the core-side read pointer after the write pointer has been synchronized
   * - ``lane_word_valid``, ``lane_word[31:0]``
     - read side N to deskew
     - elastic-buffer read register (cycle 0 of the flit path)
   * - ``lane_overflow``
     - lane N (synchronized into core), deskew
     - one pulse per word lost to a full buffer
   * - ``flit_in_valid``, ``flit_in[127:0]``
     - deskew to flit stage
     - aligned flit, cycle 1; idle and alignment flits are not passed on while locked
   * - ``link_locked``
     - deskew to control
     - level
   * - ``lock_loss``
     - deskew to control
     - one-cycle pulse
   * - ``rack_valid``, ``rack_conn[6:0]``, ``rack_seq[7:0]``
     - flit stage to merge
     - remote acknowledgment from a good acknowledgment flit, cycle 0 of the join (the CRC-check register)
   * - ``crc_error``
     - flit stage to control
     - one-cycle pulse

Intake and context store
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``next_seqs[128*8-1:0]``
     - intake to merge, scanner
     - next sequence number of every connection, connection c in bits 8c+7:8c
   * - ``durable_points[128*8-1:0]``
     - scanner to intake, merge
     - durable point of every connection
   * - ``ctx_wr_valid``, ``ctx_wr_conn``, ``ctx_wr_slot[5:0]``, ``ctx_wr_data[31:0]``
     - intake to context store
     - context of a write taken this cycle; the intake sends it only when ``bank_ready`` of its bank is high
   * - ``bank_ready[15:0]``
     - context store to intake
     - the bank's write queue can take one more write next cycle
   * - ``ctx_rd_valid``, ``ctx_rd_conn``, ``ctx_rd_slot[5:0]``
     - scanner to context store
     - completion read, at most one per cycle, never refused
   * - ``ctx_rd_data[31:0]``
     - context store to scanner
     - exactly 3 cycles after ``ctx_rd_valid``, including any queued write to the same word and half
   * - ``bar_ins_valid``, ``bar_ins_conn``, ``bar_ins_position[7:0]``, ``bar_ins_fua``, ``bar_ins_context[31:0]``
     - intake to scanner
     - a flush (position = next sequence number) or FUA write (position = its own number plus one) taken this cycle
   * - ``bar_ready``
     - scanner to intake
     - the barrier table has a free entry for an insert next cycle
   * - ``malformed``
     - intake to control
     - one-cycle pulse

Bank hash. The context of slot s of connection c is in bank
``s[3:0] ^ c[3:0] ^ {1'b0, c[6:4]}``, at address ``{c, s[4]}``, in the half
``s[5]`` (bits 63:32 when 1). Consecutive slots of one connection fall in
different banks.

Join and control
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``enable``
     - control to intake, merge, scanner
     - level, register
   * - ``sweeping``
     - scanner to intake, merge, control
     - high from core reset until the 128-word sweep ends
   * - ``events[7:0]``, ``discard_count[1:0]``
     - units to control
     - one-cycle pulses by ``EVENT_*`` index; ``discard_count`` gives 0 to 2 disabled discards in the cycle
   * - ``lost_valid``, ``lost_conn``, ``lost_seq``
     - scanner to control
     - the completion lost this cycle
   * - ``barrier_used[7:0]``
     - scanner to control
     - entries in use
   * - ``cfg_*``
     - control to and from the register block
     - register read data and write strobes, timed as a synchronous crossing (``cfg_clk`` is ``core_clk`` divided by two)
