Design review
=============

The plan was checked against the requirements by working concrete cases through
it: ordinary traffic, limits, errors and mode changes, and the area, timing and
power budgets. Each finding below has a failing case, and each serious one names
the test or run that covers it. The second table holds cases from a later pass
over the same plan.

First pass
----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Write 40 on connection 7, then a flush at position 41. The remote
       acknowledgment of write 40 looks for a FUA entry at 41, finds the flush
       and releases nothing, so write 40 never completes.
     - serious
     - Each barrier entry has a kind bit, and a remote acknowledgment matches
       FUA entries only.
     - bench run ``test=ordering``: write then flush, and FUA then flush, on one connection
   * - DR-2
     - A flush arrives on an idle connection whose durable point equals its
       next number. No acknowledgment follows, so no scan is requested and the
       flush never completes.
     - serious
     - Inserting a barrier entry sets the connection's scan request, and the
       barrier class of the scanner serves requested connections only.
     - bench run ``test=ordering``: flush on an idle connection and flushes inserted around a scan
   * - DR-3
     - With 33 writes outstanding, write 32's context write is queued when
       write 0's completion reads the same word and takes write 32's context.
     - serious
     - Forwarding matches word and half, and queued writes to the two halves of
       one word merge.
     - bench run ``test=ordering``: over 32 outstanding with completions racing queued writes
   * - DR-4
     - A late remote acknowledgment moves the durable point past two flushes,
       so one scan releases three completions into one slot.
     - serious
     - Released entries are marked, drained into the completion FIFO one per
       cycle and freed only when taken.
     - bench run ``test=ordering``: out-of-order acknowledgments releasing three or more at once
   * - DR-5
     - A 32-entry barrier table, with flushes living about 2,000 cycles, caps
       the descriptor rate near 800 per 1,000 cycles.
     - serious
     - The table depth (64) is derived by Little's law from the workload's
       barrier share and acknowledgment latency.
     - workload run, which reports the table's peak occupancy
   * - DR-6
     - ``core_rst_n`` falls while a descriptor handshake is in progress. The
       source sees the transfer, the skid buffer resets and the descriptor is
       lost.
     - serious
     - Resets pass through each domain's synchronizer, and port ready and valid
       registers fall one cycle before the logic behind them.
     - bench runs ``test=core_reset``, ``test=lane_reset`` and ``test=resets``: each reset alone in mid-traffic with port checkers
   * - DR-7
     - ``cpl_ready`` held low about 70 cycles at the full acknowledgment rate
       fills the queue. A dropped acknowledgment stops its durable point and,
       once that window fills, ``desc_ready`` for every connection.
     - serious
     - An acknowledgment is never dropped. Only a plain completion can be lost,
       and the loss is counted and recorded.
     - bench run ``test=stall``: past and just inside the bound
   * - DR-8
     - After a core reset alone, an acknowledgment from before the reset
       completes a new write that reuses its sequence number.
     - serious
     - After a core reset the engine stays disabled, discarding and counting
       acknowledgments, until software sets ENABLE.
     - bench run ``test=core_reset``: stale acknowledgments before and after the enable
   * - DR-9
     - At 15 ns of skew, one cycle of synchronizer uncertainty puts the late
       lane's marker 13 words behind and a 12-word FIFO overflows.
     - serious
     - Each lane FIFO holds DESKEW_DEPTH + 2 words. DESKEW_DEPTH was later set to 8 to bring the cell count nearest the plan, so the tolerated skew is 10.24 ns.
     - bench run ``test=skew``: DESKEW_DEPTH - 1 words and 0.92 ns with the lane phases swept
   * - DR-10
     - Connections 0, 16, ... 112 at one slot send eight read-modify-writes to
       one bank in eight cycles, and the descriptor rate halves.
     - serious
     - The bank hash folds connection bits 6:4 in, the guaranteed pattern is
       stated, and the bank queues are sized for it.
     - workload run with the lockstep pattern
   * - DR-11
     - Bypass, find-first, fan-out to the table and the position compare in one
       cycle are about 1.2 ns at the slow corner.
     - serious
     - The barrier compare has a stage of its own, and the join takes 9 of its
       10 cycles.
     - placed timing at the slow corner, and the measured join latency
   * - DR-12
     - Error counters on the 500 MHz clock miss bursts of 0.78 events per ns.
     - minor
     - The counters are core-domain registers.
     - bench run ``test=workload`` reads them
   * - DR-13
     - A lane clock stopped during a reset leaves an elastic buffer with stale
       pointers.
     - minor
     - Every clock that a reset clears must run during it, and the read side
       waits for the write side's reset.
     - bench run ``test=resets``
   * - DR-14
     - A clock gate closed during a synchronous reset keeps old state.
     - minor
     - Clock gates are enabled while their domain is in reset.
     - bench run ``test=resets``, from a random start
   * - DR-15
     - The release rule said both "reaches" and "passes".
     - minor
     - Released once the durable point is at or past the position, modulo 256.
     - model and bench
   * - DR-16
     - The outline assumed 0.11 um² per cell against about 9,300 scan flops.
     - minor
     - The outline is set at RTL freeze from the measured area.
     - synthesis area in the run records
   * - DR-17
     - 6 um bank channels were over-full with controllers and hold buffers.
     - minor
     - Channels are 9 um between pairs and 4.5 um at row ends.
     - placement and global route runs
   * - DR-18
     - From a west pin, core_clk insertion exceeded 350 ps in RVT, and SLVT as
       the main threshold broke 25%.
     - minor
     - The pin is in the middle of the south edge, and flops and clock buffers
       are LVT.
     - clock tree reports and the SLVT share

Second pass
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A payload word equal to lane 2's marker, seen while locked, drops the
       lock. The peer replays the same flit, so the link never passes it.
     - serious
     - While locked, a marker on fewer than four lanes is payload. The lock is
       dropped only when every lane shows its marker within DESKEW_DEPTH flits
       and no flit in that span has all four, and a new lock waits for a second
       alignment flit.
     - bench run ``test=skew``: marker values in payload while locked
   * - SR-2
     - ``cpl_ready`` low 60 cycles, high 20, then low again, at the full
       acknowledgment rate. Each stall is inside the 70-cycle bound, yet the
       second overflows the queue.
     - serious
     - The stall rule is a backlog: completions owed minus completions taken
       stays at or below the stated figure.
     - bench run ``test=stall`` and case ``protocol_backlog_repeats``: repeated stalls inside the rule
   * - SR-3
     - A released FUA entry for write 10 waits for a FIFO slot behind plain
       completions. Write 266, also numbered 10, matches it and its completion
       is swallowed.
     - serious
     - Released entries are left out of the FUA match, and a waiting barrier
       completion gets a FIFO slot within a bounded time.
     - cases ``protocol_fua_alias`` and ``protocol_barrier_starvation`` in ``test=cases``
   * - SR-4
     - Software clears ENABLE with writes in flight. Their acknowledgments are
       discarded, the window never drains, and intake stalls for good.
     - serious
     - ENABLE is write-1-to-set. Writing 0 has no effect, and only a core
       reset clears it.
     - bench run ``test=core_reset``
   * - SR-5
     - AXI4-Lite takes a write of ENABLE while the core is in reset. The write
       is lost, and software believes the engine is enabled.
     - serious
     - The request readies are low during core reset and the sweep, and an
       access caught by a core reset is answered SLVERR.
     - bench run ``test=core_reset``
