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
     - lane N to deskew
     - lane-clock register that toggles once for every word lost to a full buffer, synchronized in the deskew by ``dbe_sync``
   * - ``flit_in_valid``, ``flit_in[127:0]``
     - deskew to flit stage
     - aligned flit, cycle 1; idle and alignment flits are not passed on while locked
   * - ``link_locked``
     - deskew to control
     - level
   * - ``lock_loss``
     - deskew to control
     - one-cycle pulse
   * - ``link_overflow``
     - deskew to control
     - one-cycle pulse in a cycle in which a lane word was lost to a full elastic buffer or deskew FIFO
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
   * - ``test_enable``
     - top (``scan_en``) to intake, context store
     - level; holds the clock gates of the sequence table and the bank queues open in scan shift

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
   * - ``sweep_last``
     - scanner to merge
     - high in the last sweep cycle, so that ``nack_ready`` rises as the sweep ends
   * - ``bar_ins_valid``, ``bar_ins_conn``
     - intake to merge
     - the same insert as the scanner sees, to set the connection's scan request
   * - ``local_wr_valid``, ``local_wr_conn``, ``local_wr_slot[5:0]``, ``local_wr_lap``
     - merge to scanner
     - local-bitmap write, applied to the register file in this cycle
   * - ``scan_req[127:0]``
     - merge to scanner
     - scan-request vector
   * - ``scan_clear[127:0]``
     - scanner to merge
     - not a register: the connection picked in this cycle, one-hot; a set in the same cycle wins
   * - ``ack_valid``, ``ack_conn``, ``ack_seq``, ``ack_overflow``
     - merge to scanner
     - head of the remote-acknowledgment queue; ``ack_overflow`` (not a register) says an acknowledgment lands on a full queue this cycle, so the head must be taken
   * - ``ack_pop``
     - scanner to merge
     - not a register: the head is taken this cycle
   * - ``push_valid``, ``push_data[63:0]``
     - scanner to completion builder
     - not a register: the completion formatted in cycle 8, from ``ctx_rd_data`` or the barrier entry
   * - ``taken``
     - completion builder to scanner
     - a completion left the port on the last edge, returning its credit
   * - ``lost_valid``, ``lost_conn``, ``lost_seq``
     - scanner to control
     - the completion lost this cycle
   * - ``barrier_used[7:0]``
     - scanner to control
     - entries in use
   * - ``cfg_*``
     - control to and from the register block
     - register read data and write strobes, timed as a synchronous crossing (``cfg_clk`` is ``core_clk`` divided by two)

Context store
-------------

Each of the sixteen banks is one ``fakeram_256x64`` with its own controller. The
controller holds a queue of eight writes, each a 32-bit context with its word
address and half. Only plain writes are stored, because a FUA write or flush
keeps its context in the barrier table. Because the macro has no write mask, a queued write
is applied by a merge: the word is read, every queued write to that word (either
half) is laid over it, and the word is written back. The entries merged leave the
queue together. A write that arrives for a word and half already in the queue
replaces that entry's data, so the queue never holds two entries for one context.

The macro's inputs come straight from flops, and ``ce_in`` is low in every cycle
without an access. A completion read takes the macro ahead of the merge. It
enters the macro's input flops at the end of its request cycle, the macro reads
one cycle later, and the context is chosen in the following cycle and registered
as ``ctx_rd_data``, three cycles after ``ctx_rd_valid``. The read data leaves the
macro 218 ps after the clock (Liberty), and only a half select, the forward
select and a 16-input OR stand between it and that register. Forwarding is
decided in the cycle that the macro reads. It matches word and half against the
queue, and the word alone against a merged word whose write-back is still waiting
for the macro. A read returns every write presented up to and including its own
request cycle.

One merge runs at a time. Its read is issued in a cycle without a completion
read, its data returns two cycles later and is merged straight into the
write-data flops, and the write-back is issued in that cycle, or in the first
later cycle without a completion read. The next merge can start in the cycle
after, so a bank retires one write every three cycles, and each completion read
to the bank delays that by a cycle. A write that misses the merge of its own word
stays queued, and its own merge reads the word only after the write-back.

``bank_ready`` is registered. It counts the entries in use after this cycle plus
the write that the current ``bank_ready`` may still admit, and it is high while
that total is below eight. The intake sends a write only after seeing the bank's
``bank_ready`` high in the cycle before.

Rate
~~~~

A bank that receives a write every cycle and no completion reads holds
j + 1 - floor(j / 3) writes after the write of cycle j (from 0), and it stops
admitting when that reaches seven with one more in flight. It therefore takes ten
writes back to back. Because three more descriptors wait in the intake stages,
the port sees its first stall after 13 or 14 descriptors. In general a bank takes
up to 7 + floor((n - 1 - r) / 3) writes in any n consecutive cycles, where r is
the number of completion reads to it in that time, without ever holding
``desc_ready`` low.

The bank hash decides how lockstep traffic lands. Write v(c) = c[3:0] ^ c[6:4]
for connection c, so slot s of c is in bank s[3:0] ^ v(c). The sixteen values of
v(c) each belong to eight connections. Consecutive writes of one connection go
to sixteen different banks, and connections with different v(c) at the same slot
go to different banks.

One descriptor per cycle is guaranteed for these lockstep patterns, with
completion reads at 0.78 per cycle spread over the banks:

* up to sixteen connections with different v(c), at the same slot and sent in
  turn in any order, for example connections 0 to 15, or 0, 16, ... 112. Each
  bank gets at most one write in sixteen descriptors.
* the eight connections of one v(c), for example 0, 17, 34, ... 119. Each round
  puts eight writes into one bank and the next round moves to the next bank, and
  eight is within the ten that a bank takes back to back.

Beyond these, all 128 connections in lockstep still give each bank eight writes
in 128 descriptors, but the order can place two runs of eight on one bank back to
back where one round ends and the next begins. For example, with the connections
of one v(c) sent together in order of v(c), round 7 ends with v(c) = 15 and round
8 starts with v(c) = 0, and both runs go to bank 8. This happens once in sixteen
rounds, and each time ``desc_ready`` is held low for about twenty cycles. A stream aimed at one bank runs at one
write every three cycles, less one cycle for each completion read to that bank.

.. list-table::
   :header-rows: 1

   * - Pattern (writes only, reads at 0.78 per cycle spread)
     - Descriptors
     - Stall cycles
     - Largest queue
   * - connections 0, 16, ... 112 in lockstep
     - 8,192
     - 0
     - 2
   * - connections 0 to 15 in lockstep
     - 8,192
     - 0
     - 2
   * - all 128 in lockstep, the connections of one v(c) together
     - 16,384
     - 172
     - 8
   * - 128 writes into one bank
     - 128
     - 238
     - 8
