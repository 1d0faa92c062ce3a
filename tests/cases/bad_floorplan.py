"""Broken floorplan for the floorplan check"""

import argparse
import re

import odb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database to break")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # Grow the die by one micron
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + block.getDbUnitsPerMicron(), die.yMax()))
    print("bad_floorplan: die grown by 1 um")

    # Turn the first data macro so that its pins face away from the channel
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and re.search(r"u_data_sram_0\b", inst.getName()):
            inst.setPlacementStatus("PLACED")
            location = inst.getLocation()
            inst.setOrient("R0")
            inst.setLocation(location[0], location[1])
            inst.setPlacementStatus("FIRM")
            print(f"bad_floorplan: {inst.getName()} turned to R0")

    # Move a mesh data pin to the west edge
    pin = block.findBTerm("req_data[0]").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    height = box.yMax() - box.yMin()
    width = box.xMax() - box.xMin()
    die = block.getDieArea()
    y = (die.yMin() + die.yMax()) // 2
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, die.xMin(), y, die.xMin() + height, y + width)
    print("bad_floorplan: req_data[0] moved to the west edge")

    # Bypass the scan_out gate of chain 0
    gate = block.findInst("scan_out_gate_0")
    ungated = gate.findITerm("A").getNet()
    gated = gate.findITerm("Y").getNet()
    for bterm in list(gated.getBTerms()):
        bterm.disconnect()
        bterm.connect(ungated)
    for iterm in list(gated.getITerms()):
        if iterm.isInputSignal():
            iterm.disconnect()
            iterm.connect(ungated)
    odb.dbInst_destroy(gate)
    odb.dbNet_destroy(gated)
    print("bad_floorplan: scan_out_gate_0 removed, scan_out[0] driven ungated")

    # Remove the lockup latches
    for latch in [inst for inst in block.getInsts() if inst.getName().startswith("scan_lockup_")]:
        held = latch.findITerm("Q").getNet()
        source = latch.findITerm("D").getNet()
        for iterm in list(held.getITerms()):
            if iterm.isInputSignal():
                iterm.disconnect()
                iterm.connect(source)
        print(f"bad_floorplan: lockup latch {latch.getName()} removed")
        odb.dbInst_destroy(latch)
        odb.dbNet_destroy(held)

    odb.write_db(db, args.out)
    print(f"bad_floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()
