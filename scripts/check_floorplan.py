"""Floorplan and scan targets"""

import argparse
import re
import sys
from pathlib import Path

import odb

# Targets of the floorplan
START_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.70
SQUARE_TOLERANCE_UM = 1.0
DATA_CHANNEL_UM = (11.5, 12.5)
CLOCK_PIN_CENTRE_UM = 2.0
TAG_CENTRE_UM = 5.0
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.02
SLVT_SHARE_MAX = 0.35

NORTH = re.compile(r"^(req_|rsp_|clk$)")
EAST = re.compile(r"^(fill_|wb_)")
WEST = re.compile(r"^(apb_|tck$|tms$|tdi$|tdo$|trst_n$|scan_|test_mode$|rst_n$|presetn$|pclk$|bank_id)")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
CONTROLLER = re.compile(r"^(u_core_clock|u_apb_clock)\.")


PENDING_PREFIX = "floorplan-"


class Checker:
    def __init__(self, block, settings):
        self.block = block
        self.settings = settings
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []
        self.domains = {}

    def um(self, value):
        return value / self.dbu

    def box(self, rect):
        return [self.um(rect.xMin()), self.um(rect.yMin()), self.um(rect.xMax()), self.um(rect.yMax())]

    def result(self, name, ok, detail):
        print(f"check_floorplan: {name} {'ok' if ok else 'FAILED'} {detail}")
        if not ok:
            self.failures.append(name)

    def macros(self, pattern):
        found = {}
        for inst in self.block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            match = re.search(pattern, inst.getName())
            if match:
                found[int(match.group(1)) if match.groups() else 0] = inst
        return found

    def pin_box(self, inst, pin):
        return self.box(inst.findITerm(pin).getBBox())

    # Outline and utilization
    def outline(self, synth_block):
        die = self.box(self.block.getDieArea())
        core = self.box(self.block.getCoreArea())
        self.core = core
        width = core[2] - core[0]
        height = core[3] - core[1]
        self.result("square", abs(width - height) <= SQUARE_TOLERANCE_UM,
                    f"(core {width:.2f} x {height:.2f} um, die {die[2] - die[0]:.2f} um)")

        core_area = width * height
        synth_area = sum(self.um(inst.getMaster().getWidth()) * self.um(inst.getMaster().getHeight())
                         for inst in synth_block.getInsts())
        setting = [float(value) for value in self.settings["DIE_AREA"].split()]
        self.result("die_area", all(abs(a - b) < 0.001 for a, b in zip(die, setting)),
                    f"(die {die}, setting {setting})")
        target = START_UTILIZATION
        start = synth_area / core_area
        self.result("start_utilization", abs(start - target) <= UTILIZATION_TOLERANCE,
                    f"({100 * start:.1f}% against {100 * target:.0f}%)")

        placed_area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("TAPCELL"):
                continue
            placed_area += self.um(master.getWidth()) * self.um(master.getHeight())
        placed = placed_area / core_area
        self.result("placed_utilization", placed <= PLACED_UTILIZATION_MAX,
                    f"({100 * placed:.1f}%, at most {100 * PLACED_UTILIZATION_MAX:.0f}%)")

    # Share of SLVT cells
    def threshold_voltage(self):
        # Count logic cells only, since fill and taps carry no threshold choice
        physical = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
        cells = [inst for inst in self.block.getInsts() if re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())
                 and inst.getMaster().getType() not in physical]
        slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
        share = slvt / max(len(cells), 1)
        self.result("slvt_share", share <= SLVT_SHARE_MAX,
                    f"({slvt} of {len(cells)} cells, {100 * share:.1f}%, at most {100 * SLVT_SHARE_MAX:.0f}%)")

    # Macro places and orientations
    def macro_places(self):
        data = self.macros(r"u_data_sram_(\d+)\b")
        tags = self.macros(r"u_tag_sram_(\d+)\b")
        spares = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()
                  and re.search(r"u_spare_(data|check)_sram\b", inst.getName())]
        self.result("macro_count", len(data) == 8 and len(tags) == 4 and len(spares) == 2,
                    f"({len(data)} data, {len(tags)} tag, {len(spares)} spare)")
        if len(data) != 8 or len(tags) != 4:
            return

        core = self.core
        for index, inst in sorted(data.items()):
            box = self.box(inst.getBBox())
            expected = "MY" if index % 2 == 0 else "R0"
            orient = inst.getOrient()
            clock = self.pin_box(inst, "clk")
            ok = orient == expected and abs(box[1] - core[1]) < 0.01 and clock[1] > box[1] + 0.9 * (box[3] - box[1])
            self.result(f"data_macro_{index}", ok, f"({orient} at {box[0]:.2f}, {box[1]:.2f}, clk at the top)")

        self.pairs = []
        for pair in range(4):
            left = data[2 * pair]
            right = data[2 * pair + 1]
            left_pins = self.pin_box(left, "clk")
            right_pins = self.pin_box(right, "clk")
            left_box = self.box(left.getBBox())
            right_box = self.box(right.getBBox())
            facing = abs(left_pins[2] - left_box[2]) < 0.1 and abs(right_pins[0] - right_box[0]) < 0.1
            channel = right_box[0] - left_box[2]
            ok = facing and DATA_CHANNEL_UM[0] <= channel <= DATA_CHANNEL_UM[1]
            self.result(f"data_pair_{pair}", ok, f"(pin edges {'face' if facing else 'do not face'}, "
                        f"channel {channel:.2f} um)")
            self.pairs.append((left_box[0], right_box[2], left_box[2], right_box[0]))

        data_top = max(self.box(inst.getBBox())[3] for inst in data.values())
        self.data_top = data_top
        tag_boxes = [self.box(inst.getBBox()) for inst in tags.values()]
        tag_left = min(box[0] for box in tag_boxes)
        tag_right = max(box[2] for box in tag_boxes)
        centre = (core[0] + core[2]) / 2
        in_band = all(box[1] >= data_top for box in tag_boxes)
        self.result("tag_macros", in_band and abs((tag_left + tag_right) / 2 - centre) <= TAG_CENTRE_UM,
                    f"(north band {'yes' if in_band else 'no'}, row centre {(tag_left + tag_right) / 2:.1f} "
                    f"against {centre:.1f} um)")
        spare_boxes = [self.box(inst.getBBox()) for inst in spares]
        ok = all(box[1] >= data_top and box[0] >= tag_right for box in spare_boxes)
        self.result("spare_macros", ok, "(north band, east of the tags)")

    # Keep-outs around macros and at channel mouths
    def keep_outs(self):
        halo_x = float(self.settings["MACRO_ROWS_HALO_X"])
        halo_y = float(self.settings["MACRO_ROWS_HALO_Y"])
        keep_outs = []
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                box = self.box(inst.getBBox())
                keep_outs.append([box[0] - halo_x + 0.01, box[1] - halo_y + 0.01,
                                  box[2] + halo_x - 0.01, box[3] + halo_y - 0.01])
        rows_inside = 0
        for row in self.block.getRows():
            box = self.box(row.getBBox())
            for keep in keep_outs:
                if box[0] < keep[2] and box[2] > keep[0] and box[1] < keep[3] and box[3] > keep[1]:
                    rows_inside += 1
        self.result("macro_halos", rows_inside == 0, f"({rows_inside} rows inside a macro halo)")

        mouths = 0
        for blockage in self.block.getBlockages():
            box = self.box(blockage.getBBox())
            if not blockage.isSoft():
                continue
            for _, _, channel_left, channel_right in getattr(self, "pairs", []):
                if box[0] >= channel_left - 0.01 and box[2] <= channel_right + 0.01 and box[1] < self.data_top < box[3]:
                    mouths += 1
        self.result("channel_mouths", mouths == 4, f"({mouths} of 4 channel mouths under a soft blockage)")

        # Cells are held to the halos once they are legalized. Global
        # placement leaves them overlapping, and the rows keep them out later.
        rows = list(self.block.getRows())
        row_height = rows[0].getSite().getHeight()
        row_base = min(row.getOrigin()[1] for row in rows)
        cells = [inst for inst in self.block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced() and not inst.isFixed()]
        legal = all((inst.getLocation()[1] - row_base) % row_height == 0 for inst in cells)
        if not legal:
            print("check_floorplan: macro_keep_out cells not legalized yet, held by the rows")
            return
        cells_inside = 0
        for inst in cells:
            box = self.box(inst.getBBox())
            if any(box[0] < keep[2] and box[2] > keep[0] and box[1] < keep[3] and box[3] > keep[1] for keep in keep_outs):
                cells_inside += 1
        self.result("macro_keep_out", cells_inside == 0, f"({cells_inside} cells inside a macro halo)")

    # Pin sides and bit slices
    def pins(self):
        die = self.box(self.block.getDieArea())
        sides = {"north": 0, "east": 0, "west": 0}
        wrong = []
        top_layer = int(self.settings["MAX_ROUTING_LAYER"].lstrip("M"))
        high = []
        slice_misses = 0
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins = bterm.getBPins()
            if not pins:
                wrong.append(name)
                continue
            boxes = pins[0].getBoxes()
            box = self.box(boxes[0])
            layer = boxes[0].getTechLayer().getName()
            if int(layer.lstrip("M")) > top_layer:
                high.append(name)
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            if NORTH.match(name):
                ok = abs(box[3] - die[3]) < 0.01
                side = "north"
            elif EAST.match(name):
                ok = abs(box[2] - die[2]) < 0.01
                if re.match(r"^(fill|wb)_data\[", name):
                    ok = ok and y >= self.data_top
                side = "east"
            elif WEST.match(name):
                ok = abs(box[0] - die[0]) < 0.01
                side = "west"
            else:
                ok = False
                side = "none"
            if ok:
                sides[side] += 1
            else:
                wrong.append(name)

            match = re.fullmatch(r"(req|rsp)_data\[(\d+)\]", name)
            if match and hasattr(self, "pairs"):
                left, right, _, _ = self.pairs[int(match.group(2)) // 64]
                if not left <= x <= right:
                    slice_misses += 1
            if name == "clk":
                centre = (die[0] + die[2]) / 2
                self.result("clock_pin", abs(x - centre) <= CLOCK_PIN_CENTRE_UM,
                            f"(clk at {x:.2f} um, centre {centre:.2f} um)")
        self.result("pin_sides", not wrong, f"(north {sides['north']}, east {sides['east']}, west {sides['west']}"
                    + (f", misplaced {' '.join(sorted(wrong)[:8])}" if wrong else "") + ")")
        self.result("data_slices", slice_misses == 0, f"({slice_misses} mesh data pins outside their macro pair)")
        self.result("pin_layers", not high, f"({len(high)} pins above {self.settings['MAX_ROUTING_LAYER']})")

    # Routing layers of the flow and of the grid
    def layers(self):
        low = self.settings["MIN_ROUTING_LAYER"]
        high = self.settings["MAX_ROUTING_LAYER"]
        self.result("routing_layers", (low, high) == ("M2", "M7"), f"(signals on {low} to {high})")
        top = int(high.lstrip("M"))
        supply_layers = set()
        high_nets = 0
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                wire = net.getWire()
                if wire is not None and any(int(layer.lstrip("M")) > top for layer in self.wire_layers(wire)):
                    high_nets += 1
                continue
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        supply_layers.add(shape.getTechLayer().getName())
        self.result("signal_layers", high_nets == 0, f"({high_nets} signal nets with wires above {high})")
        self.result("supply_mesh", {"M8", "M9"} <= supply_layers, f"(supply straps on {' '.join(sorted(supply_layers))})")

    def wire_layers(self, wire):
        layers = set()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
        return layers

    # Scan flops, enables and chains
    def scan(self):
        scan_flops = []
        plain = 0
        for inst in self.block.getInsts():
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master):
                scan_flops.append(inst)
            elif PLAIN_FLOP.match(master):
                clock = inst.findITerm("CLK").getNet()
                if clock is None or not clock.getBTerms():
                    plain += 1
        self.result("scan_flops", scan_flops and plain == 0,
                    f"({len(scan_flops)} scan flops, {plain} plain flops off a raw clock)")

        tree, buffers = self.enable_tree(self.block.findNet("scan_enable"))
        loose = 0
        for inst in scan_flops:
            net = inst.findITerm("SE").getNet()
            if net is None or net.getId() not in tree:
                loose += 1
        self.result("scan_enable", loose == 0,
                    f"({loose} scan flops off the scan enable, {buffers} buffers in its tree)")

        scan_inputs = [self.block.findBTerm(f"scan_in[{index}]") for index in range(CHAIN_COUNT)]
        stitched = [port for port in scan_inputs if port is not None and port.getNet() is not None
                    and list(port.getNet().getITerms())]
        if not stitched:
            print("check_floorplan: scan_chains not stitched yet, lengths not checked")
            return
        driver_of = {}
        for inst in scan_flops:
            output = inst.findITerm("QN").getNet()
            if output is not None:
                driver_of[output.getId()] = inst

        lengths = []
        ungated = []
        crossings = 0
        unlatched = 0
        latches = 0
        unclocked = 0
        for index in range(CHAIN_COUNT):
            flops, in_gated, out_gated, start = self.trace_chain(index, tree, driver_of)
            lengths.append(len(flops))
            if not (in_gated and out_gated and start == f"scan_in[{index}]"):
                ungated.append(str(index))

            # Lockup latches where the chain changes clock domain
            domains = [self.clock_domain(flop.findITerm("CLK").getNet()) for flop, _ in flops]
            unclocked += domains.count("")
            latches += sum(1 for _, latched in flops if latched)
            for position in range(1, len(flops)):
                if domains[position] != domains[position - 1]:
                    crossings += 1
                    if not flops[position][1]:
                        unlatched += 1

        spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
        self.result("scan_chains", min(lengths) > 0 and spread <= CHAIN_SPREAD and sum(lengths) == len(scan_flops),
                    f"({CHAIN_COUNT} chains, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} of {len(scan_flops)})")
        self.result("scan_ports", not ungated,
                    f"({CHAIN_COUNT - len(ungated)} of {CHAIN_COUNT} chains run from their own scan_in to scan_out "
                    f"through gates on the scan enable" + (f", not chains {' '.join(ungated)}" if ungated else "") + ")")
        self.result("scan_lockups", unlatched == 0 and unclocked == 0,
                    f"({crossings} clock domain changes, {unlatched} without a lockup latch, {latches} latches, "
                    f"{unclocked} flops without a clock controller)")

    def enable_tree(self, enable):
        # Collect the scan enable net and every net below it through buffers
        tree = set()
        buffers = 0
        pending = [enable] if enable is not None else []
        while pending:
            net = pending.pop()
            tree.add(net.getId())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal() or not BUFFER.match(inst.getMaster().getName()):
                    continue
                output = inst.findITerm("Y").getNet()
                if output is not None and output.getId() not in tree:
                    buffers += 1
                    pending.append(output)
        return tree, buffers

    def trace_chain(self, index, tree, driver_of):
        # Walk one chain from its scan_out port back to its scan_in port
        # Buffers, hold cells and lockup latches pass the bit on, and an AND
        # whose other input is on the scan enable tree is a port gate. Each
        # flop is listed from the chain end, with whether a lockup latch lies
        # between it and the flop listed before it.
        flops = []
        gates_before_flops = 0
        gates_since_flop = 0
        latched = False
        port = self.block.findBTerm(f"scan_out[{index}]")
        net = port.getNet() if port else None
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            if net.getId() in driver_of:
                flop = driver_of[net.getId()]
                flops.append((flop, latched))
                latched = False
                gates_since_flop = 0
                net = flop.findITerm("SI").getNet()
                continue
            source = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    source = iterm.getInst()
            if source is None:
                break
            inputs = [iterm for iterm in source.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None
                      and iterm.getNet().getSigType() == "SIGNAL" and iterm.getMTerm().getName() != "CLK"]
            data = [iterm for iterm in inputs if iterm.getNet().getId() not in tree]
            if len(data) != 1:
                break
            master = source.getMaster().getName()
            if master.startswith("AND") and len(inputs) == 2:
                gates_since_flop += 1
                if not flops:
                    gates_before_flops += 1
            elif master.startswith("DLL"):
                latched = True
            elif len(inputs) != 1:
                break
            net = data[0].getNet()
        start = None
        if net is not None and flops and net.getBTerms():
            start = net.getBTerms()[0].getName()
        return flops, gates_since_flop > 0, gates_before_flops > 0, start

    def clock_domain(self, net):
        # Walk up a clock net through buffers and gates to its clock controller
        first = net
        if first is not None and first.getId() in self.domains:
            return self.domains[first.getId()]
        domain = ""
        for _ in range(32):
            if net is None:
                break
            driver = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm.getInst()
            if driver is None:
                break
            match = CONTROLLER.match(driver.getName())
            if match:
                domain = match.group(1)
                break
            clock_in = driver.findITerm("CLK") or driver.findITerm("A")
            net = clock_in.getNet() if clock_in is not None else None
        if first is not None:
            self.domains[first.getId()] = domain
        return domain


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--synth", required=True, help="synthesized database, for the starting utilization")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--pending", help="signoff/pending: a row keyed floorplan-NAME lists a known miss of target NAME")
    args = parser.parse_args()

    settings = read_settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    synth_db = odb.dbDatabase.create()
    odb.read_db(synth_db, args.synth)
    print(f"check_floorplan: {args.odb}")

    checker = Checker(db.getChip().getBlock(), settings)
    checker.outline(synth_db.getChip().getBlock())
    checker.threshold_voltage()
    checker.macro_places()
    checker.keep_outs()
    checker.pins()
    checker.layers()
    checker.scan()

    # Read the listed misses
    # A listed target that fails is still printed as failed but does not fail
    # the check; a listed target that passes fails it, since its row is stale.
    listed = {}
    if args.pending:
        for line in Path(args.pending).read_text().splitlines():
            key = line.split(maxsplit=1)[0] if line.strip() else ""
            if key.startswith(PENDING_PREFIX):
                listed[key[len(PENDING_PREFIX):]] = line
    stale = sorted(name for name in listed if name not in checker.failures)
    for name in stale:
        print(f"check_floorplan: {name} passes, but signoff/pending still lists it as {PENDING_PREFIX}{name}")
    unlisted = [name for name in checker.failures if name not in listed]
    for name in checker.failures:
        if name in listed:
            print(f"check_floorplan: {name} FAILED, listed in signoff/pending")
    if unlisted or stale:
        print(f"check_floorplan: FAILED {', '.join(unlisted + [f'stale row {name}' for name in stale])}")
        sys.exit(1)
    if checker.failures:
        print(f"check_floorplan: every other target met; listed misses: {', '.join(checker.failures)}")
    else:
        print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
