"""Scan shift verdict"""

import argparse
import re
import sys

CHAIN_COUNT = 16
CHAIN_SPREAD = 0.02

CHAIN_LINE = re.compile(r"^scan_shift: chain (\d+) length (\d+|none)(?: mismatches (\d+) first (-?\d+))?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of the shift simulation")
    parser.add_argument("--flops", type=int, required=True, help="SDFH cells in the netlist")
    parser.add_argument("--pattern", type=int, required=True, help="pattern bits sent down each chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="file for the measured lengths")
    args = parser.parse_args()

    lengths = {}
    mismatches = {}
    finished = False
    with open(args.log) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line)
            if match:
                chain = int(match.group(1))
                lengths[chain] = None if match.group(2) == "none" else int(match.group(2))
                mismatches[chain] = int(match.group(3) or 0)
            finished = finished or line.startswith("scan_shift: simulation done")

    # Every chain shifts the marker and the pattern
    failures = []
    if not finished:
        failures.append("simulation did not finish")
    for chain in range(CHAIN_COUNT):
        if chain not in lengths:
            failures.append(f"chain {chain} not reported")
        elif lengths[chain] is None:
            failures.append(f"chain {chain} marker never seen")
        elif mismatches[chain]:
            failures.append(f"chain {chain} pattern {mismatches[chain]} of {args.pattern} bits wrong")

    # Lengths are balanced and cover every scan flop
    measured = [length for length in lengths.values() if length]
    total = sum(measured)
    if len(measured) == CHAIN_COUNT:
        shortest = min(measured)
        longest = max(measured)
        spread = (longest - shortest) / longest
        print(f"scan_shift: lengths {shortest} to {longest}, spread {100 * spread:.2f}% "
              f"(limit {100 * CHAIN_SPREAD:.0f}%)")
        if spread > CHAIN_SPREAD:
            failures.append(f"spread {100 * spread:.2f}%")
    print(f"scan_shift: {total} flops on the chains, {args.flops} SDFH cells in the netlist")
    if total != args.flops:
        failures.append(f"{total} flops on the chains against {args.flops} SDFH cells")

    # Record the lengths for the test note
    with open(args.chains, "w") as handle:
        handle.write(f"netlist {args.netlist}\n")
        handle.write(f"scan_flops {args.flops}\n")
        for chain in range(CHAIN_COUNT):
            length = lengths.get(chain)
            handle.write(f"chain {chain} {length if length else 'none'}\n")
        handle.write(f"verdict {'FAIL' if failures else 'PASS'}\n")
    print(f"scan_shift: lengths written to {args.chains}")

    if failures:
        print("SCAN_SHIFT FAIL " + ", ".join(failures))
        sys.exit(1)
    print("SCAN_SHIFT PASS")


if __name__ == "__main__":
    main()
