Runs r12 and r13: hold margin, clean rebuild and release 1.0
============================================================

Run r12 gave the layout a hold margin, and run r13 is the clean rebuild of the
release commit ``02e1170``: a fresh clone with an empty build folder, built by
``make signoff`` from the RTL to GDS, with the own checks and the whole
sign-off run recorded. Its sign-off is SIGNOFF PASS, and the release run on the
same build, ``--release`` in a run of its own, also passed.

Hold margin (r12)
-----------------

Hold at FF was +4.3 ps in r11, because the flow repaired hold to 0 ps and the
fast-corner paths along the scan chains inside the context banks came out just
above it. A chip that times the block flat reads hold inside a block 4 to 6 ps
worse than the block alone, so that margin is thin for integration. The flow
now repairs hold, in both modes, to 10 ps (``hold_margin`` in the layout
settings). Nothing else changed, and the netlist is the same.

The flow's own report at route gave hold +9.4 ps and setup +35.1 ps on
``core_clk`` (r11: +4.1 and +31.2), with 40 cells fewer. Sign-off limited to
``--only electrical,slack`` (run ``so_hold``) passed both groups::

    PASS  electrical   13 of 13 items passed, 918 s
    PASS  slack        36 of 36 items passed, 922 s
    figures: period_ns=1 setup_slack_ns=0.04635 hold_slack_ns=0.008512

The worst hold path at FF is still a chain step inside bank 9
(``g_entry[2].data_q[5]`` to the SI pin of ``g_entry[0].data_q[5]``), now at
+8.5 ps.

Bench and mutants
-----------------

The case ``survivor_reset_scan_priority`` catches hand mutant R007 (the reset
of ``barrier_held`` dropped), as the verification notes describe. R057 (the
reset of ``s4_valid`` dropped) still survives. Its proof miter now ties the
barrier table's drain pointer, which it had missed, but the induction at depth
4 is still UNKNOWN (367 s) and the property-directed engine reached no result
in 40 minutes, so R057 is not proved.

Clean rebuild (r13)
-------------------

The release commit was cloned into a new folder beside the project's other
work, with ``build`` linked to a new empty folder, and built with::

    make signoff SIGNOFF_FLAGS="--record -j 12"

Synthesis gave 75,385 cells and 19,849 registers (23,368.4 um2), as at r11,
and the routed DEF is byte-identical to r12's, so r12's figures above are also
r13's. A first attempt, on commit ``c311e39`` with ``--record --release``
together, ran every own check to a pass and then stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``. The record and the release are now two runs.

The whole sign-off of r13::

    PASS  mutants      2 of 2 items passed, 1737 s
            90 % (at least 85), 27 of 30 caught; control 100 %, 20 of 20
    PASS  drc          3 of 3 items passed, 1820 s
    PASS  power        8 of 8 items passed, 1825 s
    PASS  ir           2 of 2 items passed, 2057 s
            drop/VDD 2.4019 % (at most 3), 16.8 mV at u_core_clock_mux.u_mux
            drop/VSS 2.3199 % (at most 3), 16.2 mV at u_scanner.u_remote.u_macro
    PASS  goals        5 of 5 items passed, 0 s
            die_area_um2 50115 (at most 50115)
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS minium_dbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 22 groups (lock, placement, size, design, structure, grid, bench,
macros, coverage, equiv, crossings, parasitics, electrical, slack, corners,
lvs, gatesim, rtl, routing, exceptions, constrained, clocks and sdc) passed
too. ``runs/signoff.csv`` is this run's record.

The own checks of ``make signoff`` all passed on r13's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gray-spread
     - worst bit 200.4 ps (limit 800), worst spread 58.6 ps (limit 150)
   * - clock-report
     - ``core_clk`` insertion 323.4 ps (limit 350), worst skew 44.5 ps (limit 80)
   * - slvt-share
     - SLVT 3.3% (limit 25%) of 93,520 logic cells
   * - scan-chains, scan-shift
     - 13 chains hold all 19,849 scan flops and shift 64 bits each
   * - reset-xcheck, RTL and netlist
     - 26,370 output samples known
   * - latency-figures
     - flit 6 cycles (limit 7), join 10 cycles (limit 10)
   * - hand-mutants
     - 19 of 20 caught (bar 14), R057 survives

Release run
-----------

``signoff run signoff/minium_dbe.toml --release -j 10 --out
build/signoff_release`` on r13's build, after the record run, applied the
release bars and compared every figure with ``runs/signoff.csv``::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS minium_dbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``. Nothing was pending, so no item was open.
The hand-off views were built by ``make handoff`` in the same clone and read
back by ``make check_views`` (every step passed); the integration notes carry
their figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (``ed0d72b``, whole sign-off)
     - r11 (``df826eb``, ``--only``)
     - r13 (``02e1170``, whole sign-off)
   * - verdict
     - SIGNOFF OPEN (mutants)
     - not a sign-off
     - SIGNOFF PASS
   * - setup SS / TT / FF (ps)
     - +31.4 / +186.4 / +255.9
     - +44.0 / +186.8 / +255.1
     - +46.4 / +194.8 / +262.0
   * - hold SS / TT / FF (ps)
     - +13.3 / +11.3 / +8.1
     - +22.0 / +14.0 / +4.3
     - +24.0 / +14.9 / +8.5
   * - IR drop, worst rail
     - VSS 2.94%
     - not run
     - VDD 2.40%
   * - global-route overflow
     - 22
     - 0
     - 0
   * - routed cells
     - 91,831
     - 93,560
     - 93,520
   * - power at TT, workload
     - 125.4 mW
     - not run
     - 125.6 mW
   * - mutants, all / control
     - not run: with no mutant on, the mutant flow's workload run failed (tool row, pending)
     - 27 of 30 / 20 of 20 (``so_mut2``)
     - 27 of 30 / 20 of 20
   * - hand mutants
     - 18 of 20
     - 18 of 20 (first rebuild attempt, ``c311e39``)
     - 19 of 20

Setup is the functional mode's. Hold is the worst of both modes; the
functional mode alone holds +26.1 ps at SS. The flow's rows of r12 and r13 are in ``runs.csv``.

Not checked
-----------

The DRC deck ran on 103 of the die's 512 windows, as the sign-off command
samples them, and 52,375 markers in 14 rules that stock blocks also break were
not judged. ASAP7 has no LVS deck, so LVS traced the GDS's metal to the cells'
pins and extracted no device. The 19 macros are the kit's abstract models, so
their timing, power and drop are estimates. The equivalence of the RTL with the
netlist rests on 20,000 random cycles for 8 of 61,422 compare points. Mutants
12, 16 and 23 of the sign-off draw and hand mutant R057 survive; the first
three are argued in the verification notes and R057 is not proved.
