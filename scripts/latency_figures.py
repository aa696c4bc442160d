#!/usr/bin/env python3
"""Flit and join latencies from testbench logs, against their limits in core cycles."""

import argparse
import re
import sys

FIGURE = re.compile(r"FIGURE (\w+) (-?\d+)")


def verdict(passed, text):
    print(f"latency_figures: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def read_figures(path, names):
    try:
        with open(path) as source:
            lines = [line.strip() for line in source]
    except OSError as error:
        verdict(False, f"cannot read {path}: {error.strerror}")

    figures = {}
    for line in lines:
        if not line.startswith("FIGURE "):
            continue
        match = FIGURE.fullmatch(line)
        if not match:
            verdict(False, f"unreadable figure line in {path}: {line}")
        name, value = match.group(1), int(match.group(2))
        if name in names:
            if name in figures:
                verdict(False, f"{name} is printed twice in {path}")
            figures[name] = value
    return figures, "BENCH PASS" in lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="simulation logs of runs that print the latency figures")
    parser.add_argument("--flit-max", type=int, default=7, help="longest flit latency in core cycles")
    parser.add_argument("--join-max", type=int, default=10, help="longest join latency in core cycles")
    args = parser.parse_args()

    limits = {"flit_latency_cycles": args.flit_max, "join_latency_cycles": args.join_max}
    worst = {}
    problems = []
    for path in args.logs:
        figures, passed = read_figures(path, limits)
        if not passed:
            problems.append(f"the run in {path} did not pass")
        for name in limits:
            if name not in figures:
                problems.append(f"no {name} in {path}")
            else:
                worst[name] = max(worst.get(name, figures[name]), figures[name])

    summary = ", ".join(f"{name} {worst.get(name, 'missing')} (limit {limit})" for name, limit in limits.items())
    over = [name for name, limit in limits.items() if worst.get(name, 0) > limit]
    if problems or over:
        verdict(False, f"{summary}; " + "; ".join(problems + [f"{name} over its limit" for name in over]))
    verdict(True, f"{summary} in {len(args.logs)} runs")


if __name__ == "__main__":
    main()
