"""LLC bank floorplan"""

import argparse
import re
import sys

import odb

# Data channel between the pin edges of a macro pair, and the gap between
# the backs of neighbouring pairs, which holds only the two halos
DATA_CHANNEL_UM = 12.0
PAIR_GAP_UM = 2.0

# Channel between the pin edges of a tag pair
TAG_CHANNEL_UM = 8.0

# Logic between the tag row and the spare macros
SPARE_GAP_UM = 16.0

# Soft blockage over each data channel mouth, below and above the macros' top
MOUTH_DEPTH_UM = 3.0
MOUTH_HEIGHT_UM = 3.0

ROW_HEIGHT_UM = 0.27
SITE_WIDTH_UM = 0.054

MESH_CONTROL = ("req_valid", "req_ready", "req_op", "req_id", "req_addr",
                "rsp_valid", "rsp_ready", "rsp_id", "rsp_err", "rsp_last")
MEMORY_CONTROL = ("fill_req_valid", "fill_req_ready", "fill_req_id", "fill_req_addr",
                  "fill_valid", "fill_ready", "fill_id", "fill_last", "fill_err",
                  "wb_valid", "wb_ready", "wb_addr", "wb_last", "wb_err")
WEST_ORDER = ("bank_id", "rst_n", "pclk", "presetn", "apb_paddr", "apb_psel", "apb_penable",
              "apb_pwrite", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr", "apb_irq",
              "tck", "trst_n", "tms", "tdi", "tdo", "test_mode", "scan_en", "scan_in", "scan_out")


def snap(value, grid):
    return round(value / grid) * grid


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


class Floorplan:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        die = block.getDieArea()
        self.core = [core.xMin() / self.dbu, core.yMin() / self.dbu, core.xMax() / self.dbu, core.yMax() / self.dbu]
        self.die = [die.xMin() / self.dbu, die.yMin() / self.dbu, die.xMax() / self.dbu, die.yMax() / self.dbu]
        self.commands = []
        self.pins = []
        self.ports = {}
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            base, index = split_name(bterm.getName())
            self.ports.setdefault(base, []).append((index, bterm.getName()))
        for bits in self.ports.values():
            bits.sort()

    def emit(self, line):
        self.commands.append(line)

    # Macro queries
    def macros(self, master_name, pattern):
        found = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not master.isBlock() or master.getName() != master_name:
                continue
            match = re.search(pattern, inst.getName())
            if match:
                key = int(match.group(1)) if match.groups() else 0
                found[key] = inst
        return found

    def size(self, inst):
        master = inst.getMaster()
        return master.getWidth() / self.dbu, master.getHeight() / self.dbu

    def place(self, inst, x, y, orientation):
        self.emit(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                  f"-orientation {orientation}")

    # Pin placement
    def pin(self, edge, name, layer, x, y):
        widths = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
        width = widths[layer]
        depth = 0.2
        if layer in ("M5", "M7"):
            size = (width, depth)
        else:
            size = (depth, width)
        self.pins.append((edge, name, layer, x, y, size))

    def write_pins(self, path):
        # Order each edge along the die: west to east on the north edge,
        # north to south on the east and west edges
        edges = ("north", "east", "south", "west")
        along = {"north": lambda pin: pin[3], "south": lambda pin: pin[3],
                 "east": lambda pin: -pin[4], "west": lambda pin: -pin[4]}
        with open(path, "w") as out:
            out.write("# llc_bank pin order, written by flow/floorplan.py\n")
            out.write("# Pins run west to east on the north edge and north to south on the east and west edges.\n")
            out.write("# Locations are pin centres in um as given to place_pin, which moves each onto its nearest track.\n")
            out.write("# edge order pin layer x y width height\n")
            for edge in edges:
                pins = sorted((pin for pin in self.pins if pin[0] == edge), key=along[edge])
                for order, (_, name, layer, x, y, (width, height)) in enumerate(pins, 1):
                    out.write(f"{edge} {order} {name} {layer} {x:.3f} {y:.3f} {width} {height}\n")

    def bits(self, *bases):
        names = []
        for base in bases:
            if base not in self.ports:
                sys.exit(f"floorplan: no port {base}")
            names.extend(name for _, name in self.ports[base])
        return names

    def spread(self, names, low, high):
        step = (high - low) / len(names)
        return [(name, low + (index + 0.5) * step) for index, name in enumerate(names)]

    def build(self):
        x0, y0, x1, y1 = self.core
        width = x1 - x0
        height = y1 - y0
        print(f"floorplan: core {width:.2f} x {height:.2f} um at ({x0:.2f}, {y0:.2f})")

        data = self.macros("fakeram7_2048x39", r"u_data_sram_(\d+)\b")
        tags = self.macros("fakeram7_128x64", r"u_tag_sram_(\d+)\b")
        spare_data = self.macros("fakeram7_64x256", r"u_spare_data_sram\b")
        spare_check = self.macros("fakeram7_64x21", r"u_spare_check_sram\b")
        if sorted(data) != list(range(8)) or sorted(tags) != list(range(4)) or not spare_data or not spare_check:
            sys.exit(f"floorplan: expected 8 data, 4 tag and 2 spare macros, found "
                     f"{len(data)}, {len(tags)}, {len(spare_data) + len(spare_check)}")

        # Place data macros in four pairs along the south edge
        data_width, data_height = self.size(data[0])
        pair_width = 2 * data_width + DATA_CHANNEL_UM
        column = (width - 4 * pair_width - 3 * PAIR_GAP_UM) / 2
        if column < 10:
            sys.exit(f"floorplan: the core is {width:.1f} um wide, too narrow for the data pairs")
        band_low = y0 + data_height
        band_height = y1 - band_low
        print(f"floorplan: data pairs {pair_width:.2f} um wide, side columns {column:.2f} um, "
              f"north band {band_height:.2f} um")
        pairs = []
        for pair in range(4):
            left = snap(x0 + column + pair * (pair_width + PAIR_GAP_UM), SITE_WIDTH_UM)
            right = left + data_width + DATA_CHANNEL_UM
            self.place(data[2 * pair], left, y0, "MY")
            self.place(data[2 * pair + 1], right, y0, "R0")
            pairs.append((left, right + data_width))

            # Keep the channel mouth for the wires that leave the channel
            mouth = [left + data_width, band_low - MOUTH_DEPTH_UM, right, band_low + MOUTH_HEIGHT_UM]
            self.emit("set blockage [odb::dbBlockage_create [ord::get_db_block] " +
                      " ".join(str(round(value * self.dbu)) for value in mouth) + "]")
            self.emit("$blockage setSoft")

        # Place tag macros as two facing pairs at the centre of the band
        tag_width, tag_height = self.size(tags[0])
        tag_row = 4 * tag_width + 2 * TAG_CHANNEL_UM + PAIR_GAP_UM
        tag_low = y0 + snap(data_height + (band_height - tag_height) / 2, ROW_HEIGHT_UM)
        tag_left = snap(x0 + (width - tag_row) / 2, SITE_WIDTH_UM)
        for pair in range(2):
            left = tag_left + pair * (2 * tag_width + TAG_CHANNEL_UM + PAIR_GAP_UM)
            self.place(tags[2 * pair], left, tag_low, "MY")
            self.place(tags[2 * pair + 1], left + tag_width + TAG_CHANNEL_UM, tag_low, "R0")
        tag_right = tag_left + tag_row

        # Place spare macros east of the tags, pins facing west
        spare_width, spare_height = self.size(spare_data[0])
        check_width, check_height = self.size(spare_check[0])
        spare_left = snap(tag_right + SPARE_GAP_UM, SITE_WIDTH_UM)
        spare_low = y0 + snap(data_height + (band_height - spare_height) / 2, ROW_HEIGHT_UM)
        check_low = spare_low - snap(check_height + PAIR_GAP_UM, ROW_HEIGHT_UM)
        if spare_left + spare_width > x1 - column:
            sys.exit("floorplan: the spare macros reach into the east column")
        self.place(spare_data[0], spare_left, spare_low, "R0")
        self.place(spare_check[0], spare_left, check_low, "R0")

        # Slice the mesh data over the macro pairs on the north edge
        top = self.die[3]
        for pair, (left, right) in enumerate(pairs):
            names = []
            for bit in range(64 * pair, 64 * pair + 64):
                names += [f"req_data[{bit}]", f"rsp_data[{bit}]"]
            for name, x in self.spread(names, left, right):
                self.pin("north", name, "M5", x, top)

        # Put mesh control over the tag row, clk at the centre
        centre = x0 + width / 2
        control = self.bits(*MESH_CONTROL)
        for name, x in self.spread(control, tag_left, tag_right):
            self.pin("north", name, "M7", x, top)
        self.pin("north", "clk", "M5", centre, top)

        # Put fill and writeback data at the north end of the east edge
        east = self.die[2]
        fill = self.bits("fill_data")
        writeback = self.bits("wb_data")
        for (fill_name, y), (wb_name, _) in zip(self.spread(fill, band_low, y1), self.spread(writeback, band_low, y1)):
            self.pin("east", fill_name, "M4", east, y)
            self.pin("east", wb_name, "M6", east, y)
        memory = self.bits(*MEMORY_CONTROL)
        memory_low = band_low - 0.5 * len(memory)
        for name, y in self.spread(memory, memory_low, band_low):
            self.pin("east", name, "M4", east, y)

        # Put APB, TAP, scan, resets and the strap on the west edge
        west = self.die[0]
        names = self.bits(*WEST_ORDER)
        for name, y in self.spread(list(reversed(names)), y0, y1):
            self.pin("west", name, "M4", west, y)

        placed = set(pin[1] for pin in self.pins)
        missing = sorted(name for bits in self.ports.values() for _, name in bits if name not in placed)
        if missing:
            sys.exit(f"floorplan: ports without a side: {' '.join(missing[:10])}")
        print(f"floorplan: {len(data) + len(tags) + 2} macros, {len(placed)} pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="database after initialize_floorplan")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("--pins", required=True, help="pin order file to write")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    plan = Floorplan(db.getChip().getBlock())
    plan.build()
    with open(args.out, "w") as out:
        out.write("\n".join(plan.commands) + "\n")
    plan.write_pins(args.pins)
    print(f"floorplan: wrote {args.out} and {args.pins}")


if __name__ == "__main__":
    main()
