"""Broken scan chain for the shift simulation"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# Cells that pass a chain's bit on unchanged or inverted, and their input
PASS_THROUGH = {"BUF": "A", "INV": "A", "HB": "A", "DLL": "D", "AND2": "A"}


def read_instances(text):
    """Return each instance as (cell, name, span of its pin list, pins)"""
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), match.span(3), pins))
    return instances


def trace_chain(chain, instances, driver_of, aliases):
    """Return the scan flops of one chain, from scan_in to scan_out"""
    flops = []
    net = f"scan_out[{chain}]"
    for _ in range(100000):
        net = aliases.get(net, net)
        index = driver_of.get(net)
        if index is None:
            break
        cell, _name, _span, pins = instances[index]
        if cell.startswith("SDFH"):
            flops.append(index)
            net = pins["SI"]
            continue
        kind = next((prefix for prefix in PASS_THROUGH if cell.startswith(prefix)), None)
        if kind is None:
            break
        net = pins[PASS_THROUGH[kind]]
    return list(reversed(flops))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=3, help="chain whose middle flop is moved")
    parser.add_argument("--onto", type=int, default=11, help="chain it is moved onto")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)

    # Map every net to the cell output that drives it
    aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}
    driver_of = {}
    for index, (cell, _name, _span, pins) in enumerate(instances):
        for pin in ("QN", "Q", "Y"):
            if pin in pins:
                driver_of[pins[pin]] = index

    broken = trace_chain(args.chain, instances, driver_of, aliases)
    other = trace_chain(args.onto, instances, driver_of, aliases)
    if len(broken) < 3 or len(other) < 3:
        print(f"broken_scan_chain: chains {args.chain} and {args.onto} not found in {args.netlist}")
        sys.exit(1)
    print(f"broken_scan_chain: chain {args.chain} has {len(broken)} flops, chain {args.onto} {len(other)}")

    # Feed the middle flop of one chain from the middle of the other. The
    # first half of the chain then ends in nothing, and its scan_out shifts
    # the other chain's bits.
    position = len(broken) // 2
    _cell, name, (start, end), pins = instances[broken[position]]
    target = instances[other[position]][3]["SI"]
    connection = target + " " if target.startswith("\\") else target
    pin_list = text[start:end]
    moved = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _match: f".SI({connection})", pin_list, count=1)
    text = text[:start] + moved + text[end:]
    print(f"broken_scan_chain: SI of {name.strip()} (flop {position} of chain {args.chain}) "
          f"moved from {pins['SI']} to {target.strip()}")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"broken_scan_chain: wrote {args.out}")


if __name__ == "__main__":
    main()
