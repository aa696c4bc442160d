Minium-DBE specification
========================

Minium-DBE is the replicated-write durability barrier engine of an NVMe-over-fabrics
storage target adapter. Every host write gets a per-connection sequence number at
intake and later two acknowledgments: a local one from the NAND back end, and a
remote one from the peer controller, which mirrors the write and answers inside a
flit on a four-lane cross-link. A plain write completes on its remote
acknowledgment. A flush completes once every older write of its connection holds
both acknowledgments, and a FUA write once it and every older write do. The
engine is one flat level, ``minium_dbe``, in ASAP7 at a 1.0 GHz core clock, with
about 75,000 cells and 19 SRAM macros.

What is seen at the ports and registers is in the interface document, the signals
between units in the unit boundaries document, and the ordering protocol and its
model checking in the protocol document. This document holds the plan: clocks,
resets, pipelines, memories, the derived sizes and the floorplan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 1.000 ns
     - adapter PLL
   * - ``cfg_clk``
     - 2.000 ns
     - ``core_clk`` divided by two outside the block, rising edges aligned at the pins; paths to and from ``core_clk`` are timed
   * - ``lane_rclk0`` .. ``lane_rclk3``
     - 1.280 ns
     - recovered by the PHY from the peer's reference; one common frequency within 100 ppm of ours, each with its own phase and jitter; asynchronous to ``core_clk`` and to each other
   * - ``test_clk``
     - 10.0 ns
     - scan shift only

Because ``core_clk`` is faster than any lane clock (1.0 against 1.28 ns, far more
than 100 ppm apart), the reader of each elastic buffer keeps up with its writer
and no word is dropped for rate. In the functional mode ``func``, ``test_mode``
and ``scan_en`` are 0. In the scan shift mode ``shift`` both are 1, and a clock
select at the root of each of the six domains (``dbe_clock_mux``) passes
``test_clk``, so every domain shifts at 100 MHz. Scan chains stay inside one
domain: chains 0 to 7 are core, 8 is cfg, and 9 to 12 belong to lanes 0 to 3.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Scheme
   * - lane N to core
     - Gray write pointer (4 bits)
     - two-flop synchronizer per bit, bus delay at most 800 ps and 150 ps of spread
   * - core to lane N
     - Gray read pointer (4 bits)
     - as above
   * - lane N to core
     - elastic-buffer words
     - read only after the synchronized write pointer shows them, so they are stable for at least two core cycles when sampled
   * - lane N to core
     - overflow indication
     - toggle through a two-flop synchronizer
   * - any pin to its domain
     - resets
     - ``dbe_reset_sync``, three flops
   * - cfg to core and back
     - register accesses
     - synchronous, timed at one core period

Eight Gray buses leave the four lane regions, and each must arrive within 800 ps
with less than 150 ps between its bits, so the lane regions, the first
synchronizer stages and the read side sit together at the west edge.

Resets
------

Each domain has its own active-low reset pin, sampled by ``dbe_reset_sync`` on its
own clock. The synchronizer gives two outputs: a logic reset, which every other
flop of the domain uses as a synchronous reset, and an early port reset, which
rises one cycle earlier and falls with the logic reset. Ready and valid outputs
of the ports are reset from the early one, so no port accepts a transfer while the
logic behind it is in reset. Because every flop is reset synchronously, every one
of them can become a scan flop. Clock gates are enabled while their domain is in
reset.

The reset lengths and what each reset alone clears are given in the interface
document. Their lengths are set by what they must clear: the core reset needs
three cycles for its synchronizer, three lane cycles for its copy in each lane
domain and three more core cycles for the read sides to see that copy release,
plus the deepest pipeline, the 9-cycle join. Thirty-two core cycles cover that
with margin. A lane reset passes through two synchronizers (lane, then core) and
must clear the 14-word deskew FIFOs, which takes 16 lane cycles.

After a core reset the scanner sweeps the three register-file macros, one word
per cycle (128 cycles), setting both bitmaps to all ones and the pointer words to
zero. A bitmap bit holds the lap bit (bit 6 of the sequence number) of the last
write acknowledged in its slot, so all ones means that no write of lap 0 is
acknowledged, and nothing has to be cleared when a slot is reused.

Receive path
------------

A lane receiver registers its 32-bit word on the lane clock and writes it into
an 8-word elastic buffer. The read side, on ``core_clk``, reads a word once the
synchronized Gray write pointer shows it. The deskew keeps a FIFO of
DESKEW_DEPTH + 2 words per lane, searches for the alignment markers and, once
locked, pops one word from every lane in the same cycle. The lane whose word
arrives last bypasses its FIFO, so the latency below is counted from that lane.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - elastic-buffer read register
   * - 1
     - deskew output
   * - 2 to 3
     - CRC check and type decode
   * - 4 to 5
     - transport across the block
   * - 6
     - ``flit_valid`` and ``flit_data`` from the east output register

The two extra FIFO words cover the crossing of each lane's write pointer into
``core_clk``: one core cycle of synchronizer uncertainty and unequal Gray-bus
delays can put the late lane's marker one word further behind. The tolerated
skew is therefore DESKEW_DEPTH lane words, 10.24 ns at the chosen 8 words.

Acknowledgment join
-------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - CRC check of the acknowledgment flit
   * - 1
     - remote-acknowledgment queue
   * - 2
     - the scanner picks a connection and reads the local bitmap, the remote bitmap and the pointer word
   * - 3
     - register-file data registered, with a bypass from requests in flight for the same connection
   * - 4
     - duplicate and window check, new durable point
   * - 5
     - remote bit and pointer word written, context read issued (plain write only), barrier compare
   * - 6 to 8
     - context word returns and the completion is formatted
   * - 9
     - ``cpl_valid`` and ``cpl_data`` from the east output register

The scanner owns every register-file read and every write except the
local-bitmap write, which belongs to the NAND acknowledgment. It serves remote
acknowledgments first, then requested connections that hold a barrier entry, then
the other requested connections in round-robin order. The barrier compare has a
stage of its own, because the find-first and the compare do not fit one cycle
together.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Contents
   * - ``fakeram_256x64``
     - 16
     - 8,192 contexts of 32 bits, two to a word: slots s and s + 32 of a connection share a word
   * - ``fakeregfile_128x64``
     - 3
     - local bitmap, remote bitmap and pointer word, one word per connection

The bank of a context is ``s[3:0] ^ c[3:0] ^ {0, c[6:4]}`` for slot s of
connection c, at address ``{c, s[4]}``. Consecutive slots of one connection fall
in different banks, and so do connections that differ only in bits 6:4. A context
write is a read-modify-write, because the macro has no write mask. At one
descriptor per cycle with 78% writes, and 0.78 completion reads per cycle, the
banks see 2.34 accesses per cycle together, 0.15 each on average.

The kit's register-file model has the wrong ports, so the project writes its own,
with the pins of the macro's LEF and Liberty. A read that meets a write to the
same word on the same edge returns the word as it was before the write.

Derived sizes
-------------

Barrier table. By Little's law the table holds the barrier rate times the time a
barrier lives. The workload offers one descriptor per cycle with 30% barriers
(22% flushes and 8% FUA writes), because writes cannot outpace the 0.78 remote
acknowledgments per cycle that the link carries. A barrier lives until the
remote and local acknowledgments of every older write of its connection are
joined, which in the workload takes about the peer's answer time plus the join.
With 64 entries the mean life may reach 64 / 0.3 = 213 cycles before the table
fills on average.

Stall bound. The remote-acknowledgment queue (32) and the completion FIFO (16)
take up the acknowledgments that cannot complete while ``cpl_ready`` is low, so
the backlog of completions owed may reach 48 with nothing lost. The backlog counts
plain acknowledgments and released barriers in and completions out, and also
holds an acknowledgment that makes no completion (a FUA write's, a repeat, or one
outside its window) until a later plain completion has left, because such an
acknowledgment occupies a queue entry as long as the plain ones ahead of it. At
the full rate of 0.78 acknowledgments per cycle, 48 is about 61 cycles of stall
from empty, and the backlog then drains at only 0.22 per ready cycle. The rule is
therefore stated as a backlog and not as a stall length: a consumer that stalls
60 cycles, runs 20 and stalls again overflows on the second stall.

Deskew depth. DESKEW_DEPTH may be set from 8 to 16 words, and is chosen to bring
the first full synthesis nearest to the first estimate of 50,000 cells. That
synthesis gave 75,443 cells at 12 words, three quarters of them in the context
store and the scanner, so the smallest depth, 8 words, is nearest. It tolerates
10.24 ns of lane skew (the plan's 15 ns figure belongs to 12 words) and saves four
words of FIFO per lane.

Size. The first estimate of 50,000 cells undercounted the context banks' write
queues and the scanner's per-slot logic. At DESKEW_DEPTH 8 the design synthesizes
to 74,869 cells (19,785 of them registers), and the plan is corrected to that
measured size, about 75,000 cells, within the ceiling of 100,000. Every unit is at
its full size, and nothing was added or removed to reach a number.

Floorplan
---------

The outline is a rectangle twice as wide, west to east, as it is tall, with a core
of (cell area + 12,078 um² of macros) / 0.52. The PHY abuts the west edge and the
payload buffer the east, so lanes enter on the west edge and flits and
completions leave on the east. Descriptors, NAND acknowledgments and the test
ports enter on the south edge's west third, the clock and core reset pins sit in
the middle of the south edge, and AXI4-Lite with ``cfg_clk`` is on the north
edge's west third. Signal routing uses M1 to M7.

Four lane regions, each about 20 x 30 um, stand against the west edge, lane 0 to
the north, with each lane's pins in the middle of its region. A region holds the
lane's input register, elastic-buffer storage and write pointer, its read-pointer
synchronizer and its whole clock tree. The deskew and flit stage follow to the
east, and the flit transport runs along the middle of the die to the east output
registers. The sixteen context banks stand in two rows of eight along the north
and south edges of the east two-thirds, paired back to back so that every pin
edge faces a channel, about 9 um wide between pairs and 4.5 um at the row ends.
The register files stand upright in the central band beside the scanner.

The power grid has rails on M1 and M2, straps on M5 and M6 and a top grid on M8
and M9 that carries the supply pins. M5 straps cross every macro to reach its M4
supply pins. The static drop budget is 3% per rail, with 1.5 mW for each context
bank and 2.0 mW for each register file. The kit's register-file model draws 5.5
mW, and the drop beside the register files went over 3% (run r05), so M7 straps
were added at 10.8 um per net, half the M9 pitch, which brought the worst drop to
2.94% (run r08). With each macro clock buffer placed on a VSS strap, the worst
drop is 2.40% on VDD and 2.32% on VSS (run r13).

The ``core_clk`` tree starts at its root select just north of the south bank row
and drives the registers, the sixteen banks and both clocks of each register
file, with an insertion delay of at most 350 ps and a skew of at most 80 ps.
Flops and clock buffers are LVT, and SLVT stays well under 25% of the cells.
``cfg_clk`` is built to the same insertion delay, so paths between the two see
only skew. Each lane tree stays inside its region with a skew under 80 ps and a
short insertion delay for the lane input hold check.
