Minium-DBE interface
====================

Minium-DBE (``minium_dbe``) tracks every host write of an NVMe-over-fabrics target
through two acknowledgments, a local one from the NAND back end and a remote one
from the peer controller, and returns a completion for each write, FUA write and
flush when the ordering rules below allow it. This document states what is seen
at the ports and in the registers, fully enough to write a testbench from it.
Field positions and codes are also in ``rtl/dbe_pkg.sv``.

Ports
-----

Every port is sampled or driven by a flip-flop next to its pin. Valid/ready
ports follow the usual rule: a transfer happens on a rising edge of the port's
clock at which both valid and ready are high. A source holds valid and data
until the transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 500 MHz, ``core_clk`` divided by two with rising edges aligned
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-interface reset, active low
   * - ``lane_rclk0`` .. ``lane_rclk3``
     - in
     - 1
     -
     - recovered lane clocks, 781.25 MHz, asynchronous to ``core_clk`` and to each other
   * - ``lane0_rst_n`` .. ``lane3_rst_n``
     - in
     - 1
     - async
     - lane resets, active low
   * - ``lane0_data`` .. ``lane3_data``
     - in
     - 32
     - ``lane_rclkN``
     - one lane word per lane clock, no valid bit
   * - ``flit_valid``
     - out
     - 1
     - ``core_clk``
     - a flit is on ``flit_data`` this cycle; there is no ready
   * - ``flit_data``
     - out
     - 128
     - ``core_clk``
     - forwarded flit, unchanged from the link
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - descriptor handshake
   * - ``desc_data``
     - in
     - 96
     - ``core_clk``
     - descriptor
   * - ``nack_valid``, ``nack_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - NAND-acknowledgment handshake
   * - ``nack_data``
     - in
     - 24
     - ``core_clk``
     - NAND acknowledgment
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - completion handshake
   * - ``cpl_data``
     - out
     - 64
     - ``core_clk``
     - completion
   * - ``s_axi_*``
     - 
     - 
     - ``cfg_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data (below)
   * - ``test_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13, 13
     - ``test_clk``
     - scan chains; chains 0 to 7 are core, 8 is cfg, 9 to 12 are lanes 0 to 3

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. The scan ports exist in the RTL
with ``scan_out`` driven low; the chains are stitched in the layout.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - context, returned in the completion
   * - 38:32
     - connection, 0 to 127
   * - 40:39
     - kind: 0 write, 1 FUA write, 2 flush, 3 reserved
   * - 95:41
     - not used by the engine, ignored

A write or FUA write takes the connection's next sequence number, which then
advances by one modulo 256. A flush takes no number. A descriptor of kind 3 is
taken, discarded and counted in ``MALFORMED``.

``desc_ready`` is high when the engine is enabled, not in reset and not sweeping,
and the descriptor in the skid buffer can be accepted. It is held low by a full
window (64 writes between the durable point and the next sequence number of the
descriptor's connection, for a write or FUA write), a full barrier table (for a
flush or FUA write) or a full context-bank queue. A descriptor that waits holds
every later descriptor, whatever its connection.

NAND acknowledgment
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - sequence number
   * - 14:8
     - connection
   * - 23:15
     - not used, ignored

One NAND acknowledgment is taken every cycle that ``nack_ready`` is high.
``nack_ready`` is low only in core reset and during the sweep that follows it.
While the engine is disabled, acknowledgments are taken, discarded and counted in
``DISABLED_DISCARDS``. An acknowledgment whose sequence number is not inside the
connection's window (from the durable point up to, not including, the next
sequence number) is discarded and counted in ``NACK_REJECTS``. A repeated
acknowledgment inside the window changes nothing. A write enters its window three
core cycles after its descriptor's handshake (skid buffer, lookup and stamp), or
later when it waits behind a full window or a full table, so an
acknowledgment of it must not reach either port earlier than that; one that does is
outside the window and is rejected. The back end and the peer both answer far later
in practice.

Completion
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - context of the write, FUA write or flush
   * - 38:32
     - connection
   * - 46:39
     - sequence number of the write or FUA write; for a flush, the connection's next sequence number when it was taken (its position)
   * - 48:47
     - kind: 0 write, 1 FUA write, 2 flush
   * - 63:49
     - zero

Completion rules, per connection:

* A write completes once its remote acknowledgment has been taken. Its local
  acknowledgment is not needed.
* A FUA write completes once it and every older write of its connection hold
  both acknowledgments.
* A flush completes once every write taken before it on its connection holds
  both acknowledgments. A flush on a connection with nothing outstanding
  completes without any acknowledgment.
* Every write, FUA write and flush completes exactly once, unless a plain
  write's completion is lost under the stall rule below.
* A barrier completion (FUA or flush) leaves after the completion of every plain
  write that it covers and whose remote acknowledgment has been taken.
* Apart from these rules the order is free: completions of different
  connections may leave in any order, and the plain completions of one
  connection leave in the order their remote acknowledgments were taken.

Durable point
-------------

Each connection has a durable point D, the oldest sequence number that does not
yet hold both acknowledgments, or the next sequence number when all do. Sequence
numbers are compared modulo 256 within the window: s is older than t when
(t - s) mod 256 is between 1 and 64. A barrier at position p is released when
(D - p) mod 256 < 128, that is when D has reached or passed p.

Lane framing
------------

Each lane carries 32-bit words, one per lane clock. Word k of lane N is bits
32N+31 to 32N of flit k, so lane 0 carries bits 31:0 and lane 3 bits 127:96. The
lane clocks share the peer's frequency, within 100 ppm of 781.25 MHz, and each
has its own phase and jitter. The lanes can be skewed against each other by up
to DESKEW_DEPTH words (8 words, 10.24 ns).

.. list-table::
   :header-rows: 1

   * - Flit
     - Recognized by
     - Action
   * - idle
     - all 128 bits zero
     - dropped
   * - alignment
     - every lane word equal to its marker, ``32'hB5C3A6F0 | N`` on lane N
     - dropped, used for alignment
   * - acknowledgment
     - bits 127:124 = 4'h2 and a good CRC
     - remote acknowledgment of connection bits 118:112, sequence number bits 111:104; not forwarded
   * - any other
     - good CRC
     - forwarded unchanged on ``flit_data``
   * - bad CRC
     - CRC mismatch on a flit that is not idle or alignment
     - dropped and counted in ``CRC_ERRORS``

The CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1 (0x1021), preset to
0xFFFF, not reflected and not inverted, shifted in over flit bits 127 down to
16, most significant bit first. Bits 15:0 hold it. The peer sends an alignment
flit every few hundred flits. Data flits use kind 4'h1 in bits 127:124; kind
4'hB is never sent in a data flit, so an alignment flit never equals one.

Alignment. Out of lock, each lane is searched for its marker. When all four
lanes have shown their marker within DESKEW_DEPTH words of each other, the deskew
aligns them and waits for a second alignment flit. If that one arrives aligned,
the link is locked and flits are forwarded from the next flit on. While locked,
a marker on fewer than four lanes of one flit is payload and is ignored. The lock
is dropped, and counted in ``LOCK_LOSSES``, only when every lane has shown its
marker within the last DESKEW_DEPTH flits and no flit in that span had all four,
or when a lane's deskew FIFO overruns, which means the lanes have slipped by more
than the FIFO holds.

Flit latency. A forwarded flit leaves ``flit_valid`` exactly 6 core cycles after
the elastic-buffer read of its last-arriving lane word, whatever the skew.

Acknowledgment latency. Without contention, a completion released by a remote
acknowledgment leaves ``cpl_valid`` 9 core cycles after the CRC check of the
acknowledgment flit.

Stall rule
----------

The flit path cannot stall, so remote acknowledgments that cannot complete while
``cpl_ready`` is low wait in a 32-entry queue, and completions in a 16-entry FIFO.
Remote acknowledgments are applied in the order they were taken. Let the backlog
B be the number of completions owed (remote acknowledgments of plain writes, and
released barriers) minus the completions taken at the port, plus every other
remote acknowledgment taken (of a FUA write, repeated, or outside its window)
until a completion of a plain write acknowledged after it has been taken. While
B stays at or below 48, no completion is lost, however the stalls are spread.
When an acknowledgment arrives with the queue full, the oldest acknowledgment in
the queue is applied at once (its remote bit is written and the durable point
advances) and the new one joins the queue. Without a completion credit free for
it (Barrier completion order), the plain completion of the one applied is lost,
counted in ``LOST_COMPLETIONS`` and recorded in ``LOST_INFO``.
Barrier completions are never lost; they wait in the barrier table. A released
barrier takes the next free FIFO slot ahead of queued remote acknowledgments.

Barrier completion order
------------------------

A barrier is released by the first scan of its connection after the durable
point has reached its position. The scanner picks the head of the
remote-acknowledgment queue whenever a completion credit is free for it, and
scans a requested connection only in a cycle without such a pick. A flush on a
connection with nothing outstanding is therefore released 10 cycles after its
handshake at the earliest, and without contention its completion is taken 16
cycles after the handshake. While ``cpl_ready`` is low no credit is returned,
so the queue head can only take credits that were already free, and the scan
waits at most two cycles for each of them. Such a flush is then released within
43 cycles of its handshake (10 + 2 x 16 + 1).

Every completion holds one of 16 completion credits from the cycle it is picked,
or drained for a barrier, until it is taken at the port. Released barriers wait
in the barrier table and are drained into the completion pipe, one a cycle, in
turn by table entry from the entry after the one last drained. The order is
therefore not by age, but no entry can pass a waiting barrier twice. A barrier
is drained in a cycle in which a credit is free and no plain completion enters
the pipe.

While a released barrier waits, the scanner stops picking the queue head. An
acknowledgment that lands on the full queue still makes the head be applied at
once (stall rule). If a credit is free for it beyond one left for the barrier,
the applied acknowledgment keeps its completion, which is needed for the stall
rule to lose nothing while B stays at or below 48. That completion enters the
pipe two cycles later and goes ahead of a drain in the same cycle. A released
barrier is ahead only of the acknowledgments still in the queue.

The completions that leave between a barrier's release and its own completion
are of three kinds:

* those holding a credit at the release, at most 16,
* other released barriers, each table entry at most once, so at most 63,
* plain completions of acknowledgments applied at once on a full queue while
  the barrier waits, at most one for each acknowledgment flit received in that
  time.

Only the last kind depends on the traffic. With no other barrier waiting and no
acknowledgment landing on a full queue, at most 16 other completions leave
first.

In cycles, the barrier enters the completion pipe in the first cycle in which
it is next in turn, after at most 63 other drains, with a credit free and no
plain completion entering the pipe. It can be taken 5 cycles later at the
earliest, behind the completions that entered before it. In a cycle with a free
credit, either a barrier is drained or a plain completion enters. Each of those
completions comes from an acknowledgment applied two cycles earlier, and the
link carries at most one acknowledgment per flit, a flit per lane word of 1.28
ns, which is at most 0.78 per core cycle. Over a wait of W cycles at most
0.78 W + 2 of them enter (two flits for the phase of the lanes). While
``cpl_ready`` stays high, a credit is free in every cycle after the first take,
so the 64 drains are done and the barrier enters the pipe within about 300
cycles (66 / 0.22). Otherwise the count in cycles depends on ``cpl_ready``,
because credits return only as completions are taken, and while it stays low
the barrier waits without bound.

If no other barrier waits, a flush released while ``cpl_ready`` is low and all
16 credits are held by completions in the FIFO gets the first credit returned,
since an applied acknowledgment would need two. It leaves after at most 16
other completions and on the 17th edge of ``core_clk`` with ``cpl_ready`` high
at the latest.

As an example, in the workload run at seed 7, where ``cpl_ready`` stays high, a
flush on connection 119 released in cycle 6369 was taken in cycle 6607. It was
passed by 7 completions holding a credit, 51 barriers and 179 completions of
acknowledgments applied on the full queue, which is 0.75 per cycle of its wait.
Over the runs of the verification document at seeds 1 to 8 the largest counts
were 16, 58 and 179.

Registers
---------

The registers are reached over AXI4-Lite on ``cfg_clk``. Addresses are byte
addresses of 32-bit registers; address bits 1:0 are ignored. Reads of unlisted
addresses return zero, and writes to them or to read-only registers are ignored,
all with response OKAY. Counters are 32 bits, saturate at all ones and are
cleared by a core reset or by CONTROL.CLEAR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D440100
   * - 0x004
     - ``CONTROL``
     - W1S, W1
     - bit 0 ENABLE: writing 1 sets it, writing 0 has no effect, and only a core reset clears it. Bit 1 CLEAR: writing 1 clears every counter and ``LOST_INFO``; reads 0. Both need byte strobe 0.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 enable, bit 1 sweeping, bit 2 link locked, bits 15:8 barrier-table entries in use, bits 23:16 highest entries in use since the last clear
   * - 0x010
     - ``CRC_ERRORS``
     - RO
     - flits dropped for a bad CRC
   * - 0x014
     - ``LOCK_LOSSES``
     - RO
     - times the link lock was dropped
   * - 0x018
     - ``DISABLED_DISCARDS``
     - RO
     - NAND acknowledgments and acknowledgment flits discarded while disabled (both in one cycle count two)
   * - 0x01C
     - ``NACK_REJECTS``
     - RO
     - NAND acknowledgments outside their window
   * - 0x020
     - ``RACK_REJECTS``
     - RO
     - remote acknowledgments outside their window or repeated
   * - 0x024
     - ``LOST_COMPLETIONS``
     - RO
     - plain completions lost under the stall rule
   * - 0x028
     - ``LINK_OVERFLOWS``
     - RO
     - words lost to a full elastic buffer or deskew FIFO (losses on several lanes in the same core cycle count once)
   * - 0x02C
     - ``MALFORMED``
     - RO
     - descriptors of kind 3
   * - 0x030
     - ``LOST_INFO``
     - RO
     - bit 31 valid, bits 14:8 connection, bits 7:0 sequence number of the first lost completion since the last clear

The enable bit, counters and ``LOST_INFO`` are core-domain registers. The
register interface holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
low while the core is in reset or sweeping. An access already taken when a core
reset begins is answered with SLVERR and has no effect. The core reset reaches
the register interface through its synchronizer about two core cycles late, so
an access is decided one ``cfg_clk`` cycle after it executes: its response
valid rises on the second ``cfg_clk`` edge after the handshake of its address
(a read) or of its later half (a write). A core reset
whose pin falls before the access executes is always seen; one that falls
later may find the access complete, and then clears its effect with the rest of
the core.

Resets
------

Each reset is asserted and released on edges of its own clock through a
synchronizer, and every clock named for a reset must run while it is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, with every lane clock running
     - the core domain and the write side of every elastic buffer; the enable bit, counters and ``LOST_INFO``
   * - ``laneN_rst_n``
     - 16 ``lane_rclkN`` cycles, with ``core_clk`` running
     - lane N's receiver and elastic buffer, both sides, and the deskew, so the link realigns
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - the AXI4-Lite interface; the engine keeps running

After a core reset the engine sweeps its bitmaps and pointers, which takes 128
cycles, and then stays disabled until software sets ENABLE. While disabled,
``desc_ready`` is low, and NAND acknowledgments and acknowledgment flits are
taken, discarded and counted. Software sets ENABLE only after quiescing the back
end and the peer, so that no acknowledgment from before the reset remains. The
ready and valid outputs of each port fall one cycle before the logic behind them
enters reset and rise no earlier than it leaves, so no port takes a transfer
while that logic is in reset. A lane reset alone drops the lock; flits already
past the deskew still leave. A lane takes words until its reset acts, on the
third edge of its clock after the pin falls, and the reset reaches the deskew
through a core-clock synchronizer. The word on the pins as a lane reset asserts
can therefore still complete a flit, which is checked like any other. A word
there that belongs to no flit is either dropped with the reset or counted once
in ``CRC_ERRORS``, depending on the phase of the lane clock.
