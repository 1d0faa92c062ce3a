#!/usr/bin/env python3
"""Run figures for the user documents"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "scan_shift", "scan_capture", "mbist"]
CORNERS = ["SS", "TT", "FF"]
CLOCK_REPORT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCKS = ["clk", "pclk", "tck"]
SUPPLIES = ["VDD", "VSS"]
SCAN_CHAINS = 16

# Checks whose figures the documents quote
NEEDED_CHECKS = ["bench", "gatesim", "placement", "power", "ir", "slack", "clocks", "goals"]

CHECK_ORDER = ["lock", "design", "bench", "coverage", "mutants", "gatesim", "size", "equiv", "rtl", "structure",
               "crossings", "frozen", "placement", "macros", "grid", "routing", "antenna", "power", "ir", "drc", "lvs",
               "corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions",
               "rebuilt", "levels", "goals", "faults", "record"]
STATUS_WORDS = {"pass": "passed", "fail": "failed", "error": "could not run", "open": "open (pending row)",
                "n/a": "not applicable", "not run": "not run"}

GOAL_NAMES = {
    "bench_read_bandwidth_gbps": "read bandwidth, sustained read hits with the scrubber on (GB/s)",
    "bench_write_bandwidth_gbps": "write-line bandwidth, sustained hits (GB/s)",
    "bench_max_hit_latency_cycles": "read-hit latency to the first beat (cycles)",
    "bench_max_mbist_cycles": "March C- through the TAP (core cycles)",
    "die_area_um2": "die area (um2)",
}

VIEW_FILES = ["llc_bank.gds", "llc_bank.lef", "llc_bank.v", "llc_bank.pins"] \
    + [f"llc_bank_{corner}.lib" for corner in CORNERS] + [f"llc_bank_{corner}.spef" for corner in CORNERS] \
    + [f"llc_bank_{mode}.sdc" for mode in MODES] + ["model_comparison.rst", "model_comparison.txt"]
MODEL_SOURCES = ["block", "undriven", "underated", "model"]
MODEL_COLUMNS = ["source", "corner", "interface", "clock", "port", "figure", "ps", "point"]
MODEL_FIGURES = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_output_max": "clock to output, latest",
    "clock_to_output_min": "clock to output, earliest",
    "insertion_min": "insertion delay, earliest register",
    "insertion_max": "insertion delay, latest register",
}
INTERFACES = {"mesh_request": "mesh request", "mesh_response": "mesh response", "fill": "fill",
              "writeback": "writeback", "apb": "APB", "tap": "TAP", "clock": "clock pin"}

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
BOUND = re.compile(rf"^({NUMBER})(?: (\S+))? \((at most|at least) ({NUMBER})\)(?:, (.*))?$")
PORT_SKEW = re.compile(rf"^(\S+) at ({NUMBER}), mean ({NUMBER}); (\d+) of (\d+) port registers over$")
DROP = re.compile(rf"^({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)$")
SLEW = re.compile(r"^(\S+); (\d+) of (\d+) pins over$")


class Missing(Exception):
    pass


def log(text):
    print(f"doc_figures: {text}", flush=True)


def need(condition, text):
    if not condition:
        raise Missing(text)


def read_text(path):
    need(path.is_file(), f"{path} is missing")
    text = path.read_text(errors="replace")
    need(text.strip(), f"{path} is empty")
    return text


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"{where}: '{text}' is not a number") from None


def ps(value):
    return f"{value:.1f}"


def count(value):
    return f"{int(value):,}"


def span(values):
    low, high = min(values), max(values)
    return ps(low) if abs(high - low) < 0.05 else f"{ps(low)} to {ps(high)}"


def plain(value):
    if value == int(value):
        return count(value)
    return f"{value:,.1f}" if abs(value) >= 1000 else f"{value:g}"


def size_text(size):
    if size >= 1e6:
        return f"{size / 1e6:.1f} MB"
    return f"{size / 1e3:.0f} kB"


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        need(len(row) == len(header), f"table '{caption}': a row of {len(row)} cells under {len(header)} columns")
        lines.append("   * - " + "\n     - ".join(str(cell) if str(cell) else "--" for cell in row))
    return lines


# Sign-off report

class Signoff:
    def __init__(self, path):
        self.path = path
        try:
            data = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise Missing(f"{path} is not JSON: {error}") from None
        for key in ["verdict", "checks", "figures", "not_run"]:
            need(key in data, f"{path} has no '{key}'")
        self.verdict = data["verdict"]
        self.checks = data["checks"]
        self.figures = data["figures"]
        self.not_run = data["not_run"]
        absent = [name for name in NEEDED_CHECKS if name in self.not_run or name not in self.checks]
        need(not absent, f"{path}: the checks {', '.join(absent)} were not run")
        for name, check in self.checks.items():
            for key in ["status", "items", "figures", "notes"]:
                need(key in check, f"{path}: check '{name}' has no '{key}'")

    def figure(self, name):
        need(name in self.figures, f"{self.path} has no figure {name}")
        value = self.figures[name]
        need(isinstance(value, (int, float)), f"{self.path}: figure {name} is {value!r}")
        return float(value)

    def items(self, check, prefix=""):
        return [item for item in self.checks[check]["items"] if item["name"].startswith(prefix)]

    def item(self, check, name):
        found = [item for item in self.checks[check]["items"] if item["name"] == name]
        need(found, f"{self.path}: check '{check}' has no item {name}")
        return found[0]

    def bound(self, item):
        match = BOUND.match(item["text"])
        need(match, f"{self.path}: unparsed item {item['name']}: {item['text']}")
        value, unit, words, bar, where = match.groups()
        return {"value": float(value), "unit": unit or "", "words": words, "bar": float(bar), "where": where or "",
                "status": item["status"]}


def check_rows(signoff):
    rows = []
    names = [name for name in CHECK_ORDER if name in signoff.checks or name in signoff.not_run]
    names += sorted(name for name in list(signoff.checks) + signoff.not_run if name not in names)
    for name in names:
        if name in signoff.not_run:
            rows.append([f"``{name}``", STATUS_WORDS["not run"], "", ""])
            continue
        check = signoff.checks[name]
        need(check["status"] in STATUS_WORDS, f"{signoff.path}: check '{name}' has status {check['status']}")
        items = check["items"]
        missed = [item["name"] for item in items if item["status"] != "pass"]
        shown = ", ".join(f"``{item}``" for item in missed[:3]) + (f" and {len(missed) - 3} more" if len(missed) > 3 else "")
        passed = f"{len(items) - len(missed)} of {len(items)}" if items else ""
        rows.append([f"``{name}``", STATUS_WORDS[check["status"]], passed, shown])
    return rows


def slack_sections(signoff, run):
    # Worst slack of each mode and corner
    rows = []
    for mode in MODES:
        row = [mode]
        for side in ["setup", "hold"]:
            row += [ps(1000 * signoff.figure(f"{side}_slack_{mode}_{corner}_ns")) for corner in CORNERS]
        rows.append(row)
    header = ["mode"] + [f"{corner} setup" for corner in CORNERS] + [f"{corner} hold" for corner in CORNERS]
    lines = list_table(f"Worst slack in ps by mode and corner (run {run})", header, rows)

    # Worst path on each side
    paths = []
    for side, kinds in [("setup", ["setup", "output_setup"]), ("hold", ["hold", "output_hold"])]:
        found = []
        for item in signoff.checks["slack"]["items"]:
            parts = item["name"].split("/")
            if len(parts) == 3 and parts[0] in kinds:
                found.append((signoff.bound(item), parts[1], parts[2]))
        need(found, f"{signoff.path}: no {side} item in the check 'slack'")
        figures, mode, corner = min(found, key=lambda entry: entry[0]["value"])
        path = figures["where"].split("; ")[0]
        need(" to " in path, f"{signoff.path}: no path in the worst {side} item: {figures['where']}")
        start, end = path.split(" to ", 1)
        paths.append([side, mode, corner, ps(1000 * figures["value"]), f"``{start}``", f"``{end}``"])
    lines += [""] + list_table(f"Worst paths (run {run})", ["side", "mode", "corner", "slack ps", "from", "to"], paths)
    return lines


def port_register_rows(signoff):
    worst = {}
    for item in signoff.items("clocks", "port_skew/"):
        parts = item["name"].split("/")
        need(len(parts) == 4, f"{signoff.path}: unparsed item name {item['name']}")
        _, mode, corner, clock = parts
        figures = signoff.bound(item)
        match = PORT_SKEW.match(figures["where"])
        need(match, f"{signoff.path}: unparsed item {item['name']}: {item['text']}")
        pin, arrival, mean, over, total = match.groups()
        entry = {"value": 1000 * figures["value"], "bar": 1000 * figures["bar"], "pin": pin.rsplit("/", 1)[0],
                 "arrival": 1000 * float(arrival), "mean": 1000 * float(mean), "over": int(over),
                 "total": int(total), "modes": [mode], "status": figures["status"]}
        key = (clock, corner)
        if key not in worst or entry["value"] > worst[key]["value"] + 0.05:
            worst[key] = entry
        elif abs(entry["value"] - worst[key]["value"]) <= 0.05:
            worst[key]["modes"].append(mode)
    need(worst, f"{signoff.path}: no port_skew item in the check 'clocks'")
    return worst


def port_register_section(signoff, run):
    worst = port_register_rows(signoff)
    rows = []
    for clock in sorted({clock for clock, _ in worst}, key=lambda name: (name not in CLOCKS, CLOCKS.index(name) if name in CLOCKS else 0, name)):
        for corner in CORNERS:
            need((clock, corner) in worst, f"{signoff.path}: no port_skew item of {clock} at {corner}")
            entry = worst[(clock, corner)]
            rows.append([f"``{clock}``", corner, ps(entry["value"]), f"{round(entry['bar'], 2):g}", f"``{entry['pin']}``",
                         ps(entry["mean"]), f"{entry['over']} of {count(entry['total'])}", ", ".join(entry["modes"])])
    header = ["clock", "corner", "worst distance ps", "limit ps", "register", "mean ps", "registers over", "modes"]
    return list_table(f"Port registers from the mean clock arrival, sign-off ``clocks`` (run {run})", header, rows)


def target_section(signoff, run):
    rows = []

    # Goals of the limits file
    for item in signoff.checks["goals"]["items"]:
        name = item["name"].rsplit("/", 1)[0] if item["name"].endswith(("/min", "/max")) else item["name"]
        figures = signoff.bound(item)
        value = signoff.figure(name)
        shown = plain(value)
        bar = plain(figures["bar"])
        rows.append([GOAL_NAMES.get(name, f"``{name}``"), f"{figures['words']} {bar}", shown, figures["status"]])

    # Slack over every mode and corner
    for side in ["setup", "hold"]:
        rows.append([f"worst {side} slack, every mode and corner (ps)", "at least 0",
                     ps(1000 * signoff.figure(f"{side}_slack_ns")), signoff.checks["slack"]["status"]])

    # Port registers and clock slew
    worst = port_register_rows(signoff)
    for clock in sorted({clock for clock, _ in worst}, key=lambda name: CLOCKS.index(name) if name in CLOCKS else 99):
        entries = [worst[key] for key in worst if key[0] == clock]
        top = max(entries, key=lambda entry: entry["value"] - entry["bar"])
        status = "fail" if any(entry["status"] != "pass" for entry in entries) else "pass"
        rows.append([f"``{clock}`` port registers from the mean clock arrival, every corner (ps)",
                     f"at most {round(top['bar'], 2):g}", ps(max(entry["value"] for entry in entries)), status])
    slews = [signoff.bound(item) for item in signoff.items("clocks", "slew/")]
    need(slews, f"{signoff.path}: no slew item in the check 'clocks'")
    top = max(slews, key=lambda entry: entry["value"])
    rows.append(["register clock slew at TT (ps)", f"at most {top['bar']:g}", ps(top["value"]),
                 "fail" if any(entry["status"] != "pass" for entry in slews) else "pass"])

    # Static drop on each rail
    for supply in SUPPLIES:
        figures = signoff.bound(signoff.item("ir", f"drop/{supply}"))
        rows.append([f"static IR drop on {supply} at the workload's power (%)", f"at most {figures['bar']:g}",
                     f"{figures['value']:.2f}", figures["status"]])
    for row in rows:
        row[3] = STATUS_WORDS.get(row[3], row[3])
    return list_table(f"Targets against the sign-off of run {run} (SIGNOFF {signoff.verdict})",
                      ["target", "specification", f"run {run}", "result"], rows)


def layout_section(signoff, run):
    rows = [
        ["die", f"{signoff.figure('die_width_um'):.3f} x {signoff.figure('die_height_um'):.3f} um, "
                f"{count(signoff.figure('die_area_um2'))} um2"],
        ["core", f"{signoff.figure('core_width_um'):.3f} x {signoff.figure('core_height_um'):.3f} um, "
                 f"{count(signoff.figure('core_area_um2'))} um2"],
        ["placed standard cells (no fill, decap or tap)", count(signoff.figure("placed_cells"))],
        ["cell area", f"{count(signoff.figure('cell_area_um2'))} um2"],
        ["macro area", f"{count(signoff.figure('macro_area_um2'))} um2"],
        ["cells, taps and macros over the core", f"{signoff.figure('utilisation_pct'):.1f}%"],
    ]
    return list_table(f"Layout of run {run} (sign-off ``placement``)", ["figure", "value"], rows)


def power_section(signoff, run):
    rows = [["workload power at TT", f"{signoff.figure('power_mw'):.1f} mW"]]
    parts = [("macro", "SRAM macros"), ("clock", "clock network"), ("leakage", "leakage")]
    for part, label in parts:
        if f"{part}_power_mw" in signoff.figures:
            rows.append([f"of which {label}", f"{signoff.figure(f'{part}_power_mw'):.1f} mW"])
    rows.append(["simulated window", f"{count(signoff.figure('workload_ns'))} ns"])
    for supply in SUPPLIES:
        item = signoff.item("ir", f"drop/{supply}")
        figures = signoff.bound(item)
        match = DROP.match(figures["where"])
        need(match, f"{signoff.path}: unparsed item {item['name']}: {item['text']}")
        millivolts, instance, x, y = match.groups()
        rows.append([f"{supply} drop", f"{figures['value']:.2f}% ({millivolts} mV), worst at ({x}, {y}) um, "
                                       f"``{instance}``"])
    return list_table(f"Power and static IR drop of run {run}, estimates on the typical-only SRAM views",
                      ["figure", "value"], rows)


def bist_section(signoff, run):
    rows = []
    cycles = signoff.figure("bench_max_mbist_cycles")
    rows.append(["core cycles from the start to done, bench on the RTL", count(cycles)])
    runs = signoff.checks["gatesim"]["items"]
    passed = sum(item["status"] == "pass" for item in runs)
    rows.append(["gate simulations, synthesized and final netlist", f"{passed} of {len(runs)} pass"])
    for name in ["final/test=mbist", "final/test=resets"]:
        item = signoff.item("gatesim", name)
        rows.append([f"``{name}``", f"{STATUS_WORDS.get(item['status'], item['status'])}: {item['text']}"])
    return list_table(f"Memory BIST and gate simulation in run {run}", ["figure", "value"], rows)


# Own clock report

def read_clock_report(folder):
    verdict = None
    failures = []
    for line in read_text(folder / "report.txt").splitlines():
        if line.startswith(("PASS ", "NOTE ")) or line.startswith("wall time "):
            continue
        if line.startswith("FAIL "):
            failures.append(line[5:])
        elif line in ("CLOCK_REPORT PASS", "CLOCK_REPORT FAIL"):
            verdict = line.split()[1]
        else:
            raise Missing(f"{folder / 'report.txt'}: unparsed line: {line}")
    need(verdict, f"{folder / 'report.txt'} has no verdict line")

    sessions = {}
    for mode in MODES:
        for corner, label in CLOCK_REPORT_CORNERS.items():
            path = folder / "sessions" / f"{mode}.{corner}.tsv"
            session = {"info": {}, "clocks": {}, "macros": [], "enable": {}, "done": False}
            for line in read_text(path).splitlines():
                fields = line.split("\t")
                kind = fields[0]
                where = f"{path}: {kind}"
                if kind == "info" and len(fields) == 3:
                    session["info"][fields[1]] = fields[2]
                elif kind == "clock" and len(fields) == 12:
                    figures = {"count": int(number(fields[2], where))}
                    if figures["count"]:
                        for index, key in enumerate(["min", "max", "mean", "skew"]):
                            figures[key] = number(fields[3 + index], where)
                    session["clocks"][fields[1]] = figures
                elif kind == "macro" and len(fields) == 6:
                    session["macros"].append(fields[1:])
                elif kind == "port" and len(fields) == 5:
                    continue
                elif kind == "scan_enable" and len(fields) == 7:
                    session["enable"][fields[1]] = [int(number(fields[2], where))] + \
                        [number(value, where) for value in fields[3:7]]
                elif kind == "done" and len(fields) == 2:
                    session["done"] = True
                elif kind == "error":
                    raise Missing(f"{path}: the session failed: {' '.join(fields[1:])}")
                else:
                    raise Missing(f"{path}: unparsed line: {line}")
            need(session["done"], f"{path}: the session did not finish")
            need(session["clocks"], f"{path}: no clock record")
            sessions[(mode, label)] = session
    return verdict, failures, sessions


def clock_parasitics(sessions):
    sources = {session["info"].get("parasitics", "") for session in sessions.values()}
    need("" not in sources, "a clock report session gives no parasitics line")
    if sources == {"estimated from placement"}:
        return "parasitics estimated from placement"
    need("estimated from placement" not in sources, "the clock report sessions mix extracted and estimated parasitics")
    return "extracted parasitics"


def clock_tree_section(clock_report, run):
    verdict, failures, sessions = clock_report
    rows = []
    clocks = sorted({clock for session in sessions.values() for clock in session["clocks"]},
                    key=lambda name: (CLOCKS.index(name) if name in CLOCKS else 99, name))
    for clock in clocks:
        for mode in MODES:
            found = [sessions[(mode, corner)]["clocks"].get(clock) for corner in CORNERS]
            if not any(entry and entry["count"] for entry in found):
                continue
            row = [f"``{clock}``", mode, count(max(entry["count"] for entry in found if entry))]
            for entry in found:
                need(entry and entry["count"], f"clock report: {clock} in {mode} reaches registers at some corners only")
                row.append(f"{ps(entry['mean'])} ({ps(entry['min'])} to {ps(entry['max'])})")
            rows.append(row)
    header = ["clock", "mode", "registers"] + [f"{corner} mean (earliest to latest)" for corner in CORNERS]
    caption = f"Clock arrival at the registers in ps, own clock report of run {run} ({clock_parasitics(sessions)}, " \
              f"CLOCK_REPORT {verdict})"
    return list_table(caption, header, rows)


def shift_enable_section(clock_report, run):
    verdict, failures, sessions = clock_report
    names = {"shift_gate": "shift gate flops", "enable_pin": "scan enable pins"}
    rows = []
    for group, label in names.items():
        for corner in CORNERS:
            entry = sessions[("scan_shift", corner)]["enable"].get(group)
            need(entry and entry[0], f"clock report: no scan_en figure for {group} at {corner}")
            pins, early, late, setup, hold = entry
            rows.append([label, corner, count(pins), f"{ps(early)} to {ps(late)}", ps(setup), ps(hold)])
    header = ["pins", "corner", "count", "arrival ps", "setup slack ps", "hold slack ps"]
    return list_table(f"``scan_en`` in scan shift, own clock report of run {run} ({clock_parasitics(sessions)})",
                      header, rows)


# Hand-off views

def read_model_figures(work):
    figures = {}
    order = []
    for corner in CORNERS:
        for source in MODEL_SOURCES:
            path = work / f"{source}_{corner}.tsv"
            lines = read_text(path).splitlines()
            need(lines[0].split("\t") == MODEL_COLUMNS, f"{path}: unexpected header {lines[0]}")
            for line in lines[1:]:
                fields = line.split("\t")
                need(len(fields) == len(MODEL_COLUMNS), f"{path}: unparsed line: {line}")
                row = dict(zip(MODEL_COLUMNS, fields))
                need(row["figure"] in MODEL_FIGURES, f"{path}: unknown figure {row['figure']}")
                need(row["interface"] in INTERFACES, f"{path}: unknown interface {row['interface']}")
                key = (row["interface"], row["clock"], row["port"], row["figure"])
                if key not in order:
                    order.append(key)
                figures[key + (corner, source)] = number(row["ps"], path)
    absent = [key + (corner, source) for key in order for corner in CORNERS for source in MODEL_SOURCES
              if key + (corner, source) not in figures]
    need(not absent, f"{work}: {len(absent)} model comparison figures missing, first {absent[:1]}")
    return figures, order


def model_section(views, run):
    figures, order = read_model_figures(views / "work")
    rows = []
    for key in order:
        interface, clock, port, figure = key
        label = f"``{port}``" if interface == "clock" else f"``{port}`` ({clock})"
        row = [INTERFACES[interface], label, MODEL_FIGURES[figure]]
        for corner in CORNERS:
            row += [ps(figures[key + (corner, "block")]), ps(figures[key + (corner, "model")])]
        rows.append(row)
    header = ["interface", "port", "figure"] + [f"{corner} {source}" for corner in CORNERS for source in ["block", "model"]]
    lines = list_table(f"Timing model against the block, in ps (run {run})", header, rows)

    # Split the difference by cause
    def differences(first, second, kinds):
        return {corner: [figures[key + (corner, first)] - figures[key + (corner, second)]
                         for key in order if key[3] in kinds] for corner in CORNERS}

    every = list(MODEL_FIGURES)
    exact = ["setup", "hold", "insertion_min", "insertion_max"]
    parts = [
        ("port drivers taken away (no drivers minus the block)", differences("undriven", "block", every)),
        ("derates taken away as well", differences("underated", "undriven", every)),
        ("model minus the block without drivers or derates: setup, hold and insertion",
         differences("model", "underated", exact)),
        ("the same, latest clock to output", differences("model", "underated", ["clock_to_output_max"])),
    ]
    for figure in every:
        parts.append((f"model minus the block: {MODEL_FIGURES[figure]}", differences("model", "block", [figure])))
    rows = []
    for label, values in parts:
        need(all(values[corner] for corner in CORNERS), f"model comparison: no figure for '{label}'")
        rows.append([label] + [span(values[corner]) for corner in CORNERS])
    lines += [""] + list_table(f"Differences between the model and the block, least to most, in ps (run {run})",
                               ["difference"] + CORNERS, rows)
    return lines


def arrival_section(views, run):
    means = {}
    for corner in CORNERS:
        path = views / "work" / f"clock_{corner}.tsv"
        lines = read_text(path).splitlines()
        need(lines[0].split("\t") == ["corner", "clock", "source_ps", "pin_ps"], f"{path}: unexpected header {lines[0]}")
        for line in lines[1:]:
            fields = line.split("\t")
            need(len(fields) == 4 and fields[0] == corner, f"{path}: unparsed line: {line}")
            means[(fields[1], corner)] = (number(fields[2], path), number(fields[3], path))
    rows = []
    for clock in CLOCKS:
        need(all((clock, corner) in means for corner in CORNERS), f"views: no mean arrival of {clock} at every corner")
        rows.append([f"``{clock}``"] + [ps(means[(clock, corner)][0]) for corner in CORNERS]
                    + [ps(means[(clock, corner)][1]) for corner in CORNERS])
    header = ["clock"] + [f"{corner} from the source" for corner in CORNERS] + [f"{corner} from the pin" for corner in CORNERS]
    return list_table(f"Mean clock arrival at the registers in the functional mode, in ps (run {run})", header, rows)


def read_lef(path):
    pins = {}
    size = None
    pin = None
    layer = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and len(words) >= 4:
            size = (number(words[1], path), number(words[3], path))
        elif words[0] == "PIN":
            pin = {"use": None, "rects": []}
            pins[words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1].rstrip(";")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["rects"].append(layer)
        elif words[0] in ("OBS", "END") and (words[0] == "OBS" or words[1:2] == [next(reversed(pins), None)]):
            pin = None
    need(size, f"{path} has no SIZE")
    signals = [name for name, entry in pins.items() if entry["use"] == "SIGNAL"]
    need(signals, f"{path} has no signal pin")
    straps = {}
    for supply in SUPPLIES:
        need(supply in pins, f"{path} has no pin {supply}")
        layers = sorted(set(pins[supply]["rects"]))
        need(len(layers) == 1, f"{path}: {supply} lies on {layers}")
        straps[supply] = (len(pins[supply]["rects"]), layers[0])
    return size, len(signals), straps


def read_netlist(path):
    statements = re.findall(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", read_text(path), re.MULTILINE | re.DOTALL)
    need(statements, f"{path} has no instance")
    flops = {}
    latches = {}
    for master, name, body in statements:
        name = name.strip().lstrip("\\")
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if master.startswith("SDFH"):
            flops[name] = connections
        elif re.fullmatch(r"scan_lockup_\d+", name):
            latches[name] = connections
    need(flops, f"{path} has no scan flop")

    # Find the flops on each side of a lockup latch
    lockups = []
    for name, connections in sorted(latches.items(), key=lambda entry: int(entry[0].rsplit("_", 1)[1])):
        data = connections.get("D", "").strip()
        output = connections.get("Q", "").strip()
        before = [flop for flop, pins in flops.items() if data and data in (pins.get("QN", "").strip(), pins.get("Q", "").strip())]
        after = [flop for flop, pins in flops.items() if output and pins.get("SI", "").strip() == output]
        need(len(after) == 1, f"{path}: {name} feeds {len(after)} scan inputs")
        lockups.append((name, int(name.rsplit("_", 1)[1]), before[0] if len(before) == 1 else "", after[0]))
    return len(flops), lockups


def view_sections(views, run):
    rows = []
    for name in VIEW_FILES:
        path = views / name
        need(path.is_file() and path.stat().st_size > 0, f"view {path} is missing or empty")
        rows.append([f"``{name}``", size_text(path.stat().st_size)])
    lines = list_table(f"View files of run {run}", ["file", "size"], rows)

    size, signals, straps = read_lef(views / "llc_bank.lef")
    flops, lockups = read_netlist(views / "llc_bank.v")
    facts = [["LEF outline", f"{size[0]:.3f} x {size[1]:.3f} um"], ["LEF signal pins", count(signals)]]
    for supply in SUPPLIES:
        facts.append([f"LEF {supply} pin", f"{straps[supply][0]} shapes on {straps[supply][1]}"])
    facts.append(["netlist scan flops", count(flops)])
    facts.append(["netlist lockup latches", ", ".join(f"``{name}``" for name, *_ in lockups) or "none"])
    lines += [""] + list_table(f"Contents of the views of run {run}", ["item", "value"], facts)
    return lines, flops, lockups


# Scan chains

def chain_section(path, flops, lockups, run):
    lengths = {}
    header = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "chain":
            need(words[2].isdigit(), f"{path}: chain {words[1]} has no length")
            lengths[int(words[1])] = int(words[2])
        elif len(words) == 2 and words[0] in ("netlist", "scan_flops", "verdict"):
            header[words[0]] = words[1]
        else:
            raise Missing(f"{path}: unparsed line: {line}")
    need(sorted(lengths) == list(range(SCAN_CHAINS)), f"{path}: chains {sorted(lengths)}, {SCAN_CHAINS} expected")
    need(header.get("verdict") in ("PASS", "FAIL"), f"{path} has no verdict")
    need(header.get("netlist", "").endswith("6_final.v"), f"{path} is not from the final netlist: {header.get('netlist')}")
    need(header.get("scan_flops") == str(flops),
         f"{path} counts {header.get('scan_flops')} scan flops, the netlist view {flops}; the files are from different runs")
    log(f"scan chains from {header['netlist']}")

    by_chain = {chain: [] for chain in range(SCAN_CHAINS)}
    for name, chain, before, after in lockups:
        need(chain in by_chain, f"lockup latch {name} is on no chain")
        by_chain[chain].append(f"``{name}``, from ``{before}`` to ``{after}``" if before else f"``{name}``, before ``{after}``")
    rows = [[str(chain), count(lengths[chain]), "; ".join(by_chain[chain]) or "none"] for chain in range(SCAN_CHAINS)]
    longest, shortest = max(lengths.values()), min(lengths.values())
    rows.append(["all", count(sum(lengths.values())), f"{len(lockups)} latches"])
    caption = f"Scan chains of the final netlist of run {run} (scan shift simulation {header['verdict']}, " \
              f"lengths within {100 * (longest - shortest) / longest:.2f}% of the longest)"
    return list_table(caption, ["chain", "flops", "lockup latch"], rows)


# Fragment

def section(name, lines):
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run name, as in the run index")
    parser.add_argument("--root", required=True, type=Path, help="checkout in which make signoff and make views ran")
    parser.add_argument("--variant", default="base", help="FLOW_VARIANT of the run")
    parser.add_argument("--report", type=Path, help="default: ROOT/build/signoff/full/report.json")
    parser.add_argument("--clock-report", type=Path, help="default: ROOT/build/reports/clock")
    parser.add_argument("--views", type=Path, help="default: ROOT/build/flow/views/VARIANT")
    parser.add_argument("--chains", type=Path, help="default: ROOT/build/tests/scan_shift/chains.txt")
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "run_figures.rst")
    args = parser.parse_args()

    root = args.root.resolve()
    report = args.report or root / "build" / "signoff" / "full" / "report.json"
    clock_folder = args.clock_report or root / "build" / "reports" / "clock"
    views = args.views or root / "build" / "flow" / "views" / args.variant
    chains = args.chains or root / "build" / "tests" / "scan_shift" / "chains.txt"
    if not args.out.parent.is_dir():
        log(f"FAILED: no folder {args.out.parent}")
        return 1
    temporary = args.out.with_name(args.out.name + ".tmp")
    if temporary.exists():
        temporary.unlink()

    try:
        log(f"sign-off report {report}")
        signoff = Signoff(report)
        log(f"SIGNOFF {signoff.verdict}, {len(signoff.checks)} checks, {len(signoff.figures)} figures")
        log(f"own clock report {clock_folder}")
        clock_report = read_clock_report(clock_folder)
        log(f"CLOCK_REPORT {clock_report[0]}, {len(clock_report[1])} failed lines")
        log(f"views {views}")
        view_lines, flops, lockups = view_sections(views, args.run)
        log(f"{flops} scan flops and {len(lockups)} lockup latches in the netlist view")
        log(f"scan chains {chains}")

        lines = [f".. Generated by scripts/doc_figures.py from run {args.run}. Do not edit it by hand; run the script again.",
                 ""]
        parts = [
            ("checks", lambda: list_table(f"Sign-off checks of run {args.run} (SIGNOFF {signoff.verdict})",
                                          ["check", "result", "items passed", "items not passed"], check_rows(signoff))),
            ("targets", lambda: target_section(signoff, args.run)),
            ("layout", lambda: layout_section(signoff, args.run)),
            ("slack", lambda: slack_sections(signoff, args.run)),
            ("port-registers", lambda: port_register_section(signoff, args.run)),
            ("clock-tree", lambda: clock_tree_section(clock_report, args.run)),
            ("arrival", lambda: arrival_section(views, args.run)),
            ("model", lambda: model_section(views, args.run)),
            ("views", lambda: view_lines),
            ("power", lambda: power_section(signoff, args.run)),
            ("chains", lambda: chain_section(chains, flops, lockups, args.run)),
            ("shift-enable", lambda: shift_enable_section(clock_report, args.run)),
            ("bist", lambda: bist_section(signoff, args.run)),
        ]
        for name, build in parts:
            lines += section(name, build())
            log(f"section {name} written")
    except Missing as error:
        log(f"FAILED: {error}")
        log(f"{args.out} left as it was")
        return 1

    # Write the whole fragment at once
    temporary.write_text("\n".join(lines).rstrip("\n") + "\n")
    os.replace(temporary, args.out)
    log(f"wrote {args.out}, {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
