#!/usr/bin/env python3
"""Write an eqcheck job that proves a netlist of one level against the RTL reference."""

import argparse
import json
import os
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="designs/LEVEL.json")
    parser.add_argument("--folder", required=True, help="working folder, with the inputs in its in/")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE inputs held constant")
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    folder = Path(arguments.folder)
    for name in ("in/ref.v", "in/ref.v.boxes", "in/net.v"):
        if not (folder / name).is_file():
            parser.error(f"{folder / name} is missing")

    # Links are refused, so every library is named by its real path.
    libs = [os.path.realpath(lib) for lib in arguments.libs]
    clocks = [clock["port"] for clock in design["clocks"]]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    if arguments.hold:
        held = ", ".join(item.replace("=", ": ", 1) for item in arguments.hold)
        lines.append(f"constants: {{{held}}}")
    lines += [
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: out/report.json",
        "log_file: out/eqcheck.log",
    ]
    (folder / "out").mkdir(exist_ok=True)
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
