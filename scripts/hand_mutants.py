#!/usr/bin/env python3
"""Hand-applied mutants, one changed RTL line each, judged by the testbench runs of design.json."""

import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODULES = ("dbe_lane_rx.sv", "dbe_retire_scanner.sv")
KINDS = ("invert", "flip", "stick", "reset")
REPORT_LINE = re.compile(r"^- (S i m u l a t i o n|Verilator:|\S+:\d+: Verilog \$finish)")
FAIL_WORDS = ("BENCH FAIL", "$error", "%Error", "Assertion failed", "assertion")
CELL_NAME = re.compile(r"\b(\w+_ASAP7_75t_\w+)\b")


class Failure(Exception):
    pass


class Tokens:
    """Thread budget shared by builds (two each) and runs (one each)."""

    def __init__(self, count):
        self.free = count
        self.condition = threading.Condition()

    def take(self, count):
        with self.condition:
            self.condition.wait_for(lambda: self.free >= count)
            self.free -= count

    def give(self, count):
        with self.condition:
            self.free += count
            self.condition.notify_all()


# Mutant list

def read_list(path):
    mutants = []
    current = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.rstrip("\n")
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{number}"
            change = re.fullmatch(r"([-+])(?: (.*))?", text)
            if change:
                if current is None:
                    raise Failure(f"{where}: change line before any mutant")
                key = "find" if change.group(1) == "-" else "replace"
                if key in current:
                    raise Failure(f"{where}: second '{change.group(1)}' line for {current['id']}")
                current[key] = (change.group(2) or "").strip()
                continue
            fields = text.split()
            if len(fields) < 3 or fields[1] not in MODULES or fields[2] not in KINDS:
                raise Failure(f"{where}: expected 'ID FILE KIND', FILE one of {', '.join(MODULES)}, KIND one of {', '.join(KINDS)}")
            current = {"id": fields[0], "file": fields[1], "kind": fields[2], "where": where}
            mutants.append(current)

    seen = set()
    for mutant in mutants:
        if "find" not in mutant or "replace" not in mutant:
            raise Failure(f"{mutant['where']}: {mutant['id']} needs one '-' and one '+' line")
        if not mutant["find"]:
            raise Failure(f"{mutant['where']}: {mutant['id']} has nothing to find")
        if mutant["find"] == mutant["replace"]:
            raise Failure(f"{mutant['where']}: {mutant['id']} changes nothing")
        if mutant["id"] in seen:
            raise Failure(f"{mutant['where']}: {mutant['id']} appears twice")
        seen.add(mutant["id"])
    if not mutants:
        raise Failure(f"{path}: no mutants")
    return mutants


def read_bar(path):
    with open(path) as source:
        for line in source:
            found = re.match(r"#\s*bar:\s*(\d+)\s+of\s+(\d+)", line.strip())
            if found:
                return int(found.group(1)), int(found.group(2))
    raise Failure(f"{path}: no '# bar: N of M' line")


# Sources

def bench_sources(design, config):
    bench = design["bench"]
    models = {}
    for macro in config.get("macro", []):
        models[macro["name"]] = macro.get("model", [])
    macro_files = []
    for name in design.get("macros", []):
        if not models.get(name):
            raise Failure(f"macro {name} has no model in the sign-off configuration")
        macro_files += models[name]
    return design["files"], macro_files, bench["files"], bench.get("inc", []), bench.get("data", [])


def copy_tree(paths, destination):
    for path in paths:
        source = os.path.join(ROOT, path)
        target = os.path.join(destination, path)
        if os.path.isdir(source):
            shutil.copytree(source, target, dirs_exist_ok=True)
        elif os.path.isfile(source):
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)
        else:
            raise Failure(f"missing {path}")


def kit_cells(rtl_files, source_dir, cells_dir):
    """Kit cell model files that define the cells instantiated in the RTL."""
    wanted = set()
    for path in rtl_files:
        with open(os.path.join(source_dir, path)) as source:
            wanted |= set(CELL_NAME.findall(source.read()))
    if not wanted:
        return []
    result = subprocess.run([os.path.join(ROOT, "scripts/kit_cell_models.sh"), cells_dir],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"kit cell models: {result.stderr.strip()}")
    with open(os.path.join(cells_dir, "cells.f")) as listing:
        files = [line.strip() for line in listing if line.strip()]
    chosen = []
    for path in files:
        with open(path) as source:
            defined = set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
        if defined & wanted:
            chosen.append(path)
            wanted -= defined
    if wanted:
        raise Failure(f"no kit model for {', '.join(sorted(wanted))}")
    return chosen


def apply_change(source_dir, mutant):
    path = os.path.join(source_dir, "rtl", mutant["file"])
    with open(path) as source:
        lines = source.read().split("\n")
    hits = [index for index, line in enumerate(lines) if mutant["find"] in line]
    count = sum(line.count(mutant["find"]) for line in lines)
    if count != 1:
        raise Failure(f"{mutant['id']}: '{mutant['find']}' found {count} times in {mutant['file']}, not once")
    index = hits[0]
    lines[index] = lines[index].replace(mutant["find"], mutant["replace"])
    with open(path, "w") as target:
        target.write("\n".join(lines))
    return index + 1


# Build and runs

def verilate(args, design, sources, cells, work, tokens):
    """Generate the C++ model of the bench in WORK/obj."""
    source_dir = os.path.join(work, "src")
    design_files, macro_files, tb_files, inc, _ = sources
    bench = design["bench"]
    command = [args.verilator, "--cc", "--exe", "--main", "--timing",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--prefix", "Vbench", "-o", "bench",
               "--Mdir", os.path.join(work, "obj")]
    # Paths relative to the copy, so that the generated code is the same in every
    # build and the unmutated objects can stand in for unchanged files
    command += [f"-I{path}" for path in inc]
    command += cells
    command += design_files + macro_files + tb_files
    tokens.take(1)
    try:
        result = subprocess.run(command, cwd=source_dir, capture_output=True, text=True)
    finally:
        tokens.give(1)
    with open(os.path.join(work, "verilate.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        return f"verilator exit {result.returncode}, see {work}/verilate.log"
    return None


def compile_model(args, work, tokens):
    command = ["make", "-s", "-C", os.path.join(work, "obj"), "-f", "Vbench.mk", f"-j{args.build_threads}",
               "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    tokens.take(args.build_threads)
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    finally:
        tokens.give(args.build_threads)
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        return f"make exit {result.returncode}, see {work}/compile.log"
    return None


def reuse_objects(base_obj, obj):
    """Give regenerated files that match the unmutated build the old times, so
    that make recompiles only what the mutant changed. The object files are
    copied in first with their own times."""
    reused = 0
    for name in os.listdir(base_obj):
        base_path = os.path.join(base_obj, name)
        path = os.path.join(obj, name)
        if name.endswith((".o", ".d", ".a", ".gch")) or name == "bench":
            shutil.copy2(base_path, path)
        elif os.path.isfile(path) and filecmp.cmp(base_path, path, shallow=False):
            stat = os.stat(base_path)
            os.utime(path, ns=(stat.st_atime_ns, stat.st_mtime_ns))
            reused += name.endswith(".cpp")
    return reused


def run_bench(args, design, work, source_dir, plusargs, tokens):
    """Result of one run: (passed, reason, seconds)."""
    period = design["clocks"][0]["period_ns"]
    command = [os.path.join(work, "obj", "bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period:g}"]
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    log_path = os.path.join(work, f"run.{name}.log")
    tokens.take(1)
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            result = subprocess.run(command, cwd=source_dir, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    finally:
        tokens.give(1)
    seconds = time.monotonic() - start
    if code is None:
        return False, f"time-out after {args.timeout} s", seconds
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log.readlines()[1:]]
    bench_lines = [line for line in lines if line and not REPORT_LINE.match(line)]
    failing = [line.strip() for line in lines if any(word in line for word in FAIL_WORDS)]
    if code != 0:
        detail = f", '{failing[0][:100]}'" if failing else ""
        return False, f"exit {code}{detail}", seconds
    if failing:
        return False, f"printed '{failing[0][:100]}'", seconds
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        last = bench_lines[-1] if bench_lines else "nothing"
        return False, f"last line '{last[:80]}'", seconds
    return True, "BENCH PASS", seconds


def run_all(args, design, work, source_dir, tokens, stop_at_first):
    """Runs in design.json order; the first failing run, or None, and the times."""
    times = {}
    for plusargs in design["bench"]["plusargs"]:
        passed, reason, seconds = run_bench(args, design, work, source_dir, plusargs, tokens)
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        times[name] = (passed, reason, seconds)
        if not passed and stop_at_first:
            return name, times
    failed = [name for name, (passed, _, _) in times.items() if not passed]
    return (failed[0] if failed else None), times


def prepare(args, sources, work, mutant=None):
    design_files, macro_files, tb_files, inc, data = sources
    if os.path.exists(work):
        shutil.rmtree(work)
    source_dir = os.path.join(work, "src")
    os.makedirs(source_dir)
    copy_tree(design_files + macro_files + tb_files + inc + data, source_dir)
    line = apply_change(source_dir, mutant) if mutant else None
    return source_dir, line


def try_mutant(args, design, sources, cells, base, mutant, tokens):
    work = os.path.join(args.scratch, mutant["id"])
    start = time.monotonic()
    source_dir, line = prepare(args, sources, work, mutant)
    result = {"mutant": mutant, "line": line}

    error = verilate(args, design, sources, cells, work, tokens)
    if error is None:
        result["reused"] = reuse_objects(os.path.join(base, "obj"), os.path.join(work, "obj"))
        error = compile_model(args, work, tokens)
    build_seconds = time.monotonic() - start
    result["build_seconds"] = build_seconds
    if error is not None:
        # A mutant that does not build is no test of the bench
        result["status"] = "error"
        result["reason"] = f"build failed: {error}"
        return result

    caught_by, times = run_all(args, design, work, source_dir, tokens, stop_at_first=True)
    result["run_seconds"] = sum(seconds for _, _, seconds in times.values())
    if caught_by is None:
        result["status"] = "survived"
        result["reason"] = "every run passed"
    else:
        result["status"] = "caught"
        result["reason"] = f"{caught_by}: {times[caught_by][1]}"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("list", help="mutant list, such as tests/mutants/hand_mutants.txt")
    parser.add_argument("scratch", help="scratch folder for sources, builds and logs")
    parser.add_argument("--jobs", type=int, default=4, help="mutants at a time (at most 6)")
    parser.add_argument("--threads", type=int, default=8, help="threads shared by builds and runs")
    parser.add_argument("--build-threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=60.0, help="seconds per run")
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()
    args.scratch = os.path.abspath(args.scratch)
    if not 1 <= args.jobs <= 6 or args.threads < args.build_threads + args.jobs - 1:
        print("hand_mutants: FAIL --jobs must be 1 to 6 and --threads at least build threads plus jobs minus one")
        return 1

    start = time.monotonic()
    try:
        mutants = read_list(args.list)
        bar, bar_total = read_bar(args.list)
        if bar_total != len(mutants):
            raise Failure(f"bar is over {bar_total} mutants but the list has {len(mutants)}")
        with open(os.path.join(ROOT, "design.json")) as source:
            design = json.load(source)
        with open(os.path.join(ROOT, "signoff", f"{design['top']}.toml"), "rb") as source:
            config = tomllib.load(source)
        sources = bench_sources(design, config)

        # Every change must apply before anything is built
        os.makedirs(args.scratch, exist_ok=True)
        check_dir = os.path.join(args.scratch, "check")
        for mutant in mutants:
            prepare(args, sources, check_dir, mutant)
        shutil.rmtree(check_dir)

        # Unmutated design, which every mutant build starts from
        tokens = Tokens(args.threads)
        base = os.path.join(args.scratch, "base")
        source_dir, _ = prepare(args, sources, base)
        cells = kit_cells(sources[0], source_dir, os.path.join(args.scratch, "cells"))
        error = verilate(args, design, sources, cells, base, tokens)
        if error is None:
            error = compile_model(args, base, tokens)
        if error is not None:
            raise Failure(f"unmutated design: {error}")
        build_seconds = time.monotonic() - start
        failed, times = run_all(args, design, base, source_dir, tokens, stop_at_first=False)
        for name, (passed, reason, seconds) in times.items():
            print(f"unmutated {name}: {'pass' if passed else 'FAIL'} ({reason}) {seconds:.1f} s")
        if failed is not None:
            raise Failure(f"unmutated design fails run {failed}: {times[failed][1]}")
        run_seconds = sum(seconds for _, _, seconds in times.values())
        print(f"unmutated build {build_seconds:.0f} s, runs {run_seconds:.1f} s")

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(try_mutant, args, design, sources, cells, base, mutant, tokens)
                       for mutant in mutants]
            results = [future.result() for future in futures]
    except Failure as error:
        print(f"hand_mutants: FAIL {error}")
        return 1

    caught = 0
    errors = 0
    by_module = {}
    for result in results:
        mutant = result["mutant"]
        module = mutant["file"][:-3]
        change = f"line {result['line']} {mutant['kind']}: '{mutant['find']}' -> '{mutant['replace']}'"
        timing = f"build {result['build_seconds']:.0f} s"
        if "run_seconds" in result:
            timing += f", runs {result['run_seconds']:.1f} s, {result.get('reused', 0)} files reused"
        print(f"{mutant['id']} {module} {change}: {result['status']} ({result['reason']}; {timing})")
        tally = by_module.setdefault(module, [0, 0])
        tally[1] += 1
        if result["status"] == "caught":
            caught += 1
            tally[0] += 1
        elif result["status"] == "error":
            errors += 1

    split = ", ".join(f"{module} {count} of {total}" for module, (count, total) in by_module.items())
    minutes = (time.monotonic() - start) / 60
    summary = f"{caught} of {len(results)} caught, bar {bar} of {bar_total} ({split}; {minutes:.1f} min)"
    if errors:
        print(f"hand_mutants: FAIL {errors} mutants did not build; {summary}")
        return 1
    if caught < bar:
        print(f"hand_mutants: FAIL {summary}")
        return 1
    print(f"hand_mutants: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
