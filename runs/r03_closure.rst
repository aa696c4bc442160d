Run r04: closing the layout failures of r02
===========================================

The r02 sign-off failed in equiv, drc, clocks, electrical and slack on causes
in the layout flow. We fixed those causes in the flow scripts and rebuilt the
whole layout from the 01:10 synthesis (74,959 cells), the same netlist as r03.
The rows ``r04`` in ``runs/runs.csv`` hold the stage figures. Every stage of
this run ran at 8 threads and the layout took about 6 minutes from floorplan to
GDS. Sign-off then ran only on the checks that the fixes touch.

Causes and fixes
----------------

**Macro clocks.** The clock tree stage took each macro clock pin off before the
tree was built and later hung it on the leaf net of the nearest scan flop. That
flop could sit behind a clock gate, so banks 1 to 15 and ``u_scanner.u_pointer``
were clocked only while an unrelated gate was open. The stage now keeps the net
that each pin came from and looks for the nearest flop only on nets that are
reached from it through tree buffers. Each macro pin then gets its own buffer,
a copy of that flop's leaf buffer, driven from the same net and placed just
outside the macro halo. All 22 macro clock pins found a leaf on the ungated
core_clk tree (``_021001_``), and none of them adds load to a flop leaf now.

**Power grid vias.** The grid stacked vias from M6 straight to M9 with a cut
pitch of 0.114 um. That gave V6 cuts closer than 45 nm and left M7 landing pads
as wide as the 1.6 um M9 strap, over the 0.64 um M7 limit. M7 now has straps of
0.544 um under the M9 straps, and each level has its own connection. M6 to M7
uses a cut pitch of 0.078 um and M8 to M9 uses 0.114 um. The DEF shows the
result, with V6 cuts of 32 nm at 46 nm spacing:

.. code-block:: text

   via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46 + ROWCOL 4 7
   via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40 + LAYERS M8 V8 M9 + CUTSPACING 74 74 + ROWCOL 14 14

**Root mux slew and port buffers.** The 0.73 ns slew at the root clock muxes
came from ``test_mode``, which drives the select of all six root muxes across
the die. The clock ports themselves were not the problem. The repairs skip nets
under case analysis, so neither ``test_mode`` nor ``scan_en`` had ever been
buffered. The placement stage now lifts their case analysis, runs
``buffer_ports`` and the electrical repair, and then reads the SDC again. Each
clock port also gets a BUFx4 at its pin ahead of its root mux, because
``buffer_ports`` leaves clock inputs out.

**Clock pin slew.** The 195 clock pins at 142 ps were the flops that shared a
leaf with a macro clock pin. The macro buffers above remove that load. The tree
builder also gets a sink slew aim of 75 ps at SS, which is about 50 ps at TT.
Nothing was added to the SDC.

**Shift hold.** Hold was repaired with the functional SDC alone, which holds
``scan_en`` at 0, so the chains and scan inputs were never repaired. The clock
tree and route stages now repair hold under the shift SDC after the functional
pass. They then read the functional SDC again and repair setup once more. The
SDC switch deletes the old mode's clocks and takes back its port exceptions
first, because the functional SDC has no hold check from ``scan_in``.

**Route stage figures and libraries.** The route stage reported on the global
route estimate, because the extraction reaches the timer only through a SPEF.
It now writes the SPEF and reads it back for each corner, and so does the final
stage. The fast corner had loaded both SIMPLE_RVT_FF releases (211120 and
250407). Every corner now loads one fixed release of each library group.

Results
-------

Sign-off ran ``--only slack,clocks,electrical`` into
``build/signoff_closure``. The equivalence of the routed netlist was checked
against the RTL reference of synthesis (scan_en held at 0, scan outputs left
out, fill, decap and tap cells removed from a scratch copy of the netlist).
The drc check ran into ``build/signoff_closure_drc`` and was stopped after
18 of its 103 windows, because it runs for about 45 minutes. The r02 figures
in the drc row are counted in the same 18 windows of the r02 run.

.. list-table::
   :header-rows: 1

   * - Check
     - r02
     - r04
   * - equivalence, macro inputs
     - 17 of 1,638 differ
     - equivalent, 19 macros compared at their pins
   * - drc, in the first 18 of the deck's 103 windows
     - V6.S.1-2-3 216, M7.W.2 19
     - V6.S.1-2-3 0, M7.W.2 0, M5.W.5 8
   * - clock pin slew at TT
     - 142 ps on 195 pins
     - not finished when this record was written
   * - electrical slew at SS
     - 17 pins, worst 0.734 ns (``u_core_clock_mux.u_select/A``)
     - 21 pins, worst 0.331 ns (``rebuffer576/A``)
   * - ports without a buffer
     - 75
     - 3
   * - shift hold at SS
     - -238 ps, 122 endpoints
     - -282 ps, 21 endpoints
   * - shift output hold
     - -14 to -25 ps, 41 outputs
     - met
   * - func setup at SS / TT / FF
     - +27.5 / +183.5 / +267.2 ps
     - +34.9 / +218.3 / +280.0 ps
   * - func hold at SS / TT / FF
     - +17.9 / +11.2 / +5.2 ps
     - +21.4 / +9.2 / +4.3 ps
   * - route stage setup (core_clk)
     - +14.8 ps on the estimate
     - +52.1 ps extracted (final +52.1 ps)

Lines from the report::

   OPEN  electrical   10 of 13 items passed, 794 s
           fail slew/func/SS: 21 pins over; worst rebuffer576/A 0.3314 ns (at most 0.32), rebuffer573/A 0.3312 ns (at most 0.32)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: s_axi_arvalid, s_axi_awvalid, s_axi_wvalid
   OPEN  slack        33 of 36 items passed, 800 s
           fail hold/shift/SS: -0.28228 ns (at least 0), s_axi_wvalid to u_regs.s_axi_wready$_SDFF_PP0_/D; 21 of 41380 endpoints miss, by 2.532 ns in all

The equivalence check found no difference between the routed netlist and the
RTL, with all 19 macros compared at their pins and scan_en held at 0.

The router again ended with no violations, and global route left 12 gcell edges
one track over. The shift hold repair added 2,214 buffers in the clock tree
stage and 1,199 in the route stage, and the final stage has 95,361 cells
(r03: 91,831) at 55.9% utilization.

Still open
----------

The remaining shift hold misses are all AXI inputs into ``u_regs``. In shift
mode ``test_clk`` reaches the cfg_clk root mux through the chain of inverters
that the placement repair built when it treated ``test_clk`` as a data net,
because it is no clock in the functional SDC. The cfg registers are then
clocked about 220 ps after the core registers, against which the shift SDC
counts its port delays. The route stage did repair these paths, but the
functional setup pass that follows removed 344 buffers and resized 20,235
cells, and undid part of it. The next step is to build the ``test_clk``
branch to each root mux as a clock branch (for instance with
``repair_clock_nets`` under the shift SDC), so that shift skew stays close to
functional skew.

The 21 electrical pins are on the ``scan_en`` tree, which is repaired only in
the placement stage and ends 2 to 4% over the 0.32 ns limit after routing. A
slew margin of 10% on that repair should clear them. The three AXI valid inputs
lost their port buffers in a later repair. Holding the nets between each port
and its buffer should keep them. Neither change was built or checked in this
run, so neither is in the flow.

The clocks check had not finished when this record was written (its
audits ran for over 40 minutes, and r02's clocks check took 54). Its result
will be in ``build/signoff_closure/report.json``. A timing session of our own
on sign-off's TT parasitics, with a 60 ps limit on the clock paths, listed no
pin, but it listed none at 30 ps either, so it proves nothing and the clock
slew fix is unconfirmed. The 18 drc windows also show 8 markers of M5.W.5
(M5 stubs of 24 nm against 44), which r02 had not shown in the same windows.
Whether sign-off counts them as stock markers is not known yet.

The sign-off equivalence check (``--only equiv``) was not run. The
equivalence figure above is from the project's own check on the routed
netlist, which was not shown failing on a bad netlist in this run.
