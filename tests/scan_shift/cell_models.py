"""Kit cell models for a gate netlist"""

import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")


def read_kit(kit_dir):
    """Return the kit's RVT modules by base name, and its primitives"""
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        with open(os.path.join(kit_dir, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def netlist_cells(path):
    """Return the kit cell names that a netlist instantiates"""
    cells = set()
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if CELL.match(word):
                cells.add(word)
    return cells


def strip_timing(body):
    """Drop the timing checks and read the pins straight"""
    # Icarus ignores the timing checks, but the gates that build their
    # conditions still cost events on every input change. Without the
    # checks the delayed copies of the inputs would float, so the function
    # reads each pin itself.
    body = re.sub(r"^\s*// Timing\s*$.*?^\s*endspecify\s*$", "", body, flags=re.M | re.S)
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", body)
    pins = [pin.strip() for pin in header.group(1).split(",")] if header else []
    copies = ", ".join(f"delayed_{pin}" for pin in pins if f"delayed_{pin}" in body)
    body = body.replace(f"\twire {copies};\n", "")
    return re.sub(r"\bdelayed_(\w+)", r"\1", body)


def add_output_delay(body, delay_ns):
    """Delay the outputs of flops and latches past every clock edge"""
    # The netlist is simulated without delays, so a flop whose clock passes
    # more buffers or gates than its neighbour's would otherwise see the
    # neighbour's new value. A clock-to-output delay keeps every capture on
    # the old value. Clock gates are left alone because they are on the
    # clock path.
    return re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({delay_ns}) (\2,", body, flags=re.M)


def unknown_in_shift(body, pin):
    """Read a scan flop's pin as X while the testbench shifts"""
    # Support for a constraint that no check of the pin matters in shift:
    # the chains must still shift their pattern when the pin is unknown.
    inverter = f"not ({pin}__bar, {pin});"
    if inverter not in body:
        return None
    body = body.replace(inverter, f"not ({pin}__bar, {pin}_read);")
    return body.replace("\t// Function\n",
                        f"\t// Function\n\twire {pin}_read = scan_shift_tb.shifting ? 1'bx : {pin};\n", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="gate netlists, or RTL with kit cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--clock-to-output", type=float, default=0.01, help="ns")
    parser.add_argument("--unknown-in-shift", choices=["D", "SI"],
                        help="scan flop pin read as X while the testbench shifts")
    args = parser.parse_args()

    modules, primitives = read_kit(args.kit)
    cells = set()
    for path in args.netlist:
        cells |= netlist_cells(path)

    # Rename the RVT model of every cell flavour in use
    missing = []
    out = ["`timescale 1ns/10ps\n"]
    out.extend(text + "\n" for text in primitives.values())
    unknown = 0
    for cell in sorted(cells):
        base = CELL.match(cell).group(1)
        if base not in modules:
            missing.append(cell)
            continue
        body = strip_timing(modules[base])
        if re.search(r"\baltos_(dff|latch)", body) and not base.startswith("ICG"):
            body = add_output_delay(body, args.clock_to_output)
        if args.unknown_in_shift and base.startswith("SDF"):
            body = unknown_in_shift(body, args.unknown_in_shift)
            if body is None:
                print(f"cell_models: no {args.unknown_in_shift} inverter in the model of {cell}", file=sys.stderr)
                sys.exit(1)
            unknown += 1
        body = re.sub(rf"\b{base}_ASAP7_75t_R\b", cell, body, count=1)
        out.append("`celldefine\n" + body + "\n`endcelldefine\n")

    if missing:
        print("cell_models: no kit model for " + " ".join(missing), file=sys.stderr)
        sys.exit(1)
    if args.unknown_in_shift:
        if not unknown:
            print("cell_models: no scan flop model to read as unknown", file=sys.stderr)
            sys.exit(1)
        print(f"cell_models: {args.unknown_in_shift} read as X in shift in {unknown} scan flop types")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"cell_models: {len(cells)} cell types written to {args.out}")


if __name__ == "__main__":
    main()
