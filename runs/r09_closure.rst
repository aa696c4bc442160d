Runs r09 to r11: closure after the freeze
=========================================

These runs follow the whole sign-off of r08 (commit ``ed0d72b``, SIGNOFF
OPEN on the mutant check alone). They take the mutant check to a pass, fix
a starvation fault that a bench probe found, and remove the layout's last
thin margins. No whole sign-off run was made on them: every figure below
comes from a sign-off run limited with ``--only`` or from the flow's own
reports, and the run that made it is named. The clean rebuild and its whole
sign-off are still to be run.

Mutant check
------------

The sign-off mutant flow reads the RTL through Yosys, which wrote the two
variable-offset stores ``eb_storage[wr_bin_q*32 +: 32]`` (``dbe_lane_rx``) and
``durable_points[s5_conn*8 +: 8]`` (``dbe_retire_scanner``) as part-selects at
a negative index that Verilator placed wrongly. We recoded both as loops of
constant-offset words with a decoded write enable (commit ``93eae5d``). The
synthesized netlist came out byte-identical to the frozen one, and
``make eqcheck-freeze`` proves it equal to the RTL of the freeze commit
``c0834b7`` (EQUIVALENT, 38 s); against the RTL before the freeze
(``b5c0ec3``) the same check fails (NOT-EQUIVALENT).

With no mutant on, every bench run then passed, and the first draw caught
23 of 30 (bar 26) and 20 of 20 in control logic. Four new cases catch
mutants 1, 20, 24 and 28::

    PASS  mutants      2 of 2 items passed, 502 s      (run so_mut2, commit 005b3a2 with the cases)
            90 % (at least 85), 27 of 30 caught

Survivors 12, 16 and 23 are argued in the verification notes, not proved.
The pending row was removed.

Barrier starvation
------------------

Settling the bench's bound of 16 completions, a probe of the bench runs
showed a flush on connection 54 (workload, seed 1) released in cycle 8360 and
taken in 12214 with ``cpl_ready`` high: 1,111 barrier completions passed it,
1,096 released after it, because the barrier table drained the lowest
waiting entry first. The table now drains in turn from the entry after the
last one drained (commit ``005b3a2``), so each other entry passes a waiting
barrier at most once. The interface document states the bound. Over every
bench run at seeds 1 to 8 the worst wait is now 238 cycles (workload, seed 7),
passed by 7 credit holders, 58 other barriers and 179 acknowledgments applied
on a full queue. This change adds 64 registers: 75,385 cells, 19,849
registers, 23,368.4 um2 at synthesis.

Layout
------

Overflow. All but one of r08's 22 global-route overflows lay on M6 over the
scanner's register files, where the macros' obstructions leave M6 the only
horizontal layer; with the 25% routing reserve it had 6 tracks for 7 wires.
M6 carries no cell pins, so it now has no reserve. Removing the extra M7
straps took 29 overflows only to 24, so the straps were not the cause.

IR drop. The two clock buffers of ``u_pointer`` sat at a row end whose VSS M5
strap the macro halo had cut, and their current ran along 10 um of rail to
the next strap (20.6 mV). Each macro clock buffer now sits on the nearest
VSS M5 strap west of its macro.

Slew. The first layout of the new netlist (r09) failed the electrical check
at SS on 11 pins: an INVx1 in the ``scan_en`` tree, inserted by a late setup
pass, drove ten inverters at 0.371 ns against 0.32 ns. A last slew repair
after the setup passes (r10) changed nothing (0.377 ns), because the tree is
under case analysis in both modes and the flow's timer showed it 23 ps of
slew; with the constant lifted it showed 388 ps. The last repair now runs
with ``scan_en`` and ``test_mode`` free (r11), and the flow's timer then
reports no slew violator.

Setup estimate. At r08 the flow's worst path at route,
``u_context.g_bank[15].u_bank.merge_address[6]`` to ``write_ready``, read
+10.4 ps and sign-off +32.5 ps on the same endpoints. Re-timing r08's
database in the flow's timer one input at a time: sign-off's SPEF in place of
the flow's extraction gave +9.8 ps (the flow's extraction has about 10% more
wire capacitance, 118.8 pF against 108.0 pF over the die, with the same rules
file), and switching off the flow timer's term for inputs of one gate that
switch together gave +12.2 ps more (4.8 ps on each of two AO33x2 A1 to Y
arcs). The rest was 0.2 ps. Derates (0.95/1.05 on cells and nets, 0.90/1.10
on macros), the SS libraries and clock reconvergence (39.3 against 41.0 ps,
which the arrivals cancel) agree. The flow's estimate is therefore about
20 ps pessimistic on this design, and decisions at global route keep that in
mind; no setting was wrong, so it was left as it is.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (``ed0d72b``)
     - frozen netlist, new flow (lay9)
     - r09 (``005b3a2``)
     - r11 (slew repair, case lifted)
   * - global-route overflow
     - 22
     - 0
     - 0
     - 0
   * - setup, flow at route (ps)
     - +10.4
     - +33.3
     - +31.3
     - +31.2
   * - setup SS / TT / FF, sign-off (ps)
     - +31.4 / +186.4 / +255.9
     - +52.1 / +191.6 / +256.2
     - +44.1 / +187.3 / +254.5
     - +44.0 / +186.8 / +255.1
   * - hold SS / TT / FF, sign-off (ps)
     - +13.3 / +11.3 / +8.1
     - +20.8 / +14.8 / +8.0
     - +22.3 / +14.1 / +3.5
     - +22.0 / +14.0 / +4.3
   * - IR drop, worst rail
     - VSS 2.94%
     - VSS 2.31%, VDD 2.35%
     - 2.32% (16.2 mV)
     - not run
   * - electrical (slew)
     - pass
     - pass
     - FAIL, 11 pins
     - pass
   * - routed cells
     - 91,831
     - not read
     - not read
     - 93,560

The r09 sign-off figures come from ``--only timing,ir,grid,routing``
(run ``so_r09_quick``), which passed grid, routing, ir, slack, corners,
parasitics, clocks, sdc, constrained and exceptions and failed electrical::

    FAIL  electrical   11 of 13 items passed, 435 s
            fail slew/func/SS: 11 pins over; worst rebuffer1052/A 0.3707 ns (at most 0.32)

The r11 figures come from ``--only electrical,slack`` (run ``so_r11_el``)::

    PASS  electrical   13 of 13 items passed, 579 s
    PASS  slack        36 of 36 items passed, 582 s
    figures: period_ns=1 setup_slack_ns=0.044029 hold_slack_ns=0.004348

The flow's own rows of r11 are in ``runs.csv``.

Not run
-------

No whole sign-off ran on r09 or r10, so drc, lvs, antenna, gate simulation,
power, crossings, frozen, the record check and the rest are not judged on
them, nor ir, grid and routing on r11. The hold slack at FF (+4.3 ps in r11)
is thin, though positive in both modes at every corner. The R057 proof did not
close (induction UNKNOWN at depth 6), and R007 has no test.
