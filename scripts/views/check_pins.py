"""Pin order against the final layout"""

import argparse
import sys

import odb

# Track snapping moves a pin by less than this from the place asked for
SNAP_LIMIT_UM = 0.2


def read_pin_order(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            edge, order, name, layer, x, y = line.split()[:6]
            rows.append((edge, int(order), name, layer, float(x), float(y)))
    return rows


def side(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()
    failures = []

    rows = read_pin_order(args.pins)
    if not rows:
        sys.exit(f"check_pins: FAILED, no pins in {args.pins}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Find each signal pin's box in the layout
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            failures.append(f"{bterm.getName()} has {len(boxes)} pin shapes")
            continue
        placed[bterm.getName()] = boxes[0]

    # Compare edge, layer and place with the pin order
    names = [row[2] for row in rows]
    if len(set(names)) != len(names):
        failures.append("a pin is listed twice")
    missing = sorted(set(placed) - set(names))
    if missing:
        failures.append(f"pins of the layout not in the order: {' '.join(missing[:5])}")
    moved = 0.0
    positions = {}
    for edge, order, name, layer, x, y in rows:
        box = placed.get(name)
        if box is None:
            failures.append(f"{name} is not a pin of the layout")
            continue
        found = side(box, die)
        if found != edge or box.getTechLayer().getName() != layer:
            failures.append(f"{name} on the {found} edge on {box.getTechLayer().getName()}, listed {edge} {layer}")
        centre_x = (box.xMin() + box.xMax()) / 2 / scale
        centre_y = (box.yMin() + box.yMax()) / 2 / scale
        along = centre_x if edge in ("north", "south") else -centre_y
        positions.setdefault((edge, layer), []).append((order, along, name))
        moved = max(moved, abs(centre_x - x) if edge in ("north", "south") else abs(centre_y - y))

    # Check the order along each edge, layer by layer
    for (edge, layer), entries in positions.items():
        by_order = [name for _, _, name in sorted(entries)]
        by_place = [name for _, _, name in sorted(entries, key=lambda entry: entry[1])]
        if by_order != by_place:
            first = next(index for index, pair in enumerate(zip(by_order, by_place)) if pair[0] != pair[1])
            failures.append(f"{edge} {layer}: {by_order[first]} is out of order in the layout")
    if moved > SNAP_LIMIT_UM:
        failures.append(f"a pin lies {moved:.3f} um from its listed place")

    counts = {}
    for edge, *_ in rows:
        counts[edge] = counts.get(edge, 0) + 1
    print(f"check_pins: {len(rows)} pins ({', '.join(f'{count} {edge}' for edge, count in counts.items())}), "
          f"at most {moved:.3f} um along the edge from the listed place")
    if failures:
        print(f"check_pins: FAILED, {len(failures)} faults: " + "; ".join(failures[:10]))
        sys.exit(1)
    print("check_pins: passed")


if __name__ == "__main__":
    main()
