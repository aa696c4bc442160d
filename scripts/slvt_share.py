#!/usr/bin/env python3
"""Share of SLVT cells in a gate netlist or DEF, with the LVT and RVT shares."""

import argparse
import re
import sys

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")


def verdict(passed, text):
    print(f"slvt_share: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def verilog_masters(text):
    # An instance line starts with its master and the instance name
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master = match.group(1)
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            yield master


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        verdict(False, "no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        verdict(False, f"read {len(masters)} of {section.group(1)} components")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--max-pct", type=float, default=25.0, help="largest SLVT share allowed")
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
    except OSError as error:
        verdict(False, f"cannot read {args.netlist}: {error.strerror}")

    masters = def_masters(text) if args.netlist.endswith(".def") else list(verilog_masters(text))

    counts = {flavor: 0 for flavor in FLAVORS.values()}
    physical = 0
    others = set()
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            others.add(master)
            continue
        if PHYSICAL_ONLY.match(match.group(1)):
            physical += 1
            continue
        if match.group(2) not in FLAVORS:
            verdict(False, f"unknown threshold flavor in {master}")
        counts[FLAVORS[match.group(2)]] += 1

    # Anything else must be a macro of the design
    unknown = sorted(name for name in others if not name.startswith(("fakeram_", "fakeregfile_")))
    if unknown:
        verdict(False, f"cells of no kit flavor: {', '.join(unknown[:5])}")

    total = sum(counts.values())
    if total == 0:
        verdict(False, f"no kit cells in {args.netlist}")

    shares = {flavor: 100.0 * count / total for flavor, count in counts.items()}
    summary = (f"SLVT {shares['SLVT']:.1f}% (limit {args.max_pct:g}%), LVT {shares['LVT']:.1f}%, "
               f"RVT {shares['RVT']:.1f}% of {total} logic cells "
               f"({physical} taps and fillers and {len(masters) - total - physical} macros left out)")
    verdict(shares["SLVT"] <= args.max_pct, summary)


if __name__ == "__main__":
    main()
