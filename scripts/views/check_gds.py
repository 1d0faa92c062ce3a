"""GDS view contents"""

import argparse
import sys

import klayout.db

# SRAM macros of the floorplan and their instance counts
SRAM_COUNTS = {"fakeram7_2048x39": 8, "fakeram7_128x64": 4, "fakeram7_64x256": 1, "fakeram7_64x21": 1}


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="llc_bank")
    args = parser.parse_args()
    failures = []

    # Read the layout
    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"check_gds: FAILED, {args.gds} cannot be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"check_gds: FAILED, top cells {tops}, expected {args.top}")
    top = layout.top_cell()

    # Count the instances under the top cell by master
    instances = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        instances[name] = instances.get(name, 0) + 1
    masters = [layout.cell(name) for name in instances]
    drawn = [cell for cell in masters if shape_count(layout, cell) or cell.child_cells()]
    wires = shape_count(layout, top)
    print(f"check_gds: top {args.top}, {top.dbbox()} um, {wires} shapes of its own, "
          f"{sum(instances.values())} instances of {len(instances)} masters, {len(drawn)} of them drawn")
    if not wires or not drawn:
        failures.append("no routing or no drawn cells in the top cell")

    # Check that each SRAM is placed and stays an empty cell, since the kit ships no layout for it
    for name, expected in SRAM_COUNTS.items():
        count = instances.get(name, 0)
        cell = layout.cell(name)
        empty = cell is not None and not shape_count(layout, cell) and not cell.child_cells()
        print(f"check_gds: {name}: {count} instances, {'empty cell' if empty else 'drawn cell'}")
        if count != expected:
            failures.append(f"{name} placed {count} times, expected {expected}")
        if not empty:
            failures.append(f"{name} has a layout, so the integration notes no longer describe the GDS")

    if failures:
        print("check_gds: FAILED, " + "; ".join(failures))
        sys.exit(1)
    print("check_gds: passed")


if __name__ == "__main__":
    main()
