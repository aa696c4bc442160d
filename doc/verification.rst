Verification
============

The top-level testbench (``tb/minium_dbe_tb.sv``) drives every port of
``minium_dbe`` and judges the design only from its ports and registers. It was
written from the interface document, not from the RTL. A transaction-level
reference model (``model/dbe_model_pkg.sv``) keeps what the engine must hold for
each connection: the next sequence number, the durable point, both
acknowledgment bits of every write in the window, the barrier entries, the plain
completions owed in the order of their remote acknowledgments, and the counters
and ``LOST_INFO`` as the registers must show them.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Part
     - What it does
   * - Clocks
     - ``core_clk`` from ``+period_ns``, ``cfg_clk`` toggled on every ``core_clk`` rising edge, four lane clocks at one frequency drawn within 100 ppm of 781.25 MHz, each with its own phase and a jitter of up to 10 ps per edge. The stall run uses 781.25 MHz exactly, without jitter, and keeps every lane edge at least 20 ps from a core edge
   * - Lane driver
     - sends the peer's flit stream, word N of each flit on lane N, with each lane delayed by its own whole number of words (up to 11) plus its phase; idle, alignment, data and acknowledgment flits, and data or acknowledgment flits with a bad CRC
   * - Peer
     - queues a remote acknowledgment for every write and FUA write taken, after a mirror delay, and sends it as an acknowledgment flit; a bad copy is sent again later
   * - NAND back end
     - queues a NAND acknowledgment for every write and FUA write taken and offers one per cycle, optionally out of order, with repeats and out-of-window numbers
   * - Descriptor source
     - directed descriptors, or the workload generator below
   * - Completion sink
     - ``cpl_ready`` high, low, random or steered by the backlog; checks every completion against the model
   * - Flit checker
     - every forwarded flit must be the next data flit sent, unchanged, with a constant latency
   * - Port checkers
     - no handshake on any port while the logic behind it is in reset, ``desc_ready`` low while the engine is disabled, ``nack_ready`` low during the sweep, AXI readies low during a core reset and the sweep, completions held until taken
   * - AXI4-Lite driver
     - register reads and writes on ``cfg_clk``; after each phase every counter and ``LOST_INFO`` are compared with the model

A flit counts as arrived when the last of its four words has been captured at
the pins. The model takes a remote acknowledgment at that moment, which is
earlier than the engine's CRC check. A NAND acknowledgment and a descriptor are
taken exactly at their handshakes. The model is therefore never later than the
engine, and every check below is written so that this lead can only make it
more lenient, never wrong.

A descriptor takes its sequence number at the handshake but enters the model's
intake three cycles later, in order, and a write enters only while its window
holds fewer than 64 writes. Because the model's durable point is never behind
the engine's, this is the earliest entry the engine could make. At each
handshake at most four descriptors taken before it may still be waiting to
enter, since that is all the intake takes behind one that waits; a fifth means
that ``desc_ready`` stayed high too long or a write went into a full window. An
acknowledgment is judged against the writes that have entered, so one that
arrives while its write still waits is rejected, as in the engine.

The peer and the back end answer a write only once its entry is certain: five
more descriptors have been taken behind it, or a descriptor taken after it has
completed. When answers wait for that at the end of a burst, the descriptor
source sends five descriptors of the reserved kind, which pass the intake in
order, complete nothing and are counted in ``MALFORMED``.

The checks on completions are these. A plain completion must be owed (its
remote acknowledgment has arrived) and must be the oldest one owed on its
connection, in the order of the acknowledgment flits. A completion that is
skipped counts as lost. A FUA or flush completion must match a barrier entry by
connection, kind, number and context, and the durable point must have reached
its position. Every plain write that it covers and whose remote acknowledgment
has arrived must have completed before it, or else it counts as lost. At the
end of each phase every window must be empty and every barrier completed.

Losses are allowed only while the backlog may have passed 48. The model counts
the backlog as in the stall rule: completions owed minus completions taken, plus
remote acknowledgments that release nothing (FUA, repeated, outside the window)
until a later plain completion is taken. Because the model takes remote
acknowledgments early, its backlog is never below the engine's. A loss seen
while the model's backlog never passed 48 fails the run. The first lost
completion is the one whose acknowledgment flit came first, and ``LOST_INFO``
must name it.

The stall run also times acknowledgments to the cycle. With the lane clocks at
their nominal period and without jitter, 25 flit slots take exactly 32 core
cycles, so a flit reaches the engine's acknowledgment queue a fixed number of
cycles after its slot is filled, the same for every slot of one phase (slot
number mod 25). The bench measures that number for each phase on isolated
acknowledgments, taking the queue cycle as 9 cycles before the handshake of
the completion with ``cpl_ready`` high (cycle 1 of the join). A timed
acknowledgment enters the model in its queue cycle, after a completion taken
on the same edge, so the model's backlog is exact there and a loss at 48 fails
the run.

The ordering run also holds each context bank in turn. Completion reads take
the macro ahead of queued context writes, so a steady stream of completions
whose contexts sit in bank B keeps every write queued there. First every
connection but the last 16 writes 16 times, which puts one write of each into
every bank; their remote acknowledgments are kept back. For bank B, eight of
the last 16 connections are brought to a slot of B in the upper half of a word,
and the acknowledgments of B's writes are sent with ``cpl_ready`` low until 46
completions are owed. Then ``cpl_ready`` goes high, the queue drains by one a
cycle while the link refills it at most 0.78 a cycle, and the eight writes are
taken. They fill B's write queue, and their acknowledgments are sent ahead of
the stream, so each is read while its context still waits in the queue.

Runs
----

Each run is one plusargs entry. The sign-off command adds ``+period_ns=1``.
``+seed=N`` changes the random draws (lane skew and phases, mix, delays), which
come from the bench's own generator, so every simulator draws the same run.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
   * - ``+test=workload``
     - throughput figures, the lockstep pattern (DR-10), bad-CRC flits, repeated and out-of-window acknowledgments, reserved descriptor kinds, barrier-table peak (DR-5), flit and join latency
   * - ``+test=ordering``
     - write then flush and FUA then flush on one connection (DR-1); a flush on an idle connection and flushes inserted at 20 offsets around the scan of their connection (DR-2); 400 writes on connection 0 and 300 rounds on three connections of one bank with completions racing queued context writes (DR-3); out-of-order remote acknowledgments releasing four barriers and a plain completion in one scan on three connections at once (DR-4); a released FUA entry waiting behind plain completions while later writes with the same 8-bit numbers complete; for each of the 16 banks, a stream of completions from that bank holding its macro while eight writes fill its queue and are completed from it (below)
   * - ``+test=stall``
     - ``cpl_ready`` low with a backlog of exactly 48 for 300 cycles; the backlog held at 48 (32 queued acknowledgments, 16 completions) through 120 single-cycle pulses of ``cpl_ready``, each followed by an acknowledgment that lands on the full queue 0, 1 or 2 cycles after the take; then repeated stalls that keep the backlog at or below 48, all without loss; then a backlog of 160, after which the windows drain, every barrier completes, the loss is counted and ``LOST_INFO`` names the first, a full window more is taken on that connection, and CONTROL.CLEAR clears the counters (DR-7)
   * - ``+test=core_reset``
     - three core resets in mid-traffic (32, 40 and 48 cycles); a register read issued during the reset waits for the sweep; stale acknowledgments before the enable are discarded and counted, and after it rejected (DR-8); ENABLE without byte strobe 0 and CONTROL.ENABLE=0 have no effect; a core reset at each of 8 core cycles after a register access was taken, with at least one SLVERR and the engine disabled after each (DR-6)
   * - ``+test=lane_reset``
     - each lane reset alone in mid-traffic with core traffic continuing, relock; a register-interface reset during a read, core traffic continuing, and a read in the first cycle after the release (DR-6); lane 2's clock stopped for 20 ns, and then all four lane clocks at 0.8 ns for 300 ns, each followed by a realignment, with ``LINK_OVERFLOWS`` (and for the first ``LOCK_LOSSES``) checked to be nonzero and then cleared
   * - ``+test=resets``
     - from a random traffic state: every reset together at its minimum length; each lane and the register interface alone at their minimum lengths; the core alone at 32 cycles; a lane reset at each of 8 lane-cycle offsets (DR-6); each lane reset four more times with a stray word on its pins as the reset asserts (below)
   * - ``+test=skew``
     - lane 3 trailing lane 0 by DESKEW_DEPTH - 1 words and 0.92 ns (9.88 ns at 8 words, against a tolerated 10.24 ns), six episodes with lanes 1 and 2 moved by 0.21 and 0.43 ns each time (DR-9); data flits whose lane 1 or lanes 1 and 2 carry their marker while locked, which must be forwarded with the lock held; flit and join latency
   * - ``+test=cases``
     - the directed cases in ``tests/cases/cases.list``, each from its own core reset

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and every
failed check calls ``$error``. A watchdog stops a run that hangs. ``+trace``
prints every handshake, acknowledgment flit and completion.

Directed cases
--------------

A case file (``tests/cases/*.case``) is a list of commands, one a line; the
commands are described at ``run_case`` in ``tb/minium_dbe_tb_tests.svh``.
Sequence numbers in a case count from the connection's next number when the case
starts, so a case does not depend on the cases before it.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - ``nack_after_descriptor``
     - a NAND acknowledgment taken three cycles after its descriptor's handshake is inside the window
   * - ``protocol_overflow_order``
     - a repeat reaching a full queue: write 16 lost, the rest in order, one rack reject
   * - ``protocol_backlog_repeats``
     - a repeat counts in the backlog, so the 49th acknowledgment loses write 16; the same without the repeat loses nothing
   * - ``protocol_fua_alias``
     - a released FUA entry waiting for the FIFO while plain write 272 reuses its number 16
   * - ``protocol_barrier_starvation``
     - a flush on an idle connection, taken while a stream keeps the FIFO full, leaves after at most 16 other completions from its release and by the 17th edge with ``cpl_ready`` high
   * - ``protocol_release_order``
     - write 0 completes before a flush taken at each offset around its acknowledgment flit
   * - ``protocol_bypass_last_write``
     - a flush or FUA write taken at each offset after the last write's acknowledgment flit completes exactly once
   * - ``window_full``
     - a 65th write taken behind a full window stays out of it: its remote acknowledgment sent 40 cycles later is rejected, and it completes once the window moves
   * - ``survivor_early_rack``
     - a remote acknowledgment for a number not yet taken is outside the window and is rejected
   * - ``survivor_repeat_rack``
     - a repeated remote acknowledgment inside the window completes nothing a second time
   * - ``survivor_request_flood``
     - a connection requested in the middle of repeated NAND acknowledgments on two others is still scanned, so the writes queued behind its full window are taken
   * - ``survivor_wrapped_window``
     - the durable point stops at the one write without an acknowledgment when the window wraps past slot 0
   * - ``survivor_reset_scan_priority``
     - after a core reset, two flushes are served ahead of 24 connections that held a waiting flush before the reset and are now requested only by NAND acknowledgments (``before``)

The protocol descriptions beside them (``protocol_*.txt``) also ask that the
durable point never moves backwards, which cannot be seen at the ports.

The starvation bound of the interface document (Barrier completion order)
counts from a barrier's release, which cannot be seen at the ports either. So
``flush_within`` holds ``cpl_ready`` low from before the flush is taken until 44
cycles after its handshake, one more than the release takes at the latest
while no credit is returned. Every completion taken after the handshake has
then passed the released flush, and ``cpl_ready`` returns to the case's
pattern (high half the time at random) while the stream's acknowledgments wait
in the queue. No other barrier waits in the case and the flush gets the first
credit returned, so by the interface document only the completions holding a
credit at its release may pass it. With the scanner changed to serve queued acknowledgments first
and drain a released barrier only when none waits, the flush left after 43 and
27 other completions at seeds 1 and 2, and the case failed. With the count
check taken out, the same run failed on the edge check (taken on edge 44).

Scan priority after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By the scanner rule of the specification (retire pipeline), requested
connections that hold a barrier entry are scanned first, and the barrier table
is empty after a core reset. ``survivor_reset_scan_priority`` leaves flushes
waiting on 24 connections, resets the core, and then requests all 24 with NAND
acknowledgments while queued remote acknowledgments on connection 120 keep the
scanner busy. Flushes taken meanwhile on connections 0 and 12 must be released
as the queue empties and leave ahead of write 0 of connection 1, whose
acknowledgment flit arrives about nine cycles later. The ``before`` command
checks that order, and fails on a connection that has no descriptor in the
case. With the reset of ``barrier_held`` dropped (hand mutant R007) the case
failed at seeds 1 to 8 in both simulators (connection 1 completed in cycle
2006, ahead of connection 0 in cycle 2014, at seed 1), and the unchanged RTL
passed at the same seeds.

The case rests on cycle timing. Its two waits were chosen from a sweep in
which the first could lie between 14 and 22 cycles and the second between 3
and 15 with every seed passing on the RTL and failing on the mutant. A later
change of the pipeline's timing can move the case out of that window: the RTL
failing would show it, but the mutant surviving again would be seen only by
the hand-mutant check.

Stray word at a lane reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets run ends with 16 lane resets, four on each lane in turn, in which
the peer drives a word that belongs to no flit (``32'h6D3C9A17`` with the lane
number in the low bits) on the edge before the reset pin falls, so it is on
the pins as the reset asserts. By the reset rules of the interface document the
lane still takes it, and it may complete one flit before the reset reaches the
deskew. After each reset the bench reads ``CRC_ERRORS``. A rise of one is
accepted and taken into the model, a rise of two or more fails the run, and
any forwarded flit containing the word fails the flit check. With two stray
words driven 6 and 12 lane edges before the reset instead, the run failed at
once (``CRC_ERRORS`` rose by 2).

Workload and figures
--------------------

The workload run first sends 24 isolated writes (NAND acknowledgment first,
remote acknowledgment 100 ns later) to measure the join latency. It then offers
16,000 descriptors, one in every cycle, with ``cpl_ready`` high. The mix per
descriptor is 70% write, 8% FUA write, 22% flush and 0.05% reserved kind. A
quarter of the descriptors go in rounds of eight to the lockstep group,
connections 0x00, 0x11, ... 0x77, whose bank hash ``c[3:0] ^ {0, c[6:4]}`` is
zero, so a round of eight writes at one slot lands in a single context bank. A
round uses one kind for all eight, which keeps the group on one slot. The rest
go to the other 120 connections at random. A connection is only chosen with
fewer than 56 writes in its window, and a barrier only while the model holds
fewer than 62 barrier entries; otherwise a write is offered instead, and the
number of such substitutions is printed. The peer answers every write after
20 ns and sends acknowledgment flits at the full lane rate, with an alignment
flit every 256 flits. The NAND back end answers after 10 to 40 ns, out of order
within four.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ``desc_per_kcycle``
     - 1000 times the descriptors taken, divided by the cycles from the first offer of the burst to the handshake of its last descriptor
   * - ``nack_per_kcycle``
     - 1000 times the NAND acknowledgments taken during the burst, divided by the cycles in which ``nack_valid`` was high
   * - ``rack_per_kflit``
     - 1000 times the acknowledgment flits of the burst whose acknowledgment was seen to join (the plain completion, or the FUA completion, of that write left the port), divided by the good acknowledgment flits of the burst, repeats and out-of-window ones excluded
   * - ``cpl_per_kflit``
     - 1000 times the completions of every kind taken from the arrival of the first acknowledgment flit to that of the last, both moved later by the shortest join latency, divided by the acknowledgment flits in the burst
   * - ``barrier_peak_entries``
     - STATUS bits 23:16 read after the burst
   * - ``flit_latency_cycles``
     - the longest time, in whole core cycles rounded up, from the capture of the last word of a data flit at the pins to the edge that loads ``flit_valid``
   * - ``join_latency_cycles``
     - the same from the last word of an isolated acknowledgment flit to the edge that loads ``cpl_valid`` with its completion

Because a FUA write and a flush also complete, ``cpl_per_kflit`` is above 1000
when the engine keeps up (about 1280 at the stated mix). The flit latency must
stay within one core cycle plus the lane jitter across all flits, which is the
synchronizer uncertainty of the last lane. The join latency, less the flit
latency, must be 5 or 6 cycles (9 cycles after a CRC check in cycle 2 or 3 of the
receive path, against 6 for a flit).

Stated bounds
-------------

The starvation bound of a released barrier is in the interface document
(Barrier completion order). At the ports it is checked only in
``protocol_barrier_starvation``, where no other barrier waits; in random traffic
it was measured inside the design (Barrier starvation inside the design).
The bounds below are the bench's own, since the interface document gives none.
A flush on an idle connection must complete within 32 cycles of being taken. A
flush taken while the scan of its connection is in flight must complete within
48 cycles of the later of its handshake and the arrival of the acknowledgment
flit that makes it durable.

Running
-------

The bench reads ``rtl/dbe_pkg.sv``, ``model/dbe_model_pkg.sv``, the RTL, the
macro models in ``macros/`` and ``tb/minium_dbe_tb.sv``, with ``tb`` on the
include path. ``tb/files.f`` lists them for the simulator, which runs it in four
states with ``--top minium_dbe_tb`` and a seed. In Verilator:

.. code-block:: sh

   verilator --binary --timing -j 2 +incdir+tb --top-module minium_dbe_tb \
     rtl/dbe_pkg.sv model/dbe_model_pkg.sv rtl/*.sv macros/*.v tb/minium_dbe_tb.sv
   obj_dir/Vminium_dbe_tb +test=workload +period_ns=1

The clock mux and clock gate instantiate kit cells (``INVx1_ASAP7_75t_R``,
``AO22x2_ASAP7_75t_L``, ``ICGx1_ASAP7_75t_R``). Outside the sign-off command
their models must be added to the file list, and the kit has no Verilog model
of the LVT cell.

Results
-------

Every run was simulated on the RTL at seeds 1 to 8, in Verilator with
``+period_ns=1`` appended last as the sign-off command's bench check runs them,
and in the simulator in four states. The sign-off command's bench check itself (one
build, then the eight runs at seed 1) passed all eight. The times are of its
Verilator binary running the eight runs one after another at seed 1, 14.2 s in
all against the budget of 40 s, on a machine shared with other builds.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Verilator
     - Four states
     - Time, seed 1
   * - ``test=workload``
     - 1 to 8
     - pass
     - pass
     - 1.6 s
   * - ``test=ordering``
     - 1 to 8
     - pass
     - pass
     - 1.2 s
   * - ``test=stall``
     - 1 to 8
     - pass
     - pass
     - 1.0 s
   * - ``test=core_reset``
     - 1 to 8
     - pass
     - pass
     - 1.4 s
   * - ``test=lane_reset``
     - 1 to 8
     - pass
     - pass
     - 1.1 s
   * - ``test=resets``
     - 1 to 8
     - pass
     - pass
     - 2.1 s
   * - ``test=skew``
     - 1 to 8
     - pass
     - pass
     - 2.6 s
   * - ``test=cases``
     - 1 to 8
     - pass
     - pass
     - 3.2 s

No run failed, so no cause is listed. With ``survivor_reset_scan_priority``
added, ``test=cases`` was run again at seeds 1 to 8 in both simulators and
passed; the other runs were not repeated, since the new ``before`` command
runs only in cases.
Before the starvation case counted from
the release, ``test=cases`` failed at seeds 2, 4 and 8 (the flush left after 17,
17 and 19 other completions counted from 9 cycles after its handshake). Those
counts included completions taken before the flush was released, 12 to 18
cycles after its handshake, and from the release it was passed by 15, 15 and 16.

The stray word of the resets run was counted as a CRC error in 1, 0, 0, 1, 1,
0, 2 and 0 of the 16 lane resets at seeds 1 to 8 in Verilator, and in 1, 1, 0,
3, 1, 0, 2 and 1 in four states. It was never counted twice and never
forwarded, and the link locked again after every reset.

Workload figures: ``desc_per_kcycle`` 1000, ``nack_per_kcycle`` 1000,
``rack_per_kflit`` 1000, ``cpl_per_kflit`` 1284, ``barrier_peak_entries`` 61
(with 28 barriers of the 16,000 descriptors offered as writes instead, because
the table was near full), ``flit_latency_cycles`` 11 (9.5 to 10.5 ns) and
``join_latency_cycles`` 17 (15.3 to 16.3 ns).

The single takes at a backlog of 48 in ``test=stall`` lose a plain completion
with the scanner as it was before its credits were taken back on a take, and
pass with the current one.

In the whole sign-off of the release rebuild (run r13, commit ``02e1170``) the
sign-off command's coverage check on this bench measured 99.26% of lines (942
of 949) and 98.46% of branches (384 of 390), against 90% required, and its gate
simulation and mutant checks passed on the same bench.

Barrier starvation inside the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe outside the bench followed every released barrier in every run at seeds
1 to 8 in Verilator, on the RTL with the barrier table drained in turn. For each
barrier it counted the completions taken at the port between its release and its
own take, split by the three kinds of the interface document (Barrier completion
order), and the cycles from release to take. The table gives the largest count
of each over the eight seeds, with the seed in parentheses where one stands out.
The total and the cycles belong to the barrier with the largest total or wait,
so they need not be the sums of the columns.

.. list-table::
   :header-rows: 1

   * - Run
     - Barriers
     - Holding a credit
     - Other barriers
     - Applied on a full queue
     - Total
     - Cycles
     - Cycles with ``cpl_ready`` high
   * - ``test=workload``
     - 33,492
     - 7
     - 58
     - 179 (7)
     - 237 (7)
     - 238 (7)
     - 238
   * - ``test=ordering``
     - 448
     - 13
     - 11
     - 0
     - 14
     - 42 (8)
     - 17
   * - ``test=stall``
     - 5,539
     - 16
     - 6
     - 0
     - 19 (7)
     - 386 (7)
     - 20
   * - ``test=core_reset``
     - 7,627
     - 16
     - 25
     - 83 (7)
     - 115 (7)
     - 122 (7)
     - 116
   * - ``test=lane_reset``
     - 2,186
     - 10
     - 5
     - 10 (8)
     - 20 (8)
     - 21 (8)
     - 21
   * - ``test=resets``
     - 5,462
     - 16
     - 15
     - 37 (2)
     - 60 (2)
     - 63 (2)
     - 61
   * - ``test=skew``
     - 20,939
     - 16
     - 34
     - 93 (2)
     - 130 (2)
     - 135 (2)
     - 131
   * - ``test=cases``
     - 256
     - 16
     - 0
     - 0
     - 16
     - 1,054 (6)
     - 17

No completion of any other kind passed a barrier, so the split is complete.
Holding a credit stayed within 16 and other barriers within 63. The applied
acknowledgments are the part that depends on the traffic. In the workload run
``cpl_ready`` stays high and acknowledgments arrive on nearly every flit, and
the worst barrier (seed 7) was passed by 179 of them in a wait of 238 cycles,
0.75 per cycle, against at most 0.78 from the flit rate. The long waits of the
stall and cases runs are times with ``cpl_ready`` low. While a barrier could be
drained, a plain completion entered the pipe in at most 4 cycles in a row.

With the barrier table as it was before, draining the lowest waiting entry
first, the same probe gave 1,110 other barriers and 2,736 applied
acknowledgments ahead of one flush in the workload run at seed 1 (connection 54,
released in cycle 8360, taken in cycle 12214).

Not covered
-----------

- Anything inside the design: the durable point itself, the exact cycle of the
  CRC check, the bank queues and the bypass are judged only through their
  effect at the ports.
- The exact 6-cycle flit latency after the elastic-buffer read, which cannot be
  seen at the ports; only its constancy is checked.
- Scan shift and test mode, which stay at 0.
- Exact ``LINK_OVERFLOWS`` and ``LOCK_LOSSES`` counts. Outside the lane faults
  of ``test=lane_reset`` they are checked to stay at 0, and after those faults
  only to be nonzero, since the words lost depend on the lane phases.
- Counter saturation at all ones.
- Three of the sign-off command's 30 drawn mutants survive (runs r09 and r13,
  27 of 30 against a bar of 26, 20 of 20 in control logic). Mutant 12 (``crc_error``
  loses its reset) differs only in the first reset cycle, which a core reset of
  the specified 32 cycles or more never shows. Mutant 16 (lane 0's read-pointer
  Gray bit 0 stuck at 0) changes the full test only at an occupancy of 7 or 8,
  which the lane clocks of the specification never reach; the runs saw 3 to 4.
  Mutant 23 (bank 7's merge pointer held at 0) changes only which queued write
  merges next, so only ``desc_ready`` timing can move, and a test at the edge
  of the bank-rate bound was not written. These are arguments, not proofs.
- Hand mutant R057 (reset of ``s4_valid`` dropped) still survives. R007 (reset
  of ``barrier_held`` dropped) is now caught by ``survivor_reset_scan_priority``
  (Scan priority after a core reset). For R057 the proof script
  ``tests/mutants/prove_R057.sh`` (k-induction over the whole top with the
  macros cut, a scanner copy without the reset against the original) passed
  its base case at depth 6 but its induction step failed (UNKNOWN, 742 s), so
  R057 is not proved; a mutant that changes an output (R095) also fails it.
  Tying the barrier table's drain pointer (``drain_above``) to its copy, which
  the miter had missed since the drain-order fix, left the induction at depth 4
  still UNKNOWN (367 s): its counterexample starts from stage registers that
  differ between the two copies in ways no reset can leave, so the step needs
  an invariant relating the left-out stage-4 to stage-6 registers, which was
  not written. The property-directed engine (``abc pdr``) on the same miter
  reached no result in 40 minutes.
- Acknowledgment flits are never sent across a reset; a lane reset loses only
  data flits, which the checker then allows to be missing.
- The lane clock phase at which a stray word at a lane reset gets through to
  the CRC check is not controlled. The resets run counts how often it happened.
- The starvation bound in random traffic. A barrier's release, the picks of
  the scanner and the drains of the barrier table are not seen at the ports, so
  the bench cannot tell which completions passed a barrier, nor whether an
  acknowledgment was applied on a full queue. It checks the bound only in
  ``protocol_barrier_starvation``, and the measurement inside the design above
  was made with a probe outside the bench.
