# Minium-DBE

Minium-DBE is the replicated-write durability barrier engine of an NVMe-over-fabrics
storage target adapter. It stamps every host write with a per-connection sequence
number, joins the local acknowledgment from the NAND back end with the remote one
that the peer controller sends over a four-lane cross-link, and returns completions:
a write on its remote acknowledgment, a flush or FUA write once every older write of
its connection holds both. It is one flat block, `minium_dbe`, in ASAP7 at a 1.0 GHz
core clock, with 16 `fakeram_256x64` context banks and 3 `fakeregfile_128x64`
register files.

![Routed layout](runs/layout.png)

**Status: not signed off.** The last whole sign-off run, r08 at commit `ed0d72b`,
was SIGNOFF OPEN on the mutant check alone. Since then the two stores that the
command's mutant flow could not simulate were recoded (proved equal to the frozen
RTL), four bench cases were added, and the mutant check passes (27 of 30, run
`so_mut2`), so `signoff/pending` is empty. A bench probe found barrier starvation,
fixed in the barrier table's drain order, and the layout lost its overflow and its
thin IR margin (runs r09 and r10). Those runs were judged only by sign-off runs
limited with `--only`; the clean rebuild and its whole sign-off have not been run,
so no verdict stands for the current commit. `runs/r09_closure.rst` has the runs.

## Targets and results

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every clock, func mode, SS 0.63 V 100 C, 5% OCV | WNS >= 0 | +44.0 ps SS, +186.8 ps TT, +255.1 ps FF (sign-off `--only electrical,slack`, extracted) | r11, `df826eb` |
| Hold, func mode, SS / TT / FF | WNS >= 0 | +22.0 / +14.0 / +4.3 ps (sign-off `--only electrical,slack`) | r11, `df826eb` |
| Setup and hold, shift mode | WNS >= 0 | setup +554.1 ps, hold +22.0 / +14.0 / +4.3 ps at SS / TT / FF (sign-off `--only electrical,slack`) | r11, `df826eb` |
| core_clk insertion delay | <= 350 ps | 267.2 to 323.8 ps at SS, banks and register files included (own check, extracted) | r08, `840ca5b` |
| core_clk skew | <= 80 ps | 56.6 ps at SS, 34.4 at TT, 25.4 at FF (own check) | r08, `840ca5b` |
| Lane clock skew | <= 80 ps | 11.5 to 14.9 ps at SS (own check) | r08, `840ca5b` |
| Gray-bus spread / per-bit delay | <= 150 ps / <= 800 ps | 47.1 ps / 196.4 ps, every corner (own check, extracted) | r08, `840ca5b` |
| Flit latency, EB read to east port | constant, <= 7 cycles | 6 cycles, every flit | latency probe on the RTL, `840ca5b` |
| Remote ack to completion, uncontended | <= 10 cycles | 9 to 10 cycles | latency probe on the RTL, `840ca5b` |
| SLVT share of cells | <= 25% | 2.0% | own check on r08 |
| desc_per_kcycle, nack_per_kcycle | >= 1000 | 1000, 1000 | sign-off bench, r08; unchanged in run `so_bench_rr2` (`005b3a2`) |
| rack_per_kflit, cpl_per_kflit | >= 1000 | 1000, 1284 | sign-off bench, r08 |
| Static IR drop per rail | <= 3% | 2.32% worst rail (sign-off `--only ir`, activity of the workload); not run on r11 | r09, `005b3a2` |
| Coverage of the RTL by the bench | 90% of lines and branches | 99.26% of lines, 98.46% of branches, no exclusion | sign-off `--only mutants,coverage`, run `so_mut2`, `005b3a2` |
| Cells | about 75,000, corrected from the first estimate of 50,000 (ceiling 100,000) | 75,385 synthesized at DESKEW_DEPTH 8; 93,560 cells routed | synthesis and flow of r11 |

Rows naming r08 come from its whole sign-off run; r09 and r11 were judged only by
sign-off runs limited with `--only`. Mutants: 27 of 30 caught (bar 26), 20 of 20 in
control logic (run `so_mut2`, commit `005b3a2` with the survivor cases). The macro
figures rest on the kit's abstract SRAM models, so power, IR drop and macro timing
are estimates. The measured size, about 75,000 cells, replaces the first estimate
of 50,000 as the plan: three quarters of it is in the context banks' write queues
and the scanner.

## RTL freeze

The RTL was frozen at commit `c0834b7`. After freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit, and CI runs the
sign-off command's coverage check with its other groups.

- Measured synthesis area: 23,316.6 um² (74,869 cells, 19,785 registers), of which
  12,078.5 um² are the 19 macros and 11,238.1 um² standard cells; 25,004.3 um² with
  each flop counted at its scan twin's size, as the floorplan counts it.
- Outline at 52% starting utilization on a 2:1 rectangle: core 309.744 x 155.250 um
  (48,087.8 um²), die 314.064 x 159.570 um with a 2.16 um margin, die area
  50,115.2 um².
- Outline, macro placement (19 origins, checked by the macro stage) and pin order
  are fixed in `flow/settings.tcl`.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and coverage groups, synthesis,
the floorplan and placement, equivalence of the placed netlist with the RTL, the
early sign-off run on the placed design and the floorplan check. `make signoff`
rebuilds everything through routing and GDS and runs the whole sign-off and the
project's own checks (`doc/own_checks.rst`). `make check_views` reads the hand-off
views of `make handoff` back with the open tools, and `make eqcheck-freeze` holds
the RTL to the RTL of the freeze commit.
`make model` runs the Murphi protocol models (outside CI; needs `rumur`).

The project needs the installed `signoff` command (the project's sign-off), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
KLayout and the synthesis, place-and-route, simulation and equivalence tools listed
in `tools/README.rst`, which also says which tool runs each step.

## Documents

- `doc/specification.rst`: the plan, with clocks, resets, pipelines, memories, derived sizes and floorplan
- `doc/interface.rst`: ports, formats, registers, completion rules and resets
- `doc/units.rst`: signals between units
- `doc/protocol.rst`: the completion-ordering protocol and its model checking
- `doc/verification.rst`, `doc/own_checks.rst`: the testbench and the project's own checks
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: run table and records
