"""Core clock distribution"""

import argparse
import math
import re
import sys

import odb

# Sinks of one leaf driver, and the largest half-perimeter of a leaf cluster.
# On the routed t1 a gate leaf of 18 sinks over 40 x 9 um gave 62.7 ps of
# clock slew at TT, against 60 allowed.
LEAF_SINKS = 20
LEAF_SPAN_UM = 36.0

# The trunk halves the leaves until a branch holds at most TRUNK_HALVING of
# them, so that its long upper nets each carry two loads at about the same
# distance. Every branch is halved the same number of times, and its last
# level drives at most LEAF_FANOUT leaves a buffer, so that every sink sits
# at the same depth.
TRUNK_HALVING = 128
LEAF_FANOUT = 12

# Leaf driver sizes by sink count, ungated and gated. The gated sizes are a
# step stronger, since an ICG is slower than a buffer of the same drive.
LEAF_BUFFERS = ((8, "BUFx4f_ASAP7_75t_L"), (14, "BUFx6f_ASAP7_75t_L"), (99, "BUFx8_ASAP7_75t_L"))
LEAF_GATES = ((8, "ICGx3_ASAP7_75t_L"), (14, "ICGx4_ASAP7_75t_L"), (99, "ICGx5_ASAP7_75t_L"))

# Trunk buffer sizes by the wire they drive, in um of children's distance
TRUNK_BUFFERS = ((120.0, "BUFx12f_ASAP7_75t_L"), (400.0, "BUFx16f_ASAP7_75t_L"), (1e9, "BUFx24_ASAP7_75t_L"))

# Room kept between a placed clock cell and a macro
MACRO_CLEARANCE_UM = 2.0

# Controller cells go in a block this far below the clock pin
CONTROLLER_DEPTH_UM = 6.0


class Tree:
    def __init__(self, block, root_net):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.root_net = block.findNet(root_net)
        if self.root_net is None:
            sys.exit(f"clock_tree: no net {root_net}")
        core = block.getCoreArea()
        self.core = [self.um(core.xMin()), self.um(core.yMin()), self.um(core.xMax()), self.um(core.yMax())]
        self.macros = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                self.macros.append([self.um(box.xMin()) - MACRO_CLEARANCE_UM, self.um(box.yMin()) - MACRO_CLEARANCE_UM,
                                    self.um(box.xMax()) + MACRO_CLEARANCE_UM, self.um(box.yMax()) + MACRO_CLEARANCE_UM])
        self.lines = []
        self.count = 0

    def um(self, value):
        return value / self.dbu

    def where(self, inst):
        box = inst.getBBox()
        return (self.um(box.xMin() + box.xMax()) / 2, self.um(box.yMin() + box.yMax()) / 2)

    # Move a point out of the macros and into the core
    def clear(self, x, y):
        x = min(max(x, self.core[0] + 1.0), self.core[2] - 3.0)
        y = min(max(y, self.core[1] + 1.0), self.core[3] - 1.0)
        for box in self.macros:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                moves = [(x - box[0], box[0], y), (box[2] - x, box[2], y), (y - box[1], x, box[1]), (box[3] - y, x, box[3])]
                moves = [move for move in moves if self.core[0] < move[1] < self.core[2] and self.core[1] < move[2] < self.core[3]]
                _, x, y = min(moves)
        return x, y

    def emit(self, line):
        self.lines.append(line)

    def place(self, var, x, y):
        x, y = self.clear(x, y)
        self.emit(f"${var} setLocation {round(x * self.dbu)} {round(y * self.dbu)}")
        self.emit(f"${var} setPlacementStatus PLACED")
        return x, y


# Split points into compact groups by halving along the longer side
def split(points, members, max_count, max_span):
    xs = [points[m][0] for m in members]
    ys = [points[m][1] for m in members]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    if len(members) <= max_count and width + height <= max_span:
        return [members]
    axis = 0 if width >= height else 1
    ordered = sorted(members, key=lambda m: (points[m][axis], points[m][1 - axis]))
    half = len(ordered) // 2
    return split(points, ordered[:half], max_count, max_span) + split(points, ordered[half:], max_count, max_span)


# Split points into a given number of groups of nearly equal size
def partition(points, members, parts):
    if parts <= 1 or len(members) <= 1:
        return [members]
    xs = [points[m][0] for m in members]
    ys = [points[m][1] for m in members]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(members, key=lambda m: (points[m][axis], points[m][1 - axis]))
    first = parts // 2
    cut = round(len(ordered) * first / parts)
    return partition(points, ordered[:cut], first) + partition(points, ordered[cut:], parts - first)


def centroid(points, members):
    return (sum(points[m][0] for m in members) / len(members), sum(points[m][1] for m in members) / len(members))


def pick(table, value):
    for limit, master in table:
        if value <= limit:
            return master
    return table[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True, help="Tcl script that builds the tree")
    parser.add_argument("--root-net", default="core_clk")
    parser.add_argument("--controller", default="u_core_clock.", help="name prefix of the clock controller")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--early", help="file naming the SRAM clock gates, taken off the tree, one a line")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tree = Tree(block, args.root_net)
    emit = tree.emit

    emit("set block [ord::get_db_block]")
    emit("set db [ord::get_db]")

    # Place the clock controller against the clock pin
    pin_box = block.findBTerm(args.pin).getBBox()
    pin_x = tree.um(pin_box.xMin() + pin_box.xMax()) / 2
    pin_y = tree.um(pin_box.yMin() + pin_box.yMax()) / 2
    controller = sorted((inst for inst in block.getInsts() if inst.getName().startswith(args.controller)),
                        key=lambda inst: inst.getName())
    columns = max(1, math.ceil(math.sqrt(len(controller))))
    for index, inst in enumerate(controller):
        x = pin_x - 3.0 + 1.2 * (index % columns)
        y = min(pin_y, tree.core[3]) - CONTROLLER_DEPTH_UM + 0.54 * (index // columns)
        emit(f"set cell [$block findInst {{{inst.getName()}}}]")
        emit("$cell setPlacementStatus PLACED")
        tree.place("cell", x, y)
    root_x, root_y = pin_x, min(pin_y, tree.core[3]) - CONTROLLER_DEPTH_UM - 3.0
    print(f"clock_tree: {len(controller)} controller cells placed at the {args.pin} pin ({pin_x:.1f}, {pin_y:.1f})")

    # Collect the sinks, with each gate's own sinks
    ungated = []
    gates = []
    for iterm in tree.root_net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            gclk = inst.findITerm("GCLK").getNet()
            sinks = [] if gclk is None else [it for it in gclk.getITerms() if it.isInputSignal()]
            for sink in sinks:
                if not re.match(r"^(SDF|DFF|DLL|ICG)", sink.getInst().getMaster().getName()):
                    sys.exit(f"clock_tree: {inst.getName()} drives {sink.getInst().getName()}, not a register")
            gates.append((inst, sinks))
        elif re.match(r"^(SDF|DFF|DLL)", master):
            ungated.append(iterm)
        else:
            sys.exit(f"clock_tree: {args.root_net} drives {inst.getName()} ({master}), neither a register nor a gate")
    gated_count = sum(len(sinks) for _, sinks in gates)
    print(f"clock_tree: {len(ungated)} ungated sinks, {len(gates)} gates with {gated_count} sinks")

    # Build the leaf drivers
    # Each entry is a Tcl variable, its input pin name and its place.
    leaves = []
    points = [tree.where(iterm.getInst()) for iterm in ungated]
    clusters = split(points, list(range(len(points))), LEAF_SINKS, LEAF_SPAN_UM)
    for index, members in enumerate(clusters):
        name = f"clkleaf_{index}"
        master = pick(LEAF_BUFFERS, len(members))
        emit(f"set leaf [odb::dbInst_create $block [$db findMaster {master}] {name}]")
        emit(f"set net [odb::dbNet_create $block {name}_clk]")
        emit("$net setSigType CLOCK")
        emit("[$leaf findITerm Y] connect $net")
        for member in members:
            iterm = ungated[member]
            emit(f"set pin [[$block findInst {{{iterm.getInst().getName()}}}] findITerm {iterm.getMTerm().getName()}]")
            emit("$pin disconnect")
            emit("$pin connect $net")
        x, y = tree.place("leaf", *centroid(points, members))
        leaves.append((f"[$block findInst {name}]", "A", (x, y)))
    print(f"clock_tree: {len(clusters)} ungated leaves")
    ungated_leaves = len(leaves)

    clones = 0
    for gate_index, (gate, sinks) in enumerate(gates):
        if not sinks:
            continue
        points = [tree.where(iterm.getInst()) for iterm in sinks]
        clusters = split(points, list(range(len(points))), LEAF_SINKS, LEAF_SPAN_UM)
        inputs = {it.getMTerm().getName(): it.getNet() for it in gate.getITerms()
                  if it.isInputSignal() and it.getMTerm().getName() != "CLK"}
        for index, members in enumerate(clusters):
            master = pick(LEAF_GATES, len(members))
            if index == 0:
                emit(f"set leaf [$block findInst {{{gate.getName()}}}]")
                emit(f"$leaf swapMaster [$db findMaster {master}]")
                emit("set net [[$leaf findITerm GCLK] getNet]")
                leaf_ref = f"[$block findInst {{{gate.getName()}}}]"
            else:
                name = f"clkgate_{gate_index}_{index}"
                emit(f"set leaf [odb::dbInst_create $block [$db findMaster {master}] {name}]")
                for pin, net in sorted(inputs.items()):
                    if net is not None:
                        emit(f"[$leaf findITerm {pin}] connect [$block findNet {{{net.getName()}}}]")
                emit(f"set net [odb::dbNet_create $block {name}_clk]")
                emit("$net setSigType CLOCK")
                emit("[$leaf findITerm GCLK] connect $net")
                for member in members:
                    iterm = sinks[member]
                    emit(f"set pin [[$block findInst {{{iterm.getInst().getName()}}}] findITerm {iterm.getMTerm().getName()}]")
                    emit("$pin disconnect")
                    emit("$pin connect $net")
                leaf_ref = f"[$block findInst {name}]"
                clones += 1
            x, y = tree.place("leaf", *centroid(points, members))
            leaves.append((leaf_ref, "CLK", (x, y)))
    print(f"clock_tree: {len(gates)} gates spread over {len(leaves) - ungated_leaves} leaves, {clones} clones")

    # Build the trunk from the root down
    # A node splits its leaves into at most TRUNK_FANOUT groups of equal size.
    # Each group gets a buffer at its centre, and groups small enough are
    # driven directly.
    points = [place for _, _, place in leaves]
    buffers = 0

    halvings = max(0, math.ceil(math.log2(len(leaves) / TRUNK_HALVING)))

    taps = {}

    def buffer(group, children, net_var, name, level):
        nonlocal buffers
        x, y = centroid(points, group)
        taps.setdefault(level, []).append((f"{name}_net", x, y))
        wire = sum(abs(cx - x) + abs(cy - y) for cx, cy in children)
        master = pick(TRUNK_BUFFERS, wire)
        emit(f"set buffer [odb::dbInst_create $block [$db findMaster {master}] {name}]")
        emit(f"set {name}_net [odb::dbNet_create $block {name}_clk]")
        emit(f"${name}_net setSigType CLOCK")
        emit(f"[$buffer findITerm Y] connect ${name}_net")
        emit(f"[$buffer findITerm A] connect ${net_var}")
        tree.place("buffer", x, y)
        buffers += 1
        return f"{name}_net"

    def build(members, net_var, path, level):
        if level < halvings:
            groups = partition(points, members, 2)
            for index, group in enumerate(groups):
                halves = partition(points, group, 2) if level + 1 < halvings else [group]
                children = [centroid(points, half) for half in halves]
                net = buffer(group, children, net_var, f"clktrunk_{path}{index}", level)
                build(group, net, f"{path}{index}_", level + 1)
            return
        for index, group in enumerate(partition(points, members, math.ceil(len(members) / LEAF_FANOUT))):
            net = buffer(group, [points[m] for m in group], net_var, f"clktrunk_{path}{index}", level)
            for member in group:
                ref, pin, _ = leaves[member]
                emit(f"[{ref} findITerm {pin}] disconnect")
                emit(f"[{ref} findITerm {pin}] connect ${net}")

    # Root buffer beside the controller
    emit("set root_net [$block findNet {%s}]" % args.root_net)
    emit("set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clktrunk_root]")
    emit("set clktrunk_root_net [odb::dbNet_create $block clktrunk_root_clk]")
    emit("$clktrunk_root_net setSigType CLOCK")
    emit("[$buffer findITerm Y] connect $clktrunk_root_net")
    emit("[$buffer findITerm A] connect $root_net")
    tree.place("buffer", root_x, root_y)
    build(list(range(len(leaves))), "clktrunk_root_net", "", 0)
    print(f"clock_tree: {len(leaves)} leaves under a trunk of {buffers + 1} buffers")

    # Hang the SRAM clock gates early
    # Each gate gets a tap buffer of its own on the nearest trunk net two
    # levels above the leaves, which the flow sizes to the planned lead.
    early = [line.split()[0] for line in open(args.early) if line.strip()] if args.early else []
    level = max(0, halvings - 2)
    for index, name in enumerate(early):
        gate = block.findInst(name)
        if gate is None:
            sys.exit(f"clock_tree: no SRAM clock gate {name}")
        gx, gy = tree.where(gate)
        net, tx, ty = min(taps[level], key=lambda tap: abs(tap[1] - gx) + abs(tap[2] - gy))
        tap = f"clksram_{index}"
        emit(f"set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] {tap}]")
        emit(f"set net [odb::dbNet_create $block {tap}_clk]")
        emit("$net setSigType CLOCK")
        emit("[$buffer findITerm Y] connect $net")
        emit(f"[$buffer findITerm A] connect ${net}")
        emit(f"[[$block findInst {{{name}}}] findITerm CLK] connect $net")
        tree.place("buffer", (2 * gx + tx) / 3, (2 * gy + ty) / 3)
    print(f"clock_tree: {len(early)} SRAM clock gates on taps of trunk level {level + 1}")

    emit(f'puts "clock_tree: built {len(leaves)} leaves and {buffers + 1} trunk buffers"')
    with open(args.out, "w") as out:
        out.write("# Generated by flow/clock_tree.py\n")
        out.write("\n".join(tree.lines) + "\n")


if __name__ == "__main__":
    main()
