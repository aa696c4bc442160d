Run r02: layout to GDS and the first whole sign-off
===================================================

The netlist of the 00:18 synthesis (DESKEW_DEPTH 8, 73,858 cells, 19,775
registers) went through floorplan, placement, clock tree, route and the new
final stage, and the final DEF was streamed to GDS with the kit's cell
layouts. The fakeram and fakeregfile macros have no layout in the kit, so they
stay empty cells in the GDS and sign-off takes them as black boxes. The whole
sign-off then ran on that database with ``-j 8``.

The verdict is **SIGNOFF FAIL**: 16 checks passed, 12 failed and the bench is
open. The run took 55 minutes, with 12.4 GB in its largest process. The GDS side is clean (lvs, routing and placement pass, every row is
filled), and functional timing passes at all three corners. The failures are
in the flow stages before the final one and in the RTL under test.

Stage figures
-------------

Slack is the worst over all clocks (core_clk in every stage after the
floorplan), from each stage's own report. The route stage still times on the
global-route estimate, because the extraction reaches the timer only through
a written and re-read SPEF, which the final stage does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Cells
     - Utilization
   * - floorplan
     - -1406.5
     - -191,120
     - +9.2
     - 73,839
     - 52.4%
   * - place
     - +56.6
     - 0
     - +17.1
     - 80,289
     - 53.4%
   * - clock tree
     - +19.2
     - 0
     - +5.5
     - 88,569
     - 55.1%
   * - route
     - +14.8
     - 0
     - +5.8
     - 90,583
     - 55.4%
   * - final (extracted)
     - +25.8
     - 0
     - +5.2
     - 90,583
     - 55.4%

Global route left 13 gcell edges one track over their adjusted capacity, all
with free tracks, and the router ended with no violations. The core is
309.9 x 155.0 um (48,021 um²) with 14,325 um² of cells. ``runs/runs.csv``
has the same figures for this run and for r03 below.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Class
     - Likely fix
   * - slack
     - setup +27.5 / +183.5 / +267.2 ps and hold +17.9 / +11.2 / +5.2 ps in
       func mode at SS / TT / FF; shift hold -238 ps at SS (122 of 41,364
       endpoints), and output hold -14 to -25 ps (41 of 250 outputs)
     - flow
     - Hold is repaired with the func constraints alone. Repair hold in shift
       mode too, with scan_en left free.
   * - equiv, rtl
     - 17 of 1,638 macro inputs differ (clock pins of banks 1 to 15 and both
       clocks of ``u_scanner.u_pointer``); rtl also leaves 82 registers
       undecided (``u_flit.s2_partial``)
     - flow; tool for the undecided registers
     - See the macro clock note below. Prove ``u_flit`` in the equivalence
       check and list it under ``[[retimed]]`` if it holds.
   * - gatesim
     - 0 of 16 runs pass on the synthesized and the final netlist
     - design, and flow for the final netlist
     - The synthesized netlist answers an AXI read during reset in every test,
       which needs isolating in synthesis or the register block.
   * - power, ir
     - could not run, the workload fails on the final netlist
     - flow
     - Follows the macro clocks.
   * - drc
     - 1,160 markers: 1,054 of V6.S.1-2-3 and 106 of M7.W.2
     - flow
     - All lie in the grid's M6 to M9 via stack. Add M7 straps and connect
       M6 to M7 and M7 to M8 separately, each with a cut pitch that keeps
       V6 cuts 45 nm apart.
   * - clocks
     - clock slew 142 ps at TT against 60 ps (195 of 19,775 clock pins,
       worst ``u_scanner.ctx_rd_conn[6]``)
     - flow
     - Check whether these leaves also carry a macro clock pin. Otherwise
       bound the tree's slew.
   * - electrical
     - 17 pins over the slew limit at SS, worst
       ``u_core_clock_mux.u_select/A`` at 0.734 ns against 0.32; 75 ports
       (``desc_data`` and others) reach logic without a buffer
     - flow
     - Buffer the core_clk port ahead of the root mux, and buffer the ports
       in the placement stage.
   * - bench, coverage, mutants
     - 4 of 17 bench runs fail, all on ``tb/pending``; coverage and mutants
       could not run because test=ordering and test=workload fail on the RTL
     - design
     - The join units are still under test.
   * - record
     - ``runs/signoff.csv`` has no row
     - flow
     - Run once with ``--record`` when the rest passes.

The checks that passed are lock, size, placement, design, structure, grid,
crossings, macros, lvs, parasitics, corners, routing, exceptions, constrained,
sdc and goals. Wire length is 691,382 um with 993,574 vias.

Lines from the report::

   FAIL  slack        30 of 36 items passed, 1008 s
           fail hold/shift/SS: -0.23818 ns (at least 0), scan_in[11] to u_lane2.eb_storage[144]$_DFFE_PP_/SI; 122 of 41364 endpoints miss, by 5.873 ns in all
   FAIL  equiv        5 of 6 items passed, 1066 s
           fail macros: 17 of 1638 macro inputs differ from the synthesised netlist: u_scanner.u_pointer.u_macro/rclk, ...
   FAIL  drc          3 of 5 items passed, 2632 s
           fail rule/M7.W.2: 106 of 'Max. horizontal width of M7 : 640nm' at (83.16, 21.06) ...
           fail rule/V6.S.1-2-3: 1054 of 'Min. spacing between V6 : 45nm' at (83.32, 20.95) ...
   FAIL  electrical   6 of 13 items passed, 996 s
           fail slew/func/SS: 17 pins over; worst u_core_clock_mux.u_select/A 0.7343 ns (at most 0.32) ...
   PASS  lvs          7 of 7 items passed, 849 s

Macro clocks
~~~~~~~~~~~~

The clock tree stage takes each macro clock pin off before the tree is built
and hangs it on the leaf net of the nearest flop afterwards. Bank 0 and the
two other register files landed on leaves of the ungated core_clk tree
(``clknet_leaf_577__020993_``). Banks 1 to 15 and ``u_scanner.u_pointer``
landed on leaves of gated trees (``clknet_leaf_3__021051_`` and the like), so
those macros are clocked only when some unrelated clock gate is open. That is
a functional change, which explains the equivalence failure and probably the
final netlist's gate simulation and workload failures. The stage should only
choose flops whose leaf net descends from the pin's own clock net.

Left unchecked
--------------

The own checks were not run on this database. The deck ran on 103 of the
die's 512 windows. During the run the RTL changed and a hand-off build made
the whole layout again from a new synthesis (r03 in ``runs/runs.csv``: 74,959
cells, setup +28.6 ps and hold +0.8 ps after extraction). Sign-off had
already read its inputs, and its report names the r02 DEF, but the files in
``build/layout`` and ``build/handoff`` are now those of r03, which has had no
sign-off. Two short sign-off runs on a scratch copy without a layout also
overlapped the first ten minutes of this one.

The layout picture ``runs/layout.png`` is the route stage's picture, drawn
at 0.22 um a pixel and reduced to 1,000 pixels wide. Drawn directly at that
width (about 0.31 um a pixel) the renderer leaves the standard cells out.
