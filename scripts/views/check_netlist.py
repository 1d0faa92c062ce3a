"""Netlist view contents"""

import argparse
import re
import sys

SCAN_CHAINS = 16


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="llc_bank")
    args = parser.parse_args()
    failures = []

    with open(args.netlist) as handle:
        text = handle.read()
    if not re.search(rf"^module {args.top}\b", text, re.MULTILINE):
        sys.exit(f"check_netlist: FAILED, no module {args.top} in {args.netlist}")
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        failures.append("more than one module")
    statements = re.findall(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", text, re.MULTILINE | re.DOTALL)

    # Check the scan ports
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if not re.search(rf"^\s*{direction} \[{SCAN_CHAINS - 1}:0\] {port};", text, re.MULTILINE):
            failures.append(f"no {direction} {port}[{SCAN_CHAINS - 1}:0]")
    for chain in range(SCAN_CHAINS):
        if not re.search(rf"\(scan_in\[{chain}\]\)", text):
            failures.append(f"scan_in[{chain}] drives nothing")
        if not re.search(rf"assign scan_out\[{chain}\] = \w+;|\(scan_out\[{chain}\]\)", text):
            failures.append(f"scan_out[{chain}] has no driver")

    # Check that every scan flop's scan input is stitched, each from its own net
    flops = [body for master, _, body in statements if master.startswith("SDFH")]
    scan_inputs = [found.group(1).strip() for found in (re.search(r"\.SI\(([^)]*)\)", body) for body in flops) if found]
    tied = [net for net in scan_inputs if re.fullmatch(r"(1'b[01])?", net)]
    if not flops or len(scan_inputs) != len(flops):
        failures.append(f"{len(flops)} scan flops, {len(scan_inputs)} with a scan input")
    if tied:
        failures.append(f"{len(tied)} scan inputs tied or open")
    if len(set(scan_inputs)) != len(scan_inputs):
        failures.append("two scan flops share a scan input net")

    print(f"check_netlist: module {args.top}, {len(statements)} instances, {len(flops)} scan flops "
          f"with {len(set(scan_inputs))} distinct scan input nets")
    if failures:
        print(f"check_netlist: FAILED, {len(failures)} faults: " + "; ".join(failures[:10]))
        sys.exit(1)
    print("check_netlist: passed")


if __name__ == "__main__":
    main()
