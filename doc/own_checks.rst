Own checks
==========

The sign-off command judges timing, crossings, power and the testbench, but a
few rules of the specification fall outside what it measures. We check those
ourselves with seven make targets, which ``make own-checks`` runs together and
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
     - the flit and join latencies that the testbench prints
     - the testbench's ``workload`` and ``skew`` runs
     - 7 and 10 core cycles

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
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
``s_axi_rvalid`` and ``scan_out`` are sampled at every falling edge of
``core_clk``, for 400 cycles after each release, 29,300 samples in all. The
same bench runs the RTL with the macro models and the gate netlist with the
cell models. The reset lengths can be shortened with ``+core_reset_cycles=N``,
``+lane_reset_cycles=N`` and ``+cfg_reset_cycles=N``. Note that on the RTL even a
one-cycle reset leaves no control output unknown, so the check finds missing
resets rather than short ones.

Latencies
---------

The testbench prints ``FIGURE flit_latency_cycles`` and
``FIGURE join_latency_cycles`` at the end of its ``workload`` and ``skew`` runs.
The check runs both in the simulator in four states with seed 1 and reads the
figures. A run that does not end with ``BENCH PASS`` fails the check too,
because the bench also fails a flit latency that is not constant. The limits can
be changed with ``--flit-max`` and ``--join-max`` of
``scripts/latency_figures.py``.

Results
-------

The layout checks ran on ``build/layout/3_place`` (82,335 logic cells, 20,351
scan flops). The clock report also ran on a trial clock tree, built on a copy
of an earlier placement only to exercise the check, with 818 buffers on
``core_clk`` and one on ``cfg_clk``, and with no balancing between them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Check
     - Input
     - Verdict
   * - ``gray-spread``
     - placed
     - PASS, worst bit 144.1 ps (SS, ``rd_gray3`` bit 3), worst spread 26.6 ps (SS, ``rd_gray1``)
   * - ``gray-spread``
     - trial tree
     - PASS, worst bit 154.8 ps, worst spread 27.9 ps
   * - ``clock-report``
     - placed
     - FAIL, no clock tree on any of the six clocks
   * - ``clock-report``
     - trial tree
     - FAIL, ``cfg_clk`` insertion 230.6 ps from ``core_clk``'s at SS. ``core_clk`` insertion 294.4 ps and worst skew 42.0 ps pass
   * - ``slvt-share``
     - placed
     - PASS, SLVT 4.4%, LVT 32.5%, RVT 63.1%
   * - ``scan-shift``
     - placed
     - PASS, chains 0 to 6 of 2,383 flops, chain 7 of 2,380, chain 8 of 58 and chains 9 to 12 of 308
   * - ``reset-xcheck``
     - RTL
     - PASS, 29,300 samples known
   * - ``reset-xcheck-netlist``
     - placed
     - FAIL, ``scan_out`` unknown in all 2,930 of its samples, the other nine outputs known
   * - ``latency-figures``
     - RTL
     - FAIL, neither run passes. The ``workload`` run ends on the bench's watchdog with no figures, and the ``skew`` run prints 11 and 19 cycles

The netlist reset failure is real. In functional mode ``scan_out`` is the QN of
the last flop of each chain, and the chains end on data flops without a reset
(chain 0 ends on ``u_deskew.g_lane[3].entry_q[219]``). Either each chain must end on a
flop that a reset clears, or ``scan_out`` must be forced low outside scan.

The latency failure has two causes. Neither run passes yet, and the bench counts
both figures from the lane words at the pins (9.3 to 10.3 ns for flits, 15.3 to
18.1 ns for acknowledgments), while the limits count from the elastic-buffer
read and from the CRC check of the acknowledgment flit. The check will keep
failing until the bench prints the figures from those points.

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
     - RTL with the reset of the completion FIFO's fill count removed
     - FAIL, ``cpl_valid`` unknown from 36 ns, 2,894 samples
   * - ``latency-figures``
     - logs with a flit latency of 8, without the join figure, with an unreadable figure line, and a join limit of 8
     - FAIL in each case

Not run
-------

The routed layout does not exist yet, so neither the extraction path of the
timing checks nor a read of extracted SPEF has been run, and the clock report
has not seen the flow's own tree. The latency figures have not been read from a
passing run.
