#!/usr/bin/env python3
"""Judge the flit and join latencies that tb/latency_probe.sv measured, in core cycles."""

import argparse
import re
import sys

RESULTS = "latency probe results"
FLIT = re.compile(r"latency probe: flit latency (\d+) to (\d+) cycles over (\d+) flits")
QUIET = re.compile(r"latency probe: join latency without contention (\d+) to (\d+) cycles over (\d+) completions")
OVERALL = re.compile(r"latency probe: join latency overall (\d+) to (\d+) cycles over (\d+) completions")
ERRORS = re.compile(r"latency probe: (\d+) tracking errors(.*)")
FIGURE = re.compile(r"FIGURE (\w+) (-?\d+)")
NAMES = ("flit_latency_cycles", "join_latency_cycles")


def read_run(path):
    """Probe lines of one run, taken after its results header, or a reason why not."""
    try:
        with open(path) as source:
            lines = [line.strip() for line in source]
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"

    if RESULTS not in lines:
        return None, f"no probe results in {path}"
    probe = lines[len(lines) - 1 - lines[::-1].index(RESULTS) + 1:]

    run = {"path": path, "bench": "BENCH PASS" in lines, "figures": {}}
    for line in probe:
        for key, pattern in (("flit", FLIT), ("quiet", QUIET), ("overall", OVERALL), ("errors", ERRORS)):
            match = pattern.match(line)
            if match:
                run[key] = match.groups()
        if line.startswith("FIGURE "):
            match = FIGURE.fullmatch(line)
            if not match:
                return None, f"unreadable figure line in {path}: {line}"
            if match.group(1) in run["figures"]:
                return None, f"{match.group(1)} is printed twice in {path}"
            run["figures"][match.group(1)] = int(match.group(2))

    for key in ("flit", "quiet", "overall", "errors"):
        if key not in run:
            return None, f"no {key} line from the probe in {path}"
    return run, None


def judge(run, flit_max, join_max):
    """Problems found in one run."""
    path = run["path"]
    problems = []
    low, high, flits = (int(value) for value in run["flit"])
    quiet_low, quiet_high, quiet = (int(value) for value in run["quiet"])
    errors = int(run["errors"][0])
    figures = run["figures"]

    if errors:
        problems.append(f"{errors} tracking errors in {path}{run['errors'][1]}")
    if flits == 0:
        problems.append(f"no flit in {path}")
    else:
        if low != high:
            problems.append(f"flit latency varies from {low} to {high} cycles in {path}")
        if high > flit_max:
            problems.append(f"flit latency {high} over {flit_max} in {path}")
    if quiet == 0:
        problems.append(f"no acknowledgment without contention in {path}")
    elif quiet_high > join_max:
        problems.append(f"join latency {quiet_high} over {join_max} in {path}")

    # The figures must agree with the lines they summarize
    expected = {"flit_latency_cycles": high if flits else None, "join_latency_cycles": quiet_high if quiet else None}
    for name in NAMES:
        if name not in figures:
            problems.append(f"no {name} in {path}")
        elif figures[name] != expected[name]:
            problems.append(f"{name} {figures[name]} does not match the probe's {expected[name]} in {path}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of testbench runs under the latency probe")
    parser.add_argument("--flit-max", type=int, default=7, help="longest flit latency in core cycles")
    parser.add_argument("--join-max", type=int, default=10, help="longest join latency without contention in core cycles")
    args = parser.parse_args()

    problems = []
    runs = []
    for path in args.logs:
        run, reason = read_run(path)
        if run is None:
            problems.append(reason)
            continue
        runs.append(run)
        problems += judge(run, args.flit_max, args.join_max)
        low, high, flits = run["flit"]
        quiet_low, quiet_high, quiet = run["quiet"]
        overall_low, overall_high, overall = run["overall"]
        print(f"{path}: testbench {'passed' if run['bench'] else 'failed'}, flit {low} to {high} cycles over {flits} flits, "
              f"join without contention {quiet_low} to {quiet_high} over {quiet}, overall {overall_low} to {overall_high} over {overall}")

    worst = {}
    for run in runs:
        for name, value in run["figures"].items():
            if name in NAMES:
                worst[name] = max(worst.get(name, value), value)
    for name in NAMES:
        if name in worst:
            print(f"FIGURE {name} {worst[name]}")

    summary = (f"flit {worst.get('flit_latency_cycles', 'missing')} (limit {args.flit_max}), "
               f"join {worst.get('join_latency_cycles', 'missing')} (limit {args.join_max}) core cycles")
    failed = [run["path"] for run in runs if not run["bench"]]
    note = f", testbench failed in {' '.join(failed)}" if failed else ""
    if problems:
        print(f"latency_figures: FAIL {summary}; " + "; ".join(problems) + note)
        sys.exit(1)
    print(f"latency_figures: PASS {summary} in {len(runs)} runs{note}")


if __name__ == "__main__":
    main()
