#!/usr/bin/env python3
"""Clock tree report"""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "scan_shift", "scan_capture", "mbist"]
CORNERS = ["slow", "typical", "fast"]
DEFAULT_ODB = "build/flow/results/asap7/llc_bank/base/6_final.odb"

# Port registers stay within the plan's 46 ps of the mean on the core clock,
# and within 5% of the period on the slower clocks, as sign-off bounds them
PORT_DEVIATION_PS = {"clk": 46.0}
PORT_DEVIATION_SHARE = 0.05
CLOCK_SLEW_PS = 60.0
SLEW_CORNER = "typical"
SRAM_LEAD_PS = (30.0, 40.0)
SRAM_MODE = "func"
SRAM_MACROS = 14
SCAN_ENABLE_MODE = "scan_shift"
SCAN_ENABLE_GROUPS = ["shift_gate", "enable_pin"]
MAX_SESSIONS = 4

def port_limit(clock):
    if clock in PORT_DEVIATION_PS:
        return PORT_DEVIATION_PS[clock]
    design = json.loads((ROOT / "design.json").read_text())
    for entry in design["clocks"]:
        if entry["port"] == clock:
            return PORT_DEVIATION_SHARE * entry["period_ns"] * 1000.0
    raise SystemExit(f"clock_report: no period for clock {clock} in design.json")


# The flow's corner libraries, as its configuration and the platform's name them
LIBRARY_QUERY = """\
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
include flow/config.mk
include $(PLATFORM_DIR)/config.mk
libraries:
\t@echo slow $(SLOW_LIB_FILES)
\t@echo typical $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
\t@echo fast $(FAST_LIB_FILES)
"""


def log(text):
    print(f"clock_report: {text}", flush=True)


def corner_libraries(flow_home):
    result = subprocess.run(
        ["make", "-s", "-f", "-", f"FLOW_HOME={flow_home}", f"PROJECT_ROOT={ROOT}",
         f"SRAM_LIB_DIR={ROOT}/build/flow/sram", "libraries"],
        input=LIBRARY_QUERY, capture_output=True, text=True, cwd=ROOT, check=False)
    if result.returncode:
        raise RuntimeError(f"library query failed: {result.stderr.strip()}")
    libraries = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in CORNERS:
            libraries[words[0]] = words[1:]
    return libraries


def reset_ports():
    design = json.loads((ROOT / "design.json").read_text())
    resets = [design["reset"]] if design.get("reset") else []
    resets += design.get("more_resets") or []
    return [reset["port"] for reset in resets]


def run_session(mode, corner, settings):
    name = f"{mode}.{corner}"
    result_path = settings["out"] / "sessions" / f"{name}.tsv"
    log_path = settings["out"] / "logs" / f"{name}.log"
    result_path.unlink(missing_ok=True)
    env = dict(os.environ,
               FLOW_HOME=settings["flow_home"],
               CLOCK_REPORT_MODE=mode,
               CLOCK_REPORT_CORNER=corner,
               CLOCK_REPORT_ODB=str(settings["odb"]),
               CLOCK_REPORT_SPEF=str(settings["spef"] or ""),
               CLOCK_REPORT_LIBS=" ".join(settings["libraries"][corner]),
               CLOCK_REPORT_RESETS=" ".join(settings["resets"]),
               CLOCK_REPORT_RESULT=str(result_path))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(settings["threads"]),
               "-exit", str(ROOT / "scripts" / "clock_report.tcl")]
    started = time.time()
    log(f"{name} started")
    with open(log_path, "w") as handle:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=settings["timeout"], check=False).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    elapsed = time.time() - started
    log(f"{name} ended in {elapsed:.0f} s, exit {code}")
    return parse_session(mode, corner, code, result_path, log_path)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def parse_session(mode, corner, code, result_path, log_path):
    session = {"mode": mode, "corner": corner, "problems": [], "info": {},
               "clocks": {}, "macros": [], "ports": {}, "scan_enable": {}}
    problems = session["problems"]
    if code != 0:
        problems.append(f"openroad exit {code}, see {log_path}")
    for line in log_path.read_text(errors="replace").splitlines():
        if line.startswith("[ERROR"):
            problems.append(line.strip())
    if not result_path.exists():
        problems.append(f"no result file {result_path}")
        return session
    done = False
    for line in result_path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "info":
            session["info"][fields[1]] = fields[2]
        elif kind == "error":
            problems.append(f"tool error: {fields[1]}")
        elif kind == "done":
            done = True
        elif kind == "clock":
            name, count = fields[1], int(fields[2])
            figures = dict(zip(["min", "max", "mean", "skew", "tool_skew", "slew"],
                               [number(value) for value in fields[3:9]]))
            figures.update(count=count, slew_pin=fields[9], min_pin=fields[10], max_pin=fields[11])
            session["clocks"][name] = figures
            if count == 0:
                problems.append(f"clock {name} reaches no register")
            for key in ["min", "max", "mean", "skew", "tool_skew", "slew"]:
                if count and figures[key] is None:
                    problems.append(f"clock {name}: no {key} figure ({fields})")
        elif kind == "macro":
            session["macros"].append({"instance": fields[1], "clock": fields[2], "arrival": number(fields[3]),
                                      "lead": number(fields[4]), "slew": number(fields[5])})
        elif kind == "port":
            session["ports"][fields[1]] = {"count": int(fields[2]), "deviation": number(fields[3]), "pin": fields[4]}
        elif kind == "scan_enable":
            figures = dict(zip(["early", "late", "setup", "hold"], [number(value) for value in fields[3:7]]))
            figures["count"] = int(fields[2])
            session["scan_enable"][fields[1]] = figures
    if not done:
        problems.append("the session did not finish its measurements")
    return session


class Verdict:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def check(self, ok, text):
        line = f"{'PASS' if ok else 'FAIL'} {text}"
        if not ok:
            self.failures += 1
        self.lines.append(line)
        print(line, flush=True)

    def note(self, text):
        line = f"NOTE {text}"
        self.lines.append(line)
        print(line, flush=True)


def judge(sessions, verdict):
    for session in sessions:
        mode, corner = session["mode"], session["corner"]
        where = f"{mode} {corner}"

        # Session health
        verdict.check(not session["problems"],
                      f"session {where}: " + ("; ".join(session["problems"]) or
                                              f"{len(session['clocks'])} clocks, parasitics "
                                              f"{session['info'].get('parasitics', 'unknown')}"))
        unclocked = session["info"].get("unclocked")
        if unclocked not in (None, "0"):
            verdict.check(False, f"registers {where}: {unclocked} register clock pins see no clock")
        if session["info"].get("held_open") not in (None, "0"):
            verdict.note(f"{where}: {session['info']['held_open']} clock gates held open by case analysis "
                         "were timed with SE low")

        # Port registers
        if not session["ports"] and not session["problems"]:
            verdict.check(False, f"port registers {where}: none found")
        for clock, port in sorted(session["ports"].items()):
            deviation = port["deviation"]
            if deviation is None:
                verdict.check(False, f"port registers {where} {clock}: unparsed deviation")
                continue
            limit = port_limit(clock)
            verdict.check(abs(deviation) <= limit,
                          f"port registers {where} {clock}: {port['count']} registers, worst {deviation:+.1f} ps "
                          f"from the mean at {port['pin']}, limit {limit:.0f} ps")

        # Scan enable arrivals
        if mode == SCAN_ENABLE_MODE and not session["problems"]:
            for group in SCAN_ENABLE_GROUPS:
                figures = session["scan_enable"].get(group)
                found = figures is not None and figures["count"] > 0 and \
                    all(figures[key] is not None and abs(figures[key]) < 1e29 for key in ["early", "late", "setup", "hold"])
                verdict.check(found, f"scan_en {where} {group}: " +
                              (f"{figures['count']} pins, arrival {figures['early']:.1f} to {figures['late']:.1f} ps, "
                               f"slack setup {figures['setup']:+.1f} ps, hold {figures['hold']:+.1f} ps"
                               if found else "no timed pin reached from scan_en"))

        # Clock slew
        if corner == SLEW_CORNER:
            clocked = [(figures["slew"], figures["slew_pin"]) for figures in session["clocks"].values()
                       if figures["count"] and figures["slew"] is not None]
            macros = [(macro["slew"], macro["instance"]) for macro in session["macros"]]
            for label, entries in [("registers", clocked), ("macros", macros)]:
                if not entries or any(slew is None for slew, name in entries):
                    verdict.check(False, f"clock slew {where} {label}: no figure")
                    continue
                slew, name = max(entries)
                verdict.check(slew <= CLOCK_SLEW_PS,
                              f"clock slew {where} {label}: worst {slew:.1f} ps at {name}, limit {CLOCK_SLEW_PS:.0f} ps")

        # SRAM clock lead
        instances = sorted({macro["instance"] for macro in session["macros"]})
        if mode == SRAM_MODE:
            verdict.check(len(instances) == SRAM_MACROS,
                          f"sram clocks {where}: {len(instances)} macro clock pins, {SRAM_MACROS} expected")
        for macro in session["macros"]:
            low, high = SRAM_LEAD_PS
            if macro["lead"] is None:
                text = f"sram lead {where} {macro['instance']}: no clock or no register mean " \
                       f"(clock '{macro['clock']}')"
                ok = False
            else:
                text = f"sram lead {where} {macro['instance']}: {macro['lead']:.1f} ps before the mean of " \
                       f"{macro['clock']} (arrival {macro['arrival']:.1f} ps), limit {low:.0f} to {high:.0f} ps"
                ok = low <= macro["lead"] <= high
            if mode == SRAM_MODE:
                verdict.check(ok, text)
            else:
                verdict.note(text)


def show(value):
    return "-" if value is None else f"{value:.1f}"


def table(header, rows, first_number):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    return ["  ".join(cell.rjust(width) if index >= first_number else cell.ljust(width)
                      for index, (cell, width) in enumerate(zip(row, widths)))
            for row in [header] + rows]


def write_summary(sessions, path, settings):
    rows = []
    for session in sessions:
        for clock, figures in session["clocks"].items():
            port = session["ports"].get(clock, {"count": 0, "deviation": None})
            leads = [macro["lead"] for macro in session["macros"]
                     if macro["clock"] == clock and macro["lead"] is not None]
            rows.append([session["mode"], session["corner"], clock, str(figures["count"]),
                         show(figures["min"]), show(figures["max"]), show(figures["mean"]), show(figures["skew"]),
                         show(figures["tool_skew"]), show(figures["slew"]), str(port["count"]),
                         show(port["deviation"]), f"{min(leads):.1f} to {max(leads):.1f}" if leads else "-"])
    macro_rows = []
    for session in sessions:
        for macro in sorted(session["macros"], key=lambda entry: entry["instance"]):
            macro_rows.append([session["mode"], session["corner"], macro["instance"], macro["clock"] or "-",
                               show(macro["arrival"]), show(macro["lead"]), show(macro["slew"])])

    lines = [f"Clock tree report on {settings['odb']}",
             f"Parasitics: {settings['spef'] or 'estimated from placement'}",
             "Insertion delays are late arrivals of the active edge at the clock pin, less the source edge time.",
             ""]
    lines += table(["mode", "corner", "clock", "registers", "min ps", "max ps", "mean ps", "skew ps",
                    "timer skew ps", "slew ps", "port regs", "port worst ps", "sram lead ps"], rows, 3)
    lines += ["", "SRAM clock pins", ""]
    lines += table(["mode", "corner", "macro", "clock", "arrival ps", "lead ps", "slew ps"], macro_rows, 4)
    enable_rows = []
    for session in sessions:
        for group, figures in sorted(session["scan_enable"].items()):
            enable_rows.append([session["mode"], session["corner"], group, str(figures["count"]),
                                show(figures["early"]), show(figures["late"]), show(figures["setup"]),
                                show(figures["hold"])])
    lines += ["", "scan_en at the shift gate flops and the scan enable pins", ""]
    lines += table(["mode", "corner", "pins", "count", "earliest ps", "latest ps", "setup slack ps",
                    "hold slack ps"], enable_rows, 3)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=DEFAULT_ODB)
    parser.add_argument("--spef", help="parasitics; default: the SPEF of the same name beside the database")
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics from placement")
    parser.add_argument("--out", default="build/reports/clock")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--sessions", type=int, default=MAX_SESSIONS)
    parser.add_argument("--threads", type=int, default=1, help="timer threads in each session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    args = parser.parse_args()
    started = time.time()
    verdict = Verdict()

    # Resolve the inputs
    odb = Path(os.path.abspath(ROOT / args.odb))
    spef = None
    if not args.estimate:
        spef = Path(os.path.abspath(ROOT / args.spef)) if args.spef else odb.with_suffix(".spef")
        if not args.spef and not spef.exists():
            spef = None
    out = Path(os.path.abspath(ROOT / args.out))
    (out / "sessions").mkdir(parents=True, exist_ok=True)
    (out / "logs").mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    try:
        libraries = corner_libraries(flow_home)
    except RuntimeError as error:
        libraries = {}
        verdict.check(False, str(error))
    missing = [path for path in [odb, spef] if path and not path.exists()]
    missing += [ROOT / "flow" / "sdc" / f"{mode}.sdc" for mode in args.modes
                if not (ROOT / "flow" / "sdc" / f"{mode}.sdc").exists()]
    for corner in args.corners:
        if not libraries.get(corner):
            verdict.check(False, f"libraries {corner}: none named")
        missing += [Path(lib) for lib in libraries.get(corner, []) if not Path(lib).exists()]
    for path in missing:
        verdict.check(False, f"input {path}: missing")
    log(f"database {odb}")
    log(f"parasitics {spef if spef else 'estimated from placement'}")

    # Judge a partial run as a failure, since the targets cover every mode and corner
    verdict.check(set(args.modes) == set(MODES) and set(args.corners) == set(CORNERS),
                  f"scope: modes {' '.join(args.modes)}, corners {' '.join(args.corners)}")

    # Run one session per mode and corner
    sessions = []
    if not missing and all(libraries.get(corner) for corner in args.corners):
        settings = {"odb": odb, "spef": spef, "out": out, "libraries": libraries, "resets": reset_ports(),
                    "flow_home": flow_home, "threads": args.threads, "timeout": args.timeout}
        pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.sessions, MAX_SESSIONS))) as pool:
            futures = [pool.submit(run_session, mode, corner, settings) for mode, corner in pairs]
            sessions = [future.result() for future in futures]
        judge(sessions, verdict)
        write_summary(sessions, out / "summary.txt", settings)
        log(f"summary in {out / 'summary.txt'}")

    elapsed = time.time() - started
    log(f"{len(sessions)} sessions in {elapsed:.0f} s")
    final = "CLOCK_REPORT PASS" if not verdict.failures and sessions else "CLOCK_REPORT FAIL"
    (out / "report.txt").write_text("\n".join(verdict.lines + [f"wall time {elapsed:.0f} s", final]) + "\n")
    print(final)
    return 0 if final.endswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
