#!/usr/bin/env python3
"""Rows of runs/runs.csv for one layout run, read from its stage reports.

Usage: run_rows.py RUN NETLIST_LABEL LAYOUT_DIR

For each stage it reads reports/<stage>.rpt (written by flow/report.tcl),
the stage log for the wall time of each command, and after routing the
incremental congestion report and the router's last violation count. A
stage report that is missing, or a figure that can't be read from it, stops
the script with an error: no row is written with a guessed figure.
"""

import csv
import re
import sys
from pathlib import Path

STAGES = [
    ("floorplan", "2_floorplan"),
    ("place", "3_place"),
    ("cts", "4_cts"),
    ("route", "5_route"),
    ("final", "6_final"),
]

FIELDS = [
    "run", "stage", "netlist", "worst_setup_ps", "setup_tns_ps", "worst_hold_ps",
    "route_overflow_tracks", "drc_violations", "cells", "cell_area_um2",
    "core_area_um2", "utilization_pct", "minutes",
]


def fail(message):
    sys.exit(f"run_rows: {message}")


def read_report(path):
    if not path.is_file():
        fail(f"no stage report {path}")
    text = path.read_text()
    tables = {}
    section = None
    for line in text.splitlines():
        head = re.match(r"^(setup|hold)\s+WNS", line)
        if head:
            section = head.group(1)
            tables[section] = []
            continue
        if section and line.strip():
            row = re.match(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$", line)
            if row:
                tables[section].append((float(row.group(2)), float(row.group(3))))
                continue
            section = None
        elif not line.strip():
            section = None
    figures = {}
    for key, pattern in [
        ("cells", r"^cells\s+(\d+)"),
        ("cell_area", r"^cell area\s+([\d.]+)"),
        ("core_area", r"^core area\s+([\d.]+)"),
        ("utilization", r"^utilization\s+([\d.]+)"),
    ]:
        found = re.search(pattern, text, re.M)
        if not found:
            fail(f"{path}: no line for {key}")
        figures[key] = found.group(1)
    for section in ("setup", "hold"):
        if not tables.get(section):
            fail(f"{path}: no {section} table")
    figures["setup_wns"] = min(w for w, _ in tables["setup"])
    figures["setup_tns"] = sum(t for _, t in tables["setup"])
    figures["hold_wns"] = min(w for w, _ in tables["hold"])
    return figures


def minutes(log):
    if not log.is_file():
        fail(f"no stage log {log}")
    walls = re.findall(r"LPN-0001\] \S+: wall ([\d.]+) s", log.read_text())
    if not walls:
        fail(f"{log}: no command times")
    return sum(float(w) for w in walls) / 60


def overflow(layout):
    # The router writes the report only when it finds overflow, and the
    # route stage deletes old ones first. With no report, both global
    # routes must be seen to have finished in the log.
    report = layout / "reports" / "5_congestion_incremental.rpt"
    if report.is_file():
        return report.read_text().count("violation type:")
    log = layout / "5_route.log"
    if len(re.findall(r"LPN-0001\] global_route: wall", log.read_text())) < 2:
        fail(f"no congestion report {report}, and {log} shows no finished global routes")
    return 0


def drc(layout):
    log = layout / "5_route.log"
    counts = re.findall(r"Number of violations = (\d+)", log.read_text())
    if not counts:
        fail(f"{log}: no violation count from the router")
    return int(counts[-1])


def main():
    if len(sys.argv) != 4:
        fail("usage: run_rows.py RUN NETLIST_LABEL LAYOUT_DIR")
    run, netlist, layout = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    writer = csv.writer(sys.stdout, lineterminator="\n")
    for stage, name in STAGES:
        figures = read_report(layout / "reports" / f"{name}.rpt")
        routed = stage in ("route", "final")
        writer.writerow([
            run, stage, netlist,
            f"{figures['setup_wns']:.1f}", f"{figures['setup_tns']:.1f}", f"{figures['hold_wns']:.1f}",
            overflow(layout) if routed else "", drc(layout) if routed else "",
            figures["cells"], figures["cell_area"], figures["core_area"], figures["utilization"],
            f"{minutes(layout / f'{name}.log'):.1f}",
        ])


if __name__ == "__main__":
    main()
