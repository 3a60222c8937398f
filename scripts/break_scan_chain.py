#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py
# Netlist copy with one scan flop skipped
# ============================================================================
"""Usage: break_scan_chain.py NETLIST CASE TARGET

CASE names a chain and a position in it. The flop at that position takes
its scan data from the net that feeds the flop before it, so the chain
reads one flop short.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
PASS = re.compile(r"^sg13g2_(buf|inv)_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


def read_case(path):
    case = {}
    for line in open(path):
        fields = line.split("#")[0].split()
        if len(fields) == 2:
            case[fields[0]] = int(fields[1])
    if "chain" not in case or "position" not in case or case["position"] < 2:
        sys.exit(f"{path}: needs a chain and a position of 2 or more")
    return case


def chain_flops(instances, chain):
    """Flops of a chain in shift order, as (name, net into SCD)."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads.setdefault(net, []).append((name, master, pin))

    net = f"scan_in[{chain}]"
    if net not in loads:
        sys.exit(f"{net} drives nothing in the netlist")
    flops = []
    while True:
        # Repair may have put buffers into a hop, and a flop's Q may also
        # feed buffers of the logic, so the whole buffer tree is searched.
        found = []
        nets = [net]
        while nets:
            for name, master, pin in loads.get(nets.pop(), []):
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append((name, master))
                elif pin == "A" and PASS.match(master):
                    nets.append(next(iter(output for key, output in instances[name][1].items()
                                          if key in ("X", "Y"))))
        if len(found) > 1:
            sys.exit(f"net {net} feeds the scan input of {len(found)} flops")
        if not found:
            return flops
        name = found[0][0]
        flops.append((name, instances[name][1]["SCD"]))
        net = instances[name][1]["Q"]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, case_path, target = sys.argv[1:]
    case = read_case(case_path)
    text = open(netlist).read()

    instances = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (match.group(1), pins)
        spans[name] = match.span(3)

    flops = chain_flops(instances, case["chain"])
    position = case["position"]
    if position > len(flops):
        sys.exit(f"chain {case['chain']} has only {len(flops)} flops")
    victim, _ = flops[position - 1]
    _, wrong_net = flops[position - 2]

    start, end = spans[victim]
    body = text[start:end]
    if wrong_net.startswith("\\"):
        wrong_net += " "
    rewired = re.sub(r"\.SCD\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda _: f".SCD({wrong_net})", body)
    with open(target, "w") as handle:
        handle.write(text[:start] + rewired + text[end:])
    print(f"chain {case['chain']}: {len(flops)} flops traced, flop {position} "
          f"({victim}) now shifts from {wrong_net}")


if __name__ == "__main__":
    main()
