#!/usr/bin/env python3
"""Run-time SRAM Liberty with the specification's clock-pin energy."""

import argparse
import pathlib
import re
import sys

# Energy of one access cycle in pJ, from the specification's SRAM power at
# one access per cycle and 1.067 GHz. The kit charges 1.345 pJ on every edge.
CYCLE_ENERGY_PJ = {
    "fakeram7_2048x39": 2.25,
    "fakeram7_128x64": 0.84,
    "fakeram7_64x256": 1.12,
    "fakeram7_64x21": 0.19,
}


def clock_pin_span(text, path):
    match = re.search(r"pin\s*\(\s*clk\s*\)\s*\{", text)
    if not match:
        sys.exit(f"{path}: no clk pin")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    sys.exit(f"{path}: clk pin is not closed")


def rewrite(text, macro, path):
    start, end = clock_pin_span(text, path)
    pin = text[start:end]

    # Split the cycle's energy evenly between the rising and falling edge
    edge_energy = CYCLE_ENERGY_PJ[macro] / 2
    values = re.compile(r'((?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\()\s*"[^"]*"')
    count = len(values.findall(pin))
    if count != 2:
        sys.exit(f"{path}: expected a rise and a fall power table on clk, found {count}")
    pin = values.sub(lambda found: f'{found.group(1)}"{edge_energy:.4f}, {edge_energy:.4f}"', pin)
    return text[:start] + pin + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the platform's lib/NLDM folder")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for macro in CYCLE_ENERGY_PJ:
        source = args.kit / f"{macro}.lib"
        text = rewrite(source.read_text(), macro, source)
        target = args.out / f"{macro}.lib"
        target.write_text(text)
        print(f"sram_liberty: {target} clk {CYCLE_ENERGY_PJ[macro]:.2f} pJ a cycle")


if __name__ == "__main__":
    main()
