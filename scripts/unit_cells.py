#!/usr/bin/env python3
"""Cells, registers and area of each unit in the flat synthesized netlist.

Registers, macros and placed cells keep their instance path, so they name their
unit. A logic cell is given to the unit of the nearest such cell that it feeds,
because every unit output is a register and its logic therefore sits in front
of its own registers. Logic that feeds only top-level ports counts as the top.
"""

import argparse
import collections
import json
import re


def cell_areas(usage_path):
    areas = {}
    for line in open(usage_path):
        found = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if found and int(found[1]):
            areas[found[3]] = float(found[2]) / int(found[1])
    return areas


def unit_of(name, top):
    return name.split(".", 1)[0] if "." in name else top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("cell_usage")
    parser.add_argument("output")
    parser.add_argument("--top", default="minium_dbe")
    args = parser.parse_args()

    cells = json.load(open(args.netlist_json))["modules"][args.top]["cells"]
    areas = cell_areas(args.cell_usage)

    # Connectivity
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    driver[bit] = name

    # Units, walking back from named cells through generated logic
    generated = re.compile(r"_\d+_$")
    unit = {name: unit_of(name, args.top) for name in cells if not generated.match(name)}
    waiting = collections.deque(unit)
    while waiting:
        name = waiting.popleft()
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                continue
            for bit in bits:
                source = driver.get(bit)
                if source is not None and source not in unit:
                    unit[source] = unit[name]
                    waiting.append(source)

    # Totals
    totals = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, cell in cells.items():
        row = totals[unit.get(name, args.top)]
        row[0] += 1
        row[1] += "DFF" in cell["type"]
        row[2] += areas.get(cell["type"], 0.0)

    with open(args.output, "w") as out:
        out.write("unit\tcells\tregisters\tarea_um2\n")
        for name, (count, registers, area) in sorted(totals.items(), key=lambda item: -item[1][0]):
            out.write(f"{name}\t{count}\t{registers}\t{area:.1f}\n")
        count, registers, area = (sum(row[i] for row in totals.values()) for i in range(3))
        out.write(f"total\t{count}\t{registers}\t{area:.1f}\n")


if __name__ == "__main__":
    main()
