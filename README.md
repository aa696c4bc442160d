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

**Status: signed off.** The clean rebuild of commit `02e1170`, run r13 (a fresh
clone with an empty build folder, `make signoff`), is SIGNOFF PASS with every own
check passing, and no item is pending. The release run on the same build
is also SIGNOFF PASS, its record check passing 22 of 22 items. The run record is `runs/r12_release.rst`.

## Targets and results

Every figure below comes from run r13 at commit `02e1170` unless the row says
otherwise: "sign-off" is its whole sign-off run, "own check" one of the
project's checks that `make signoff` ran on the same build.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, func mode, SS 0.63 V 100 C, 5% OCV | WNS >= 0 | +46.4 ps SS, +194.8 ps TT, +262.0 ps FF (extracted) | sign-off |
| Hold, func mode, SS / TT / FF | WNS >= 0 | +26.1 / +14.9 / +8.5 ps | sign-off |
| Setup and hold, shift mode | WNS >= 0 | setup +526.4 ps, hold +24.0 / +14.9 / +8.5 ps at SS / TT / FF | sign-off |
| core_clk insertion delay | <= 350 ps | 278.9 to 323.4 ps at SS, banks and register files included (extracted) | own check |
| core_clk skew | <= 80 ps | 44.5 ps at SS, 33.4 at TT, 28.0 at FF | own check |
| Lane clock skew | <= 80 ps | 11.5 to 13.3 ps at SS | own check |
| Gray-bus spread / per-bit delay | <= 150 ps / <= 800 ps | 58.6 ps / 200.4 ps, every corner (extracted) | own check |
| Flit latency, EB read to east port | constant, <= 7 cycles | 6 cycles, every flit | own check (latency probe on the RTL) |
| Remote ack to completion, uncontended | <= 10 cycles | 9 to 10 cycles | own check (latency probe on the RTL) |
| SLVT share of cells | <= 25% | 3.3% | own check |
| desc_per_kcycle, nack_per_kcycle | >= 1000 | 1000, 1000 | sign-off bench |
| rack_per_kflit, cpl_per_kflit | >= 1000 | 1000, 1284 | sign-off bench |
| Static IR drop per rail | <= 3% | VDD 2.40% (16.8 mV), VSS 2.32%, activity of the workload | sign-off |
| Coverage of the RTL by the bench | 90% of lines and branches | 99.26% of lines, 98.46% of branches, no exclusion | sign-off |
| Mutants, all / control logic | 85% / 70% | 27 of 30 / 20 of 20 | sign-off |
| Die area (goal of the frozen outline) | <= 50,115.2 um² | 50,115.2 um² (314.064 x 159.570 um) | sign-off |
| Cells | about 75,000, corrected from the first estimate of 50,000 (ceiling 100,000) | 75,385 synthesized at DESKEW_DEPTH 8; 93,520 cells routed | synthesis and flow |

Power at TT on the workload is 125.6 mW, of which 91.9 mW is the macros' (their
Liberty views and the specification's macro budget). The macro figures rest on
the kit's abstract SRAM models, so power, IR drop and macro timing are
estimates. The measured size, about 75,000 cells, replaces the first estimate
of 50,000 as the plan: three quarters of it is in the context banks' write
queues and the scanner. The hand mutants of `dbe_lane_rx` and
`dbe_retire_scanner` are caught 19 of 20; R057 (a dropped reset of `s4_valid`)
survives and its proof did not close (`doc/verification.rst`, Not covered).

## Release 1.0

- Design commit `02e1170`; the records and notes that followed it change no
  file that the build reads except `runs/signoff.csv`, the record itself.
- Clean rebuild: run r13, `make signoff SIGNOFF_FLAGS="--record -j 12"` on a fresh
  clone with an empty build folder. SIGNOFF PASS: 28 groups passed, and frozen,
  antenna, rebuilt, levels, faults and record had nothing to judge.
- Release run: `signoff run signoff/minium_dbe.toml --release` on the same build,
  after the record run, in a run of its own: SIGNOFF PASS with the release bars,
  29 groups passed, the record check among them (22 of 22 items).
- Own checks: all eight passed on r13 (`doc/own_checks.rst`).
- Hand-off views: `make handoff` on the same clone, read back by
  `make check_views` with every step passing (`doc/integration.rst`).
- Open: hand mutant R057 is not proved equivalent, sign-off mutants 12, 16 and
  23 survive with arguments rather than tests, and the macros are abstract
  models. None of these is a sign-off item.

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
project's own checks (`doc/own_checks.rst`); `SIGNOFF_FLAGS=--record` writes the
run's figures to `runs/signoff.csv`. A release run (`signoff run
signoff/minium_dbe.toml --release`) compares with that record, so it is a run
of its own on the same build, and the command refuses both flags together. `make check_views` reads the hand-off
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
