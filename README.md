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

**Status: not signed off.** The design has been placed, clock-tree built and routed
at full size, but no sign-off run has passed. Open items stand in `signoff/pending`,
and the run records in `runs/` say what failed.

## Targets and results

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every clock, func mode, SS 0.63 V 100 C, 5% OCV | WNS >= 0 | +27.5 ps (sign-off, extracted) | r02, `b3a8d6b` |
| Hold, func mode, SS / TT / FF | WNS >= 0 | +17.9 / +11.2 / +5.2 ps (sign-off) | r02, `b3a8d6b` |
| Hold, shift mode | WNS >= 0 | **-238 ps** at SS, 122 endpoints (sign-off); -282 ps on 21 AXI inputs after the closure changes (partial sign-off) | r02 `b3a8d6b`; r04 `38280f9` |
| core_clk insertion delay | <= 350 ps | flops 324 to 345 ps; register-file clock pins up to **419 ps** | r01, `b5a5dc4` |
| core_clk skew | <= 80 ps | 21 ps at the flops | r01, `b5a5dc4` |
| Lane clock skew | <= 80 ps | about 3 ps | r01, `b5a5dc4` |
| Gray-bus spread / per-bit delay | <= 150 ps / <= 800 ps | 26.6 ps / 144.1 ps (placed, estimated wires) | own check on r01 placement |
| Flit latency, EB read to east port | constant, <= 7 cycles | 6 cycles, every flit | latency probe, `331cf64` |
| Remote ack to completion, uncontended | <= 10 cycles | 9 cycles | latency probe, `331cf64` |
| SLVT share of cells | <= 25% | 2.1% | own check on r03 |
| desc_per_kcycle, nack_per_kcycle | >= 1000 | 1000, 1000 | bench workload, `9351e69` |
| rack_per_kflit, cpl_per_kflit | >= 1000 | 1000, 1218 | bench workload, `9351e69` |
| Static IR drop per rail | <= 3% | **not measured**: the workload fails on the final netlist | r02 |
| Cells | about 50,000 (ceiling 100,000) | 73,858 synthesized at DESKEW_DEPTH 8 | r02, `b3a8d6b` |

The whole sign-off run r02 failed on shift-mode hold, equivalence (macro clock pins
hung on gated leaf nets by the clock tree stage), gate simulation, DRC in the grid's
M6 to M9 via stack, clock slew and port buffers; `runs/r02_signoff.rst` has the
report lines and `signoff/pending` the open items. The flow changes of
`runs/r03_closure.rst` (run r04) fixed the macro clocks and the grid vias and
reduced the shift hold and port misses, checked by partial sign-off runs only. The macro figures rest on the
kit's abstract SRAM models, so power and macro timing are estimates.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench groups, synthesis, the
floorplan and placement, equivalence of the placed netlist with the RTL, the early
sign-off run on the placed design and the floorplan check. `make signoff` rebuilds
everything through routing and GDS and runs the whole sign-off and the project's own
checks. `make model` runs the Murphi protocol models (outside CI; needs `rumur`).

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
