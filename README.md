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

**Status: not signed off.** The whole sign-off runs of the routed design at
commit `ed0d72b` (r08, and its repeat with `--record`, which wrote
`runs/signoff.csv`) passed every check but one: `mutants`, where the sign-off
command's mutant flow cannot simulate two of the modules. That is a fault of the
tool's flow, listed in `signoff/pending` with a reason starting `tool:`; the
project's own `hand-mutants` check stands in for those two modules
(`doc/own_checks.rst`). The RTL is frozen (below). `runs/r05_freeze.rst` has the
runs and their report lines.

## Targets and results

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every clock, func mode, SS 0.63 V 100 C, 5% OCV | WNS >= 0 | +31.4 ps SS, +186.4 ps TT, +255.9 ps FF (sign-off, extracted) | r08, `ed0d72b` |
| Hold, func mode, SS / TT / FF | WNS >= 0 | +13.3 / +11.3 / +8.1 ps (sign-off) | r08, `ed0d72b` |
| Setup and hold, shift mode | WNS >= 0 | setup +522 ps, hold +13.3 / +11.3 / +8.1 ps at SS / TT / FF (sign-off) | r08, `ed0d72b` |
| core_clk insertion delay | <= 350 ps | 267.2 to 323.8 ps at SS, banks and register files included (own check, extracted) | r08, `840ca5b` |
| core_clk skew | <= 80 ps | 56.6 ps at SS, 34.4 at TT, 25.4 at FF (own check) | r08, `840ca5b` |
| Lane clock skew | <= 80 ps | 11.5 to 14.9 ps at SS (own check) | r08, `840ca5b` |
| Gray-bus spread / per-bit delay | <= 150 ps / <= 800 ps | 47.1 ps / 196.4 ps, every corner (own check, extracted) | r08, `840ca5b` |
| Flit latency, EB read to east port | constant, <= 7 cycles | 6 cycles, every flit | latency probe on the RTL, `840ca5b` |
| Remote ack to completion, uncontended | <= 10 cycles | 9 to 10 cycles | latency probe on the RTL, `840ca5b` |
| SLVT share of cells | <= 25% | 2.0% | own check on r08 |
| desc_per_kcycle, nack_per_kcycle | >= 1000 | 1000, 1000 | sign-off bench, r08 |
| rack_per_kflit, cpl_per_kflit | >= 1000 | 1000, 1284 | sign-off bench, r08 |
| Static IR drop per rail | <= 3% | VSS 2.94%, VDD 2.37% (sign-off, activity of the workload on the final netlist) | r08, `ed0d72b` |
| Coverage of the RTL by the bench | 90% of lines and branches | 99.25% of lines, 98.17% of branches, no exclusion | sign-off, r08 |
| Cells | about 50,000 (ceiling 100,000) | 74,869 synthesized at DESKEW_DEPTH 8; 91,831 logic cells routed | synthesis of r05 to r08 |

The macro figures rest on the kit's abstract SRAM models, so power, IR drop and
macro timing are estimates. The cell count is 50% over the planned 50,000: three
quarters of it is in the context banks' write queues and the scanner.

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
project's own checks (`doc/own_checks.rst`), among them `hand-mutants`, which stands
in for the sign-off mutant check in the two modules that its flow cannot simulate.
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
