"""SRAM models for Icarus"""

import argparse
import os
import re
import sys

# Icarus reads neither the fault package (unpacked structs, function output
# arguments) nor a package function called as a statement. These tests
# inject no faults, so the copies drop the hooks into that package and keep
# the array, its reads and its writes as they are.
HOOK_LINES = re.compile(r"sram_fault_pkg::(flips_pending|next_flip|note_write|macro_index)|memory\[flip_row")
READ_CALL = re.compile(r"sram_fault_pkg::read_word\(macro, int'\(addr_in\), (256'\(memory\[addr_in\]\))\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.models:
        with open(path) as handle:
            lines = handle.readlines()
        kept = [READ_CALL.sub(r"\1", line) for line in lines if not HOOK_LINES.search(line)]
        text = "".join(kept)

        # Refuse a model whose hooks have changed shape
        if "sram_fault_pkg" in text:
            print(f"sram_models: {path} still calls the fault package", file=sys.stderr)
            sys.exit(1)
        with open(os.path.join(args.out, os.path.basename(path)), "w") as handle:
            handle.write(text)
    print(f"sram_models: {len(args.models)} models written to {args.out}")


if __name__ == "__main__":
    main()
