"""LEF abstract contents"""

import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": None, "rects": []}
                pins[words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructions.add(layer)
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == "END" and in_obstruction and len(words) == 1 and pin is None and layer is not None:
                in_obstruction = False
    return macro, size, pins, obstructions


def read_pin_order(path):
    order = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            edge, _, name, layer = line.split()[:4]
            order[name] = (edge, layer)
    return order


def on_edge(rect, edge, width, height):
    _, x0, y0, x1, y1 = rect
    return {"north": abs(y1 - height) < 1e-3, "south": abs(y0) < 1e-3,
            "east": abs(x1 - width) < 1e-3, "west": abs(x0) < 1e-3}[edge]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--macro", default="llc_bank")
    args = parser.parse_args()
    failures = []

    macro, size, pins, obstructions = read_lef(args.lef)
    if macro != args.macro or size is None:
        sys.exit(f"check_lef: FAILED, {args.lef} holds macro {macro} with size {size}, expected {args.macro}")
    width, height = size
    order = read_pin_order(args.pins)
    if not order:
        sys.exit(f"check_lef: FAILED, no pins in {args.pins}")

    # Check every signal pin on its edge and layer
    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    for name, (edge, layer) in order.items():
        pin = signals.get(name)
        if pin is None:
            failures.append(f"{name} missing")
        elif not any(rect[0] == layer and on_edge(rect, edge, width, height) for rect in pin["rects"]):
            failures.append(f"{name} not on the {edge} edge on {layer}")
    extra = sorted(set(signals) - set(order))
    if extra:
        failures.append(f"signal pins outside the pin order: {' '.join(extra[:5])}")

    # Check the supply pins on the top layer
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        layers = sorted({rect[0] for rect in pin["rects"]}) if pin else []
        if pin is None or pin["use"] != use or layers != [SUPPLY_LAYER]:
            failures.append(f"{name} is not a {use} pin on {SUPPLY_LAYER} alone (layers {layers})")
        else:
            print(f"check_lef: {name}: {len(pin['rects'])} straps on {SUPPLY_LAYER}")

    # Check the obstructions over the routing layers
    uncovered = [layer for layer in ROUTING_LAYERS if layer not in obstructions]
    if uncovered:
        failures.append(f"no obstruction on {' '.join(uncovered)}")

    print(f"check_lef: {macro} {width} x {height} um, {len(signals)} signal pins, "
          f"obstructions on {' '.join(sorted(obstructions))}")
    if failures:
        print(f"check_lef: FAILED, {len(failures)} faults: " + "; ".join(failures[:10]))
        sys.exit(1)
    print("check_lef: passed")


if __name__ == "__main__":
    main()
