"""Timing model against the block"""

import argparse
import csv
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SOURCES = ("block", "undriven", "underated", "model")
FIGURE_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_output_max": "clock to output, latest",
    "clock_to_output_min": "clock to output, earliest",
    "insertion_min": "insertion delay, earliest register",
    "insertion_max": "insertion delay, latest register",
}
# How far the model may lie from the block it was written from, timed as
# write_timing_model times it (no port drivers, no derates). Checks and
# insertion delays come out equal. A clock to output arc takes the output
# load on its driver alone, which misses a long wire from the last buffer
# to the pin.
MODEL_LIMIT_PS = {"setup": 1.0, "hold": 1.0, "insertion_min": 1.0, "insertion_max": 1.0,
                  "clock_to_output_max": 20.0}

INTERFACE_NAMES = {
    "mesh_request": "mesh request",
    "mesh_response": "mesh response",
    "fill": "fill",
    "writeback": "writeback",
    "apb": "APB",
    "tap": "TAP",
    "clock": "clock pin",
}


def read_figures(work):
    figures = {}
    order = []
    for corner in CORNERS:
        for source in SOURCES:
            path = work / f"{source}_{corner}.tsv"
            if not path.is_file() or path.stat().st_size == 0:
                sys.exit(f"compare_model: FAILED, {path} is missing or empty")
            with path.open() as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    key = (row["interface"], row["clock"], row["port"], row["figure"])
                    if key not in order:
                        order.append(key)
                    figures[key + (corner, source)] = float(row["ps"])
    return figures, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path, help="folder of the per-corner figure files")
    parser.add_argument("--out", required=True, type=Path, help="table to write (.rst), with a .txt beside it")
    parser.add_argument("--run", required=True, help="run name for the table's caption")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps beyond which a difference is counted")
    args = parser.parse_args()

    figures, order = read_figures(args.work)
    missing = [key + (corner, source) for key in order for corner in CORNERS for source in SOURCES
               if key + (corner, source) not in figures]
    if missing:
        for entry in missing[:10]:
            print(f"compare_model: no figure for {' '.join(entry)}")
        sys.exit(f"compare_model: FAILED, {len(missing)} figures missing")

    # Write the full table, with the block as the model was written from it
    lines = []
    header = ["interface", "port", "figure"]
    for corner in CORNERS:
        header += [f"{corner} block", f"{corner} no drivers", f"{corner} no drivers or derates",
                   f"{corner} model", f"{corner} model-block"]
    lines.append("\t".join(header))
    beyond = {corner: 0 for corner in CORNERS}
    faults = []
    worst = {corner: {"drivers": 0.0, "derates": 0.0, "model": 0.0} for corner in CORNERS}
    for key in order:
        interface, clock, port, figure = key
        row = [interface, port, figure]
        for corner in CORNERS:
            block, undriven, underated, model = (figures[key + (corner, source)] for source in SOURCES)
            row += [f"{block:.1f}", f"{undriven:.1f}", f"{underated:.1f}", f"{model:.1f}", f"{model - block:+.1f}"]
            if abs(model - block) > args.tolerance:
                beyond[corner] += 1
            shares = {"drivers": undriven - block, "derates": underated - undriven, "model": model - underated}
            if figure in MODEL_LIMIT_PS and abs(model - underated) > MODEL_LIMIT_PS[figure]:
                faults.append(f"{corner} {port} {figure}: model {model:.1f} ps, block {underated:.1f} ps "
                              f"without drivers or derates")
            if figure == "clock_to_output_min":
                del shares["model"]
            for name, value in shares.items():
                worst[corner][name] = max(worst[corner][name], abs(value))
        lines.append("\t".join(row))
    text_path = args.out.with_suffix(".txt")
    text_path.write_text("\n".join(lines) + "\n")

    # Write the table for the integration notes
    rst = [f".. list-table:: Timing model against the block, in ps (run {args.run})",
           "   :header-rows: 1", ""]
    columns = ["interface", "port", "figure"] + [f"{corner} {source}" for corner in CORNERS
                                                  for source in ("block", "model")]
    rst.append("   * - " + "\n     - ".join(columns))
    for key in order:
        interface, clock, port, figure = key
        cells = [INTERFACE_NAMES.get(interface, interface), f"``{port}`` ({clock})" if interface != "clock" else f"``{port}``",
                 FIGURE_NAMES.get(figure, figure)]
        for corner in CORNERS:
            cells += [f"{figures[key + (corner, 'block')]:.1f}", f"{figures[key + (corner, 'model')]:.1f}"]
        rst.append("   * - " + "\n     - ".join(cells))

    # Add the mean register clock arrival, which the port budgets count from
    rst += ["", f".. list-table:: Mean clock arrival at the registers, in ps (run {args.run})",
            "   :header-rows: 1", ""]
    rst.append("   * - " + "\n     - ".join(["clock"] + [f"{corner} from the source" for corner in CORNERS]
                                           + [f"{corner} from the pin" for corner in CORNERS]))
    means = {}
    for corner in CORNERS:
        path = args.work / f"clock_{corner}.tsv"
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"compare_model: FAILED, {path} is missing or empty")
        with path.open() as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                means[(row["clock"], corner)] = (float(row["source_ps"]), float(row["pin_ps"]))
    for clock in ("clk", "pclk", "tck"):
        if any((clock, corner) not in means for corner in CORNERS):
            sys.exit(f"compare_model: FAILED, no mean arrival of {clock} at every corner")
        cells = [f"``{clock}``"] + [f"{means[(clock, corner)][0]:.1f}" for corner in CORNERS] \
            + [f"{means[(clock, corner)][1]:.1f}" for corner in CORNERS]
        rst.append("   * - " + "\n     - ".join(cells))
    args.out.write_text("\n".join(rst) + "\n")

    for corner in CORNERS:
        print(f"compare_model: {corner}: {beyond[corner]} of {len(order)} figures differ from the block by more "
              f"than {args.tolerance:g} ps; largest shares: port drivers {worst[corner]['drivers']:.1f} ps, "
              f"derates {worst[corner]['derates']:.1f} ps, model against the block without both "
              f"{worst[corner]['model']:.1f} ps (earliest clock to output aside)")
    print(f"compare_model: wrote {args.out} and {text_path}")
    if faults:
        for fault in faults[:10]:
            print(f"compare_model: {fault}")
        sys.exit(f"compare_model: FAILED, {len(faults)} figures of the model do not match the block it was written from")
    print("compare_model: passed")


if __name__ == "__main__":
    main()
