Own checks
==========

The sign-off command judges timing, crossings, power and the testbench, but a
few rules of the specification fall outside what it measures. We check those
ourselves with eight make targets, which ``make own-checks`` runs together and
``make signoff`` runs before the sign-off command. They are not part of CI,
because most of them need a layout.

Every check prints one verdict line, ``NAME: PASS ...`` or ``NAME: FAIL ...``,
and exits non-zero on a miss, a missing input, a line it cannot read or a
missing figure. ``own-checks`` runs them with ``make -k``, so one failure does
not hide the others. Logs and reports go to ``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Target
     - Measures
     - Input
     - Limit
   * - ``gray-spread``
     - delay of each Gray pointer bit into its first synchronizer stage, and the spread within each bus, at SS, TT and FF
     - layout database (``CHECK_DB``), parasitics (``CHECK_SPEF``)
     - 800 ps a bit, 150 ps a bus
   * - ``clock-report``
     - insertion delay and skew of every functional clock, at SS, TT and FF
     - layout database after the clock tree
     - ``core_clk`` insertion 350 ps, skew of ``core_clk`` and each lane clock 80 ps, ``cfg_clk`` insertion within 80 ps of ``core_clk``'s
   * - ``slvt-share``
     - share of SLVT cells, with the LVT and RVT shares
     - gate netlist (``CHECK_NETLIST``)
     - 25% of the logic cells
   * - ``scan-shift``
     - the chains as stitched, then a shift of a random pattern through all 13
     - gate netlist
     - every chain returns the pattern after its own length
   * - ``reset-xcheck``
     - control outputs in four states after every reset at its minimum length
     - RTL
     - no unknown sample
   * - ``reset-xcheck-netlist``
     - the same on the gate netlist
     - gate netlist
     - no unknown sample
   * - ``latency-figures``
     - flit latency from the elastic-buffer read, join latency from the CRC check, both inside the design
     - RTL under the testbench's ``workload`` and ``skew`` runs
     - 7 and 10 core cycles
   * - ``hand-mutants``
     - mutants of ``dbe_lane_rx`` and ``dbe_retire_scanner``, judged by every testbench run; kept beside the sign-off mutant check, which now runs these modules too
     - RTL, ``tests/mutants/hand_mutants.txt``
     - 14 of 20 caught

By default every check reads the final layout, ``build/layout/minium_dbe.def``,
and a netlist written from it into ``build/checks``. Another stage is checked by
naming its files, for example
``make gray-spread clock-report CHECK_DB=build/layout/3_place.odb`` or
``make scan-shift CHECK_DEF=build/layout/3_place.def``. The timing checks read an
``.odb`` or a DEF, and take ``CHECK_SPEF`` when it is given. Without it a routed
database is extracted with the kit's rules, and a placed one gets placement
estimates.

Gray pointer buses
------------------

Eight Gray buses cross between the lanes and the core: the write pointer of
each lane into ``core_clk`` and the core read pointer into each lane. The check
finds the first stages by the names of the synchronizer wrappers
(``u_eb_readN.g_wr_sync[k].u_sync.meta`` and ``u_laneN.g_rd_sync[k].u_sync.meta``)
and fails unless it finds 32 of them in 8 buses. The launching register of each
bit is the start of the one crossing path into its D pin that the constraints
bound with ``set_max_delay``. The delay of a bit is its late arrival at D minus
the clock arrival at the launching register's clock pin, so clock latency does
not count. The spread of a bus is the largest minus the smallest of its four
delays at one corner. The derates of the constraints stay on.

Clocks are propagated once a tree exists. Before that they are ideal, because
the unbuffered root nets give transition times of over a nanosecond and
clock-to-output delays to match. The table goes to ``build/checks/gray_spread.rpt``.

Clock trees
-----------

The check counts the buffers and inverters between each functional clock port
and its sinks, through the root select and the clock gates, and fails if any
clock has none. This is what makes it fail on a placed database, rather than
report the latency of an unbuffered net. With a tree it takes the rising-edge
latency at every register and macro clock pin of each clock, at each corner,
with clocks propagated and the derates of the constraints taken off, so that the
skew is the tree's own. Insertion delay is the largest latency and skew the
largest minus the smallest. The limit on ``cfg_clk`` is the skew limit, because
paths between ``cfg_clk`` and ``core_clk`` are timed as one core period and
should see no more skew than a core path. The table goes to
``build/checks/clock_report.rpt``.

SLVT share
----------

Cells are counted by the threshold suffix of their names (``_L``, ``_R``,
``_SL``) in a Verilog netlist or a DEF. Taps, fillers and decaps are left out,
and so are the 19 macros. A cell of any other kit name fails the check.

Scan shift
----------

The chains are first traced in the netlist from ``scan_in[k]``, through buffers
and inverters, from each scan flop's QN to the next SI, until ``scan_out[k]``.
The trace fails on a chain that breaks, forks, loops or ends on another port,
and on a scan flop that no chain reaches. It writes the length and polarity of
each chain as plusargs. ASAP7's SDFH flops have only QN, so a chain inverts once
per flop, and buffers added by repair can invert again.

``tb/scan_shift_tb.sv`` then runs the netlist with the kit's cell models, in
shift mode (``test_mode`` and ``scan_en`` at 1, ``test_clk`` at 100 MHz,
functional clocks stopped). A random bit enters every chain on each edge. After
a chain's length it compares 64 bits at ``scan_out``, and any wrong or unknown
bit fails the chain. The kit ships models of its RVT cells only, so
``scripts/kit_cell_models.sh`` writes renamed copies for LVT and SLVT into
``build/checks/cells``.

Reset in four states
--------------------

``tb/reset_xcheck_tb.sv`` starts with every reset low and every clock running.
Each reset is released after its minimum length from the interface document,
counted on its own clock (32 ``core_clk``, 16 lane and 8 ``cfg_clk`` cycles).
Then each reset is applied alone at the same length while the others run. The
ports are idle, with the ready inputs high. From the last power-on release to
the end, ``desc_ready``, ``nack_ready``, ``cpl_valid``, ``flit_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are sampled at every falling edge of ``core_clk``, for 400
cycles after each release, 26,370 samples in all. The same bench runs the RTL
with the macro models and the gate netlist with the cell models.

The reset lengths can be shortened with ``+core_reset_cycles=N``,
``+lane_reset_cycles=N`` and ``+cfg_reset_cycles=N``. Note that on the RTL even a
one-cycle reset leaves no control output unknown, so the check finds missing
resets rather than short ones.

``scan_out`` is not sampled. In functional mode each of its bits is the output
of the last flop of a scan chain, and the chains end on data flops that have no
reset (in the placed layout chain 0 ends on ``u_deskew.g_lane[3].entry_q[219]``).
Such a flop holds a known value only once one has been shifted or loaded in, so
an unknown ``scan_out`` after a functional reset is expected and says nothing
about the reset tree. The scan shift check covers ``scan_out``.

Latencies
---------

The testbench sees only the pins, so it cannot show the two latencies of the
specification, which start inside the design. ``tb/latency_probe.sv`` is a
second simulation top that instantiates ``minium_dbe_tb`` unchanged and follows
the design by hierarchical reference. It samples on the falling edge of
``core_clk``, so the value seen at cycle N is the one held through core cycle N.

For the flit latency the probe keeps a queue of cycles for each lane. A cycle is
added whenever ``u_deskew.accept`` takes the word in that lane's elastic-buffer
read register, and one entry leaves every lane when ``u_deskew.pop`` is high.
The latest of the four cycles is the flit's last-lane cycle. A flush, a deskew
reset or an overrun while searching empties the queues, as it empties the
FIFOs. A flit that ``u_deskew.forward`` sends on, other than an acknowledgment,
is matched by its data when it leaves ``flit_valid``, and its latency is that
cycle less the last-lane cycle. The design intends exactly 6 cycles (read
register 0, deskew output 1, CRC 2 and 3, transport 4 and 5, ``flit_valid`` 6).
As a check on itself, the probe compares each popped word with the deskew head
and counts every mismatch, and every flit that leaves without a match, as a
tracking error.

For the join latency every ``u_flit.rack_valid`` is recorded by connection and
sequence number. A plain completion is counted in the first cycle that
``cpl_valid`` offers it, against the latest acknowledgment flit of the same
write. The latest is taken because the testbench also sends acknowledgments
100 sequence numbers ahead of the window, which name a later write. A sample is
without contention when no other ``rack_valid`` came in the 10 cycles before
its own, the acknowledgment queue was empty when it came, the write's NAND
acknowledgment had been taken more than 10 cycles before it, and the
completion FIFO was empty and ``cpl_ready`` high from the acknowledgment to the
completion. The design intends 9 cycles. The conditions on the queue and on
the NAND acknowledgment were added once the testbench began holding back the
peer's and the back end's answers until a write's window entry is certain:
with only the first and last condition, one workload sample of 63 cycles
(an isolated acknowledgment that found others still queued) was counted as
uncontended.

At the end of a run the probe prints its counts, a histogram of every join
latency, ``FIGURE flit_latency_cycles`` (the largest flit latency) and
``FIGURE join_latency_cycles`` (the largest without contention).
``scripts/latency_figures.py`` reads the lines after ``latency probe results``
in each log and fails on any of these:

- no flit, a flit latency over 7 cycles, or a smallest and largest that differ,
- no join sample without contention, or one over 10 cycles,
- a tracking error,
- a figure that is missing, unreadable, printed twice or different from the
  probe's own summary line.

The check builds the probe in Verilator with the design's file list and runs
``+test=workload`` and ``+test=skew`` with seed 1 and ``+period_ns=1``. The
simulator's error limit is raised, so a run that fails its own checks goes on to
its end and the probe still reports. A failed testbench is named in the verdict
but does not fail this check. The limits can be changed with ``--flit-max`` and
``--join-max``.

Hand mutants
------------

The sign-off command's mutant check reads the RTL through Yosys and simulates
what Yosys writes. For ``dbe_lane_rx`` and ``dbe_retire_scanner`` that goes
wrong with no mutant on: Yosys writes their stores at a variable offset
(``eb_storage[wr_bin_q*32 +: 32]``, ``durable_points[s5_conn*8 +: 8]``) as
part-selects at a negative index, which Verilator places wrongly, so the link
never locks and every run fails before a mutant is drawn. This check stood in
for the two modules while that was open. Since the two stores were recoded at
constant offsets (proved equal to the frozen RTL), the sign-off mutant check
runs every module and passes (27 of 30, 20 of 20 in control logic, run r09), so
this check is kept beside it and no longer stands in.

``scripts/hand_mutants.py`` reads ``tests/mutants/hand_mutants.txt``: 20
mutants, 8 in ``dbe_lane_rx`` and 12 in ``dbe_retire_scanner``, each one change
to one line of the kinds the sign-off command draws (a condition or a result
bit inverted, a constant bit flipped, a register bit stuck at 0, a reset
assignment dropped). The list was drawn by the rule at its head, which numbers
the candidate lines of each module and takes evenly spaced numbers; the picks
were not changed after seeing results. The script first builds and runs the
unmutated design with every testbench run of ``design.json`` (all must pass),
then each mutant in a copy of the sources, built in Verilator as the sign-off
command builds the bench. A mutant is caught when a run fails, stops with an
error or times out (60 s). The bar is 14 of 20, the sign-off command's bar for
control logic. A change text that does not occur exactly once, a build failure
or a failing unmutated run fails the check.

Results
-------

Every check ran in ``make signoff`` of the release rebuild, run r13 (a clean
clone of commit ``02e1170`` with an empty build folder), on its routed layout
(``build/layout/minium_dbe.def``, extracted with the kit's rules, 93,520 logic
cells and 19,849 scan flops).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Verdict on run r13
   * - ``gray-spread``
     - PASS, worst bit 200.4 ps (limit 800), worst spread 58.6 ps (limit 150), 8 buses at SS, TT and FF
   * - ``clock-report``
     - PASS, ``core_clk`` insertion 278.9 to 323.4 ps (limit 350) and skew 44.5 ps (limit 80) at SS, 33.4 ps at TT and 28.0 ps at FF; every lane tree under 14 ps of skew
   * - ``slvt-share``
     - PASS, SLVT 3.3% (limit 25%), LVT 28.4%, RVT 68.3% of 93,520 logic cells
   * - ``scan-shift``
     - PASS, 13 chains hold all 19,849 scan flops and shift 64 bits each after their length (up to 2,384 cycles)
   * - ``reset-xcheck``
     - PASS, 26,370 output samples known (RTL)
   * - ``reset-xcheck-netlist``
     - PASS, 26,370 output samples known (routed netlist)
   * - ``latency-figures``
     - PASS, flit latency 6 cycles (limit 7), join latency without contention 9 to 10 cycles (limit 10)
   * - ``hand-mutants``
     - PASS, 19 of 20 caught (bar 14): ``dbe_lane_rx`` 8 of 8, ``dbe_retire_scanner`` 11 of 12, in 4.7 minutes. R007 (reset of ``barrier_held`` dropped) is caught by the case ``survivor_reset_scan_priority``. The survivor is R057 (reset of ``s4_valid`` dropped), which we read as changing no output, since the one stale pass writes back reset values; its proof did not close (see the verification document, Not covered)

The same checks on run r05's routed layout (before the clock port and macro
clock buffer changes) failed ``clock-report`` with ``core_clk`` insertion
378.5 ps and skew 82.5 ps at SS, both from the bank clock pins, each driven by
a copy of a BUFx4 leaf buffer; the flops alone reached 357.7 ps. Run r06 and
later give every macro clock pin a BUFx12 and take out the second buffer
behind each clock port. The other checks passed on r05 as well.

The long join latencies in the histograms come from the bursts, where
completions queue behind each other at one a cycle. The testbench's own
pin-to-pin figures for the same runs are 11 and 17 cycles, because they count
from the lane words at the pins and include the elastic buffers and
synchronizers.

Seen to fail
------------

Each check was run once on a bad input and failed as below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Bad input
     - Verdict
   * - ``gray-spread``
     - placed layout with ``u_lane1.eb_wr_gray[2]`` moved 260 um east
     - FAIL, ``wr_gray1`` spread 506.6 ps at SS (bit 2 at 609.2 ps), 371.3 at TT, 300.4 at FF
   * - ``clock-report``
     - placed layout, before any tree
     - FAIL, no clock tree on ``core_clk``, ``cfg_clk`` and the four lane clocks
   * - ``slvt-share``
     - netlist with every ``INVx1`` and ``AO32x1`` changed from RVT to SLVT
     - FAIL, SLVT 33.7%
   * - ``slvt-share``
     - placed netlist with ``--max-pct 3``
     - FAIL, SLVT 3.9% (limit 3%)
   * - ``scan-shift``
     - netlist with the SI of chain 5's 1,001st flop tied low
     - FAIL in the trace, chain 5 reaches no scan input after 1,000 flops
   * - ``scan-shift``
     - netlist with the SE of chain 9's 151st flop tied low
     - FAIL in the shift, chain 9 gives 64 unknown bits
   * - ``scan-shift``
     - chain 0's length given as 2,382 instead of 2,383
     - FAIL in the shift, 33 of 64 bits wrong
   * - ``reset-xcheck``
     - RTL with the reset of the completion FIFO's fill count removed, with the nine outputs
     - FAIL, ``cpl_valid`` unknown from 36 ns, 2,894 of 26,370 samples
   * - ``latency-figures``
     - RTL with two more transport registers in ``dbe_flit_stage``
     - FAIL, flit latency 8 cycles in both runs (the testbench failed too, and the probe still reported)
   * - ``latency-figures``
     - the passing logs with ``--flit-max 5``, and with ``--join-max 8``
     - FAIL, 6 over 5 and 9 over 8
   * - ``latency-figures``
     - passing logs edited by hand: a flit range of 6 to 7, the join figure deleted, the flit figure changed to 5
     - FAIL in each case (latency varies, figure missing, figure does not match the summary)
   * - ``latency-figures``
     - a testbench log without the probe
     - FAIL, no probe results
   * - ``latency-figures``
     - ``VERILATOR=false``, so the probe cannot be built
     - FAIL, the probe did not build
   * - ``hand-mutants``
     - a list whose change text occurs nowhere in ``dbe_lane_rx.sv``
     - FAIL, the text found 0 times, not once
   * - ``hand-mutants``
     - a list of one mutant that swaps the operands of an AND in ``dbe_retire_scanner``, with a bar of 1 of 1
     - FAIL, 0 of 1 caught (the mutant survived every run)

Not run
-------

The latency check has run with seed 1 only, and only on the RTL. The hand
mutants ran with seed 1 only, and only the 20 mutants of the list.
