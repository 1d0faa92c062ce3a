"""Routed database with a signal wire above the top routing layer"""

import argparse

import odb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database to break")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer("M8")

    # Reroute one signal net as a single M8 segment
    net = next(net for net in block.getNets()
               if net.getSigType() == "SIGNAL" and net.getWire() is not None)
    x, y = next(iter(net.getITerms())).getInst().getLocation()
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 2000, y)
    encoder.end()
    print(f"bad_routing: {net.getName()} rerouted on M8")

    odb.write_db(db, args.out)
    print(f"bad_routing: wrote {args.out}")


if __name__ == "__main__":
    main()
