Runs r05 to r08: RTL freeze and layout closure
==============================================

This record covers the last RTL changes, the RTL freeze, the four layouts built
from the frozen synthesis (r05 to r08), the whole sign-off runs r05 and r08 and
the partial runs between them. The stage figures of r05, r07 and r08 are the
rows of ``runs/runs.csv`` written by ``scripts/run_rows.py`` from the stage
reports; r06 was overwritten by r07 before its rows were taken, and its two
figures below come from the final report and the own clock check read at the
time. Every layout stage ran at 8 threads; each layout took 6 to 8 minutes from
floorplan to GDS.

Last RTL changes
----------------

Both change ``u_regs`` and ``u_scanner`` only, at commit ``c0834b7``.

- ``dbe_regs``: the bench run ``test=core_reset`` found no SLVERR for an
  access caught by a core reset, because the response was decided before the
  reset synchronizer showed the reset. Each access now waits one more
  ``cfg_clk`` cycle after it executes, and the write strobe goes out only with
  an OKAY decision. The run then answered 2 of its 8 offsets with SLVERR and
  passed.
- ``dbe_retire_scanner``: the join unit's own bench lost a plain completion
  at a backlog of exactly 48, because a completion taken on the last edge
  still held its credit for one cycle. The credit count of the queue pop and
  the barrier drain now leaves it out. The new single-take stall scenario of
  ``test=stall`` fails on the scanner before this change and passes after it.

RTL freeze
----------

The synthesis of these runs (74,869 cells, 19,785 registers) gives 23,316.6 um²:
12,078.5 um² of the 19 macros and 11,238.1 um² of standard cells. Counting each
flop at its scan twin's size, as the floorplan does, the cells take 12,925.8
um², so 25,004.3 um² in all. At 52% starting utilization on a 2:1 rectangle
that is a core of 309.744 x 155.250 um (48,087.8 um², the height rounded up to
whole rows and the width to whole sites), and with a 2.16 um margin a die of
314.064 x 159.570 um, 50,115.2 um². These figures, the 19 macro origins and the
pin order are fixed in ``flow/settings.tcl``; the macro stage stops if its
placement differs from the list, and a rebuild with the pin order moved into
the settings gave a byte-identical DEF.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - r05
     - first layout of the frozen netlist: test clock rebuilt as a clock and balanced in shift mode, port buffers kept, setup passes after the shift hold repair take no buffer out, electrical repair of the case-analysed nets on the global routes
     - routed with no DRC from the router; final setup +34.7 ps on the flow's own estimate; whole sign-off below
   * - r06
     - the buffer chained behind each clock port's root buffer taken out; a BUFx12 for every macro clock pin
     - final setup +20.4 ps; own clock check ``core_clk`` insertion 378.5 -> 325.1 ps, skew 82.5 -> 57.5 ps at SS
   * - r07
     - test clock pin buffer as BUFx12 with one trunk buffer; lane branch balanced like the cfg branch
     - partial sign-off (electrical, slack): both pass
   * - r08
     - M7 straps at half the M9 pitch
     - partial sign-off (power, ir): drop 2.94% on VSS and 2.37% on VDD; whole sign-off below

Whole sign-off r05
------------------

Run at commit ``a68c38b`` on the r05 layout, 53 minutes at 8 cores. The
failed checks marked FAIL had only stale pending rows under them (nothing
failed but the row itself); the open ones were::

   OPEN  electrical   9 of 13 items passed, 754 s
           fail slew/func/SS: 4 pins over; worst test_clock_cfg/A 0.4748 ns (at most 0.32), test_clock_lanes/A 0.4732 ns (at most 0.32)
   OPEN  bench        16 of 17 items passed, 1244 s
           fail run/test=ordering: ... write taken on connection 0 with its window full
   OPEN  gatesim      13 of 16 items passed, 1640 s
           fail final/test=skew: fails from seed1, seed2, seed3, ones: ... flit 1c7b313631e44f18dc5e23e7b8e5dc25 forwarded but never sent as a data flit
   OPEN  ir           0 of 2 items passed, 2823 s
           fail drop/VDD: 3.0394 % (at most 3), 21.3 mV at clkbuf_0__021003_ (173.502, 72.63)
           fail drop/VSS: 4.296 % (at most 3), 30.1 mV at u_scanner.u_pointer.u_macro (193.342, 79.584)
   OPEN  mutants      0 of 1 items passed, 1152 s
           error run: with no mutant on, run test=workload of minium_dbe_tb does not pass on the RTL as Yosys reads it

Every other check passed: lock, size, placement, design, structure, grid,
crossings, equiv (now with the macro clocks on the ungated tree), lvs,
parasitics, slack (func and shift, every corner: setup +47.2 ps, hold +7.5
ps), corners, macros, rtl, routing, power, drc (103 windows of 512), clocks,
exceptions, constrained, sdc and goals. Shift-mode hold, the r02 and r04
failure, passed once the test clock was rebuilt.

What the failures were:

- The test clock's slew: the port buffer left on ``test_clk`` was a BUFx2
  that drove 400 um of wire to the core, lane and cfg groups. Fixed in r07.
- ``test=ordering``: the bench's model judged a write's window at the
  handshake; fixed in the bench (window entry three cycles later).
- ``test=skew`` on the final netlist: a bench fault. At each skew episode the
  bench pulled the lane resets and forgot the word each lane was driving,
  which the receiver may still capture and forward. The RTL run failed the same
  way at 5 of seeds 1 to 16; with the bench fixed all 16 pass.
- IR drop at the register files, which draw 5.5 mW each (the grid had been
  sized for 2 mW): most of the drop lay along the M6 straps to an M7 strap of
  the same net up to 10.8 um away. Fixed in r08 with M7 at 10.8 um.
- Mutants: a tool fault, kept open in ``signoff/pending`` (see the
  verification document, "Not covered").

Whole sign-off r08
------------------

Run at commit ``ed0d72b`` on the r08 layout, 61 minutes at 8 cores. The
verdict was SIGNOFF OPEN, with 27 checks passed and two open, both on the
pending list::

   OPEN  mutants      0 of 1 items passed, 1658 s
           error run: with no mutant on, run test=workload of minium_dbe_tb does not pass on the RTL as Yosys reads it: ... engine not ready after reset, STATUS 00000000 [open: tool: ...]
   OPEN  record       0 of 1 items passed, 0 s
   figures: bench_desc_per_kcycle=1000 bench_nack_per_kcycle=1000 bench_rack_per_kflit=1000 bench_cpl_per_kflit=1284 bench_barrier_peak_entries=61 bench_flit_latency_cycles=11 bench_join_latency_cycles=17 synth_cells=74850 die_area_um2=50115 core_area_um2=48088 cell_area_um2=14390 wire_length_um=7.0341e+05 power_mw=125.42 period_ns=1 setup_slack_ns=0.031369 hold_slack_ns=0.008105 timed_endpoints=83280 exceptions=16 excepted_endpoints=412 max_delays_ns=0.8
   SIGNOFF OPEN minium_dbe (not signed off): 27 passed; open: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, size, design, placement, structure, grid, crossings, lvs,
parasitics, electrical, slack, coverage, corners, bench, equiv, macros,
routing, power, gatesim (16 of 16), rtl, ir, drc, exceptions, clocks,
constrained, sdc and goals.

The worst slack of each mode and corner, read from the check's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +31.4 / +186.4 / +255.9 ps
     - +13.3 / +11.3 / +8.1 ps
   * - shift
     - +522.1 / +598.9 / +644.7 ps
     - +13.3 / +11.3 / +8.1 ps

IR drop (static, ideal supplies on the M9 straps, activity of the workload on
the final netlist): VSS 20.6 mV (2.94%) at ``macro_clock_buffer_19`` beside a
register file, VDD 16.6 mV (2.37%) at the core root mux. Power 125.4 mW, of
which the macros' Liberty views give about 62 mW.

The own checks on the r08 layout all passed (``doc/own_checks.rst``). The
``record`` check wants a first row in ``runs/signoff.csv``, which a run with
``--record`` writes.

Run r08 was then repeated whole with ``--record`` (same commit and layout, 48
minutes at 8 cores). It gave the same 27 passes and the same figures, and wrote
the 20 figures of ``runs/signoff.csv``, which is that command's output and is
committed as written. Its ``record`` item failed only on the pending row,
which has been removed since::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row minium_dbe:record: remove the row
           note: 20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL minium_dbe (not signed off): 27 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

With the row gone and the file committed, the open item left is ``mutants``.
