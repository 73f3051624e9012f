#!/usr/bin/env python3
"""The floorplan check passes the lane as built and fails on broken copies of its settings and layouts."""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

LEVEL = "rmc_lane"
EXTRA_MASTER = "BUFx24_ASAP7_75t_R"
DECAP_MASTER = "DECAPx10_ASAP7_75t_R"
TAP_MASTER = "TAPCELL_ASAP7_75t_R"
UNKNOWN_MASTER = "BUFx24_ASAP7_75t_XL"
FIGURES = re.compile(r"utilization [\d.]+% \(([\d.]+) of ([\d.]+) um2.*")


def edit_targets(change):
    def apply(root):
        path = root / "flow" / LEVEL / "targets.json"
        targets = json.loads(path.read_text())
        change(targets)
        path.write_text(json.dumps(targets))
    return apply


def edit_config(old, new):
    def apply(root):
        path = root / "flow" / LEVEL / "config.mk"
        text = path.read_text()
        assert old in text, f"{old!r} not in {path}"
        path.write_text(text.replace(old, new))
    return apply


# Each case breaks one rule and names the words that the check must fail with.
CASES = {
    "utilization": (edit_targets(lambda t: t.update(utilization_max_pct=40)), "utilization"),
    "routing layer": (edit_config("MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7"), "top routing layer"),
    "pin side": (edit_targets(lambda t: t["pin_sides"]["north"].append("kernel_*")), "kernel_data[0] on the south edge"),
    "macro orientation": (edit_targets(lambda t: t["macros"]["fakeram7_64x256"].update(orientations=["MX"])),
                          "in R0, allowed ['MX']"),
    "chain length": (edit_targets(lambda t: t["scan"].update(max_flops=100)), "a chain, over 100"),
}


# EXTRA CELLS
def master_area(name):
    lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
    match = re.search(rf"^MACRO {name}\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S | re.M)
    assert match, f"no size of {name} in {lef}"
    return float(match.group(1)) * float(match.group(2))


# The extra cells are stacked at the first row's origin, since the check does not judge overlaps
# between standard cells.
def add_cells(source, target, count, master=EXTRA_MASTER):
    text = source.read_text()
    row = re.search(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)
    header = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    assert row and header, f"no rows or components in {source}"
    end = text.index("\nEND COMPONENTS")
    extra = "".join(f"\n    - extra_cell_{index} {master} + PLACED ( {row.group(1)} {row.group(2)} ) N ;"
                    for index in range(count))
    text = (text[:header.start()] + f"COMPONENTS {int(header.group(1)) + count} ;"
            + text[header.end():end] + extra + text[end:])
    target.write_text(text)


def run_check(root, def_path, verbose=False):
    command = [sys.executable, str(Path(__file__).with_name("check_floorplan.py")), "--level", LEVEL,
               "--root", str(root), "--def", str(def_path),
               "--targets", str(Path(root) / "flow" / LEVEL / "targets.json")]
    return subprocess.run(command + (["--verbose"] if verbose else []), capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--def", dest="def_paths", nargs="+", required=True,
                        help="the lane's layouts, placed or routed; the settings are broken on the first")
    arguments = parser.parse_args()
    root = Path(arguments.root).resolve()
    def_paths = [Path(path).absolute() for path in arguments.def_paths]
    limit = json.loads((root / "flow" / LEVEL / "targets.json").read_text())["utilization_max_pct"]
    area = master_area(EXTRA_MASTER)
    passed = failed = 0

    # LAYOUTS
    # Each layout passes as built, passes with extra cells that leave it one to two cells under
    # the limit, and fails with one to two cells over it.
    for def_path in def_paths:
        result = run_check(root, def_path, verbose=True)
        figures = FIGURES.search(result.stdout)
        if result.returncode == 0 and figures:
            passed += 1
            print(f"pass: the lane as built ({def_path.name}), {figures.group(0)}")
        else:
            failed += 1
            shown = "\n".join(line for line in result.stdout.splitlines() if not line.startswith("pass:"))
            print(f"FAIL: the lane as built ({def_path.name})\n{shown}{result.stderr}")
            continue

        # Decap cells take the room of the over-limit case and more without changing the figure,
        # taps are counted, and a master that no LEF holds can't be counted at all.
        room = limit / 100 * float(figures.group(2)) - float(figures.group(1))
        fitting = math.floor(room / area)
        built = figures.group(1, 2)
        cases = (("just under the limit", EXTRA_MASTER, fitting - 1, None),
                 ("just over the limit", EXTRA_MASTER, fitting + 2, "FAIL: utilization"),
                 ("as decap past the limit", DECAP_MASTER, math.ceil(2 * room / master_area(DECAP_MASTER)), None),
                 ("as taps past the limit", TAP_MASTER, math.ceil(1.01 * room / master_area(TAP_MASTER)),
                  "FAIL: utilization"),
                 ("of a master that no LEF holds", UNKNOWN_MASTER, 1, "FAIL: no LEF size"))
        for name, master, count, expected in cases:
            if count < 0:
                failed += 1
                print(f"FAIL: {def_path.name} with extra cells {name}: the layout has no room for the case")
                continue
            with tempfile.TemporaryDirectory() as folder:
                copy = Path(folder) / def_path.name
                add_cells(def_path, copy, count, master)
                result = run_check(root, copy)
            label = f"{def_path.name} with {count} x {master} {name}"
            if expected is None:
                figure = FIGURES.search(result.stdout)
                good = result.returncode == 0 and (master != DECAP_MASTER or (figure and figure.group(1, 2) == built))
                shown = figure.group(0) if figure and master == DECAP_MASTER else ""
            else:
                shown = next((line for line in result.stdout.splitlines() if line.startswith(expected)), "")
                good = bool(shown) and result.returncode != 0
            if good:
                passed += 1
                print(f"pass: {label} {'passes' if expected is None else 'is caught'}" + (f" ({shown})" if shown else ""))
            else:
                failed += 1
                print(f"FAIL: {label} {'fails' if expected is None else 'is not caught'} (exit {result.returncode})\n"
                      f"{result.stdout}{result.stderr}")

    # SETTINGS
    def_path = def_paths[0]
    for name, (apply, expected) in CASES.items():
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder)
            shutil.copytree(root / "flow", copy / "flow")
            shutil.copytree(root / "signoff", copy / "signoff")
            (copy / "build").symlink_to(root / "build")
            apply(copy)
            result = run_check(copy, def_path)
        if result.returncode != 0 and expected in result.stdout:
            passed += 1
            print(f"pass: broken {name} is caught")
        else:
            failed += 1
            print(f"FAIL: broken {name} is not caught (exit {result.returncode})\n{result.stdout}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
