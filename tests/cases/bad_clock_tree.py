"""Broken clock tree for the clock report"""

import argparse
import re
import sys

PASS_THROUGH = ("BUF", "INV", "HB", "CLKBUF")
# The root is several buffer stages ahead of the register tree's leaves, so a
# gate moved there leads the register mean by more than the 40 ps window:
# over 100 ps on run c1's tree, 68.4 ps at the typical corner (placement
# parasitics) on run c3's, whose controller cells sit at the clock pin
ROOT_LEAD_MIN_PS = 50.0


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def sta_name(name):
    return name.replace("\\", "")


def root_net(net):
    # Walk up through buffers, inverters and clock gates to the clock mux
    for _ in range(64):
        source = driver(net)
        if source is None:
            return net
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith(PASS_THROUGH):
            net = inst.findITerm("A").getNet()
        elif master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            return net
    raise RuntimeError(f"no clock root above {net.getName()}")


def port_register(block, port):
    net = block.findBTerm(port).getNet()
    for _ in range(16):
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        if not inst.getMaster().getName().startswith(PASS_THROUGH):
            if inst.findITerm("CLK") is None:
                break
            return inst
        net = inst.findITerm("A").getNet()
    raise RuntimeError(f"{port} is not driven from a register through buffers")


def move_clock(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


def break_tree(args):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # Find the register driving the output port and its clock root
    register = port_register(block, args.port)
    root = root_net(register.findITerm("CLK").getNet())
    print(f"bad_clock_tree: clock root net {root.getName()}")

    # Hang the macro's clock gate on the root net
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram7_")),
                    key=lambda inst: inst.getName())
    macro = next(inst for inst in macros if re.search(args.macro, inst.getName()))
    gate = driver(macro.findITerm("clk").getNet()).getInst()
    move_clock(gate.findITerm("CLK"), root)
    print(f"bad_clock_tree: {sta_name(gate.getName())} CLK moved to {root.getName()}")

    # Clock the port register from the root net
    move_clock(register.findITerm("CLK"), root)
    print(f"bad_clock_tree: {sta_name(register.getName())} CLK moved to {root.getName()}")

    odb.write_db(db, args.out)
    with open(args.list, "w") as handle:
        handle.write(f"macro\t{sta_name(macro.getName())}\n")
        handle.write(f"register\t{sta_name(register.getName())}/CLK\n")
    print(f"bad_clock_tree: wrote {args.out}")


def check_report(args):
    broken = dict(line.rstrip("\n").split("\t") for line in open(args.list))
    lines = open(args.report).read().splitlines()
    failures = []

    # The report must fail as a whole
    if "CLOCK_REPORT FAIL" not in lines:
        failures.append("the report did not fail")

    # The moved macro must come out too early
    macro = [line for line in lines if line.startswith("FAIL sram lead ") and f" {broken['macro']}: " in line]
    lead = re.search(r": (-?[0-9.]+) ps before", macro[0]) if macro else None
    if not lead or float(lead.group(1)) < ROOT_LEAD_MIN_PS:
        failures.append(f"no early SRAM lead failure for {broken['macro']}")
    else:
        print(f"bad_clock_tree: {macro[0]}")

    # The moved register must be the worst port register
    register = [line for line in lines if line.startswith("FAIL port registers ")
                and f" at {broken['register']}, limit " in line]
    if not register:
        failures.append(f"no port register failure at {broken['register']}")
    else:
        print(f"bad_clock_tree: {register[0]}")

    for failure in failures:
        print(f"bad_clock_tree: {failure}")
    print("bad_clock_tree: the report failed as expected" if not failures else "bad_clock_tree: FAILED")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="names of the broken instances")
    parser.add_argument("--odb", help="database with a built clock tree")
    parser.add_argument("--out", help="broken database to write")
    # Driven by its register through buffers: rsp_data leaves through the
    # entry select, and wb_valid through its reset gate
    parser.add_argument("--port", default="wb_last")
    parser.add_argument("--macro", default=r"u_data_sram_0\b")
    parser.add_argument("--check", dest="report", help="clock report to judge instead")
    args = parser.parse_args()
    if args.report:
        return check_report(args)
    break_tree(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
