#!/usr/bin/env python3
"""Traces the scan chains of a gate netlist from scan_in to scan_out.

Writes the length and polarity of each chain as plusargs for the shift
testbench. Fails on a chain that breaks, forks, loops or ends on the wrong
port, and on a scan flop that no chain reaches.
"""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 13
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def verdict(passed, text):
    print(f"scan_chains: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def net_name(text):
    name = text.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        verdict(False, f"cannot read {path}: {error.strerror}")

    instances = {}
    loads = defaultdict(list)
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[net_name(name)] = (master, pins)
        for pin, net in pins.items():
            if net and pin not in ("Y", "QN", "Q"):
                loads[net].append((net_name(name), pin))

    # Plain connections between nets act as buffers
    for target, origin in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        name = f"assign {target}"
        instances[name] = ("assign", {"A": net_name(origin), "Y": net_name(target)})
        loads[net_name(origin)].append((name, "A"))

    if not instances:
        verdict(False, f"no instances in {path}")
    return instances, loads


def next_elements(net, instances, loads):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        current, inverted = pending.pop()
        port = PORT_BIT.match(current)
        if port and port.group(1) == "scan_out":
            found.append(("port", int(port.group(2)), inverted))
        for name, pin in loads[current]:
            master, pins = instances[name]
            if SCAN_FLOP.match(master):
                if pin == "SI":
                    found.append(("flop", name, inverted))
                continue
            if master == "assign" or BUFFER.match(master):
                step = 0
            elif INVERTER.match(master):
                step = 1
            else:
                continue
            output = pins.get("Y")
            if output and output not in seen:
                seen.add(output)
                pending.append((output, inverted ^ step))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("plusargs", help="file of +chain_length and +chain_invert plusargs")
    args = parser.parse_args()

    instances, loads = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        verdict(False, f"no scan flops in {args.netlist}")

    chained = set()
    lines = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        inverted = 0
        length = 0
        while True:
            found = next_elements(net, instances, loads)
            if len(found) != 1:
                where = f"after {length} flops" if length else "at scan_in"
                reached = ", ".join(str(item[1]) for item in found[:3]) or "nothing"
                verdict(False, f"chain {chain} {where} reaches {len(found)} scan inputs or ports ({reached})")
            kind, item, step = found[0]
            inverted ^= step
            if kind == "port":
                if item != chain:
                    verdict(False, f"chain {chain} ends on scan_out[{item}]")
                break
            if item in chained:
                verdict(False, f"chain {chain} reaches {item} a second time")
            chained.add(item)
            length += 1
            inverted ^= 1
            net = instances[item][1].get("QN", "")
        print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if inverted else 'not inverting'}")
        lines += [f"+chain_length{chain}={length}", f"+chain_invert{chain}={inverted}"]

    with open(args.plusargs, "w") as output:
        output.write("\n".join(lines) + "\n")

    missing = sorted(scan_flops - chained)
    if missing:
        verdict(False, f"{len(missing)} scan flops on no chain, first {missing[0]}")
    verdict(True, f"{CHAINS} chains hold all {len(scan_flops)} scan flops")


if __name__ == "__main__":
    main()
