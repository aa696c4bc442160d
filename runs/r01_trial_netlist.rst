Run r01: trial netlist, placement, clock tree and first route
=============================================================

The first full-size netlist (RTL of commit ``b5a5dc4``, DESKEW_DEPTH 12, 23:18
synthesis) went through the floorplan, placement, clock tree and route stages
of the flow, all at the slow corner (SS, 0.63 V, 100 C) with 5% derates. The
join units were still under test at the time, so this run judged the floorplan
and the flow, not the final RTL.

Synthesis
---------

75,443 cells, 20,351 registers and 23,567 um² of cells. The layout estimate of
synthesis put core_clk at -509 ps, from the scanner's FUA match
(``u_scanner.s3_seq`` to ``u_scanner.s4_fua``), with the barrier table and the
context banks' ready logic next.

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_context`` (16 banks)
     - 25,921
   * - ``u_scanner``
     - 23,232
   * - ``u_deskew``
     - 7,058
   * - ``u_completion``
     - 4,683
   * - ``u_intake``
     - 3,307
   * - ``u_merge``
     - 3,268
   * - ``u_flit``
     - 2,541
   * - ``u_control``
     - 1,482
   * - ``u_lane0`` .. ``u_lane3``
     - about 619 each
   * - ``u_eb_read0`` .. ``u_eb_read3``
     - about 275 each
   * - ``u_regs``, top and wrappers
     - about 385

The planned size was 50,000 cells, so DESKEW_DEPTH was then set to 8, the
value of the allowed 8 to 16 nearest that plan.

Layout
------

The core came out at 311.7 x 156.1 um (48,650 um²) at 53.4% starting
utilization. Placement repair took core_clk from the synthesis estimate to
+10.1 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - cells
     - cell area (um²)
     - utilization
   * - placed
     - +10.1
     - 0
     - +17.4 (ideal clocks)
     - 82,236
     - 13,724
     - 53.4%
   * - clock tree
     - +7.2
     - 0
     - +5.9
     - 91,746
     - 14,600
     - 55.2%
   * - routed, extracted
     - +1.6
     - 0
     - +7.8
     - 93,625
     - 14,752
     - 55.6%

The other clocks kept 500 to 640 ps of setup slack. The router left no
violations, and global route reported a few single-track overflows near
(165 to 199, 65 to 70) um, in the central band beside the register files.

Findings and fixes
------------------

The flit output registers first landed up to 236 um from their east pins, so the
registers next to each interface's ports are now held in a strip along their
pins (within about 20 um). Without reading the SDC again behind the clock tree,
hold repair padded every input with about 330 ps of buffers, because the port
budgets follow the tree's mean arrival. About 450 router faults at the register
files' pin edges came from M5 vias on their pins. A thin M5 keep-out along each
pin edge cleared them, and abutted bank pairs (1,760 M4 spacing markers) now
stand 0.108 um apart.

Left open
---------

Hold repair added about 6,300 buffers, most on scan and lane input paths. The
register-file clock pins arrived up to 419 ps after the core_clk source
(``u_scanner.u_remote.u_macro/rclk``), over the 350 ps insertion target, while
the flops saw 324 to 345 ps with 21 ps of skew. No sign-off run was made on this
database.
