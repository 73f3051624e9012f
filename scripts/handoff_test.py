#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Cases:
    def __init__(self):
        self.failures = []

    def expect(self, case, outcome, message=None):
        status, output = outcome
        if message is None:
            good = status == 0
            wanted = "pass"
        else:
            good = status != 0 and re.search(message, output) is not None
            wanted = f"fail with '{message}'"
        print(f"{'ok  ' if good else 'MISS'}  {case}: {wanted}")
        if not good:
            print("      " + output.strip().replace("\n", "\n      "))
            self.failures.append(case)


def keepout_cases(cases, handed, tool, targets, out):
    cases.expect("keep-out on the handed-off abstract",
                 run("handoff_keepout.py", "check", "--lef", handed, "--targets", targets))
    cases.expect("abstract as the tool writes it",
                 run("handoff_keepout.py", "check", "--lef", tool, "--targets", targets), "lacks the keep-out")

    # The keep-out's own rectangles are the last of the obstructions, one layer after another.
    text = handed.read_text()
    rect = re.findall(r"^\s*RECT\s+(.*?)\s*;\s*$", text, re.MULTILINE)[-1]
    without_m4 = re.sub(r"^\s*LAYER M4 ;\n\s*RECT\s+" + re.escape(rect) + r"\s*;\n", "", text, flags=re.MULTILINE)
    if without_m4 == text:
        raise SystemExit("handoff_test: the keep-out on M4 was not found in the abstract")
    (out / "no_m4.lef").write_text(without_m4)
    cases.expect("keep-out missing on M4",
                 run("handoff_keepout.py", "check", "--lef", out / "no_m4.lef", "--targets", targets), "on M4$")

    x1, y1, x2, y2 = (float(value) for value in rect.split())
    moved = text.replace(f"RECT  {rect} ;", f"RECT  {x1 + 1:g} {y1:g} {x2 + 1:g} {y2:g} ;")
    (out / "moved.lef").write_text(moved)
    cases.expect("keep-out 1 um east of its place",
                 run("handoff_keepout.py", "check", "--lef", out / "moved.lef", "--targets", targets),
                 "lacks the keep-out")


def pin_cases(cases, def_path, out):
    # The die and the pins are all that the script reads.
    kept = []
    inside_pins = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith(("VERSION", "DESIGN", "UNITS", "DIEAREA", "PINS ")):
                inside_pins = inside_pins or line.startswith("PINS ")
                kept.append(line)
            elif inside_pins:
                kept.append(line)
                if line.startswith("END PINS"):
                    break
    text = "".join(kept) + "END DESIGN\n"
    (out / "pins.def").write_text(text)
    cases.expect("pins of the routed top", run("handoff_pins.py", "--def", out / "pins.def", "--out", out / "pins.csv"))

    placed = re.search(r"(- ant0_bin\[0\] .*?\+ PLACED \( )(\d+)( )", text, re.DOTALL)
    if not placed:
        raise SystemExit("handoff_test: ant0_bin[0] was not found among the pins")
    inside = text[:placed.start(2)] + str(int(placed.group(2)) + 5000) + text[placed.end(2):]
    (out / "inside.def").write_text(inside)
    cases.expect("a pin 5 um inside the die",
                 run("handoff_pins.py", "--def", out / "inside.def", "--out", out / "inside.csv"),
                 r"ant0_bin\[0\]: the pin touches no edge")

    unplaced = re.sub(r"\+ PLACED \( \d+ \d+ \) N ;", ";", text, count=1)
    (out / "unplaced.def").write_text(unplaced)
    cases.expect("a pin without a place",
                 run("handoff_pins.py", "--def", out / "unplaced.def", "--out", out / "unplaced.csv"),
                 "a pin that can't be read")


def budget_cases(cases, config, pins, out):
    cases.expect("budgets of the lane",
                 run("handoff_budgets.py", "--config", config, "--pins", pins, "--out", out / "budgets.csv"))
    text = Path(config).read_text()
    block = re.search(r'\[\[timing\.port\]\]\nname = "\*"\nmodes = \["shift"\]\n.*?\n\n', text, re.DOTALL)
    if not block:
        raise SystemExit(f"handoff_test: {config} has no port budget for shift")
    no_shift = out / "no_shift.toml"
    no_shift.write_text(text[:block.start()] + text[block.end():])
    cases.expect("no port budget in shift",
                 run("handoff_budgets.py", "--config", no_shift, "--pins", pins, "--out", out / "no_shift.csv"),
                 "budget for .* in mode shift")


def manifest_cases(cases, out):
    folder = out / "set"
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "level").mkdir(parents=True)
    (folder / "level" / "level.v").write_text("module level; endmodule\n")
    cases.expect("a set with its one file",
                 run("handoff_manifest.py", "--root", folder, "--expect", "level/level.v"))
    cases.expect("a set without its abstract",
                 run("handoff_manifest.py", "--root", folder, "--expect", "level/level.v", "level/level.lef"),
                 "level/level.lef is missing")
    (folder / "level" / "stray.log").write_text("left behind\n")
    cases.expect("a set with a stray file",
                 run("handoff_manifest.py", "--root", folder, "--expect", "level/level.v"),
                 "stray.log is not a hand-off file")


def gds_cases(cases, top, lane, estimator):
    cases.expect("the estimator's GDS given as the lane's",
                 run("handoff_gds.py", "--top", top, "--block", f"rmc_lane={estimator}"), "rmc_lane in .* differs")
    cases.expect("a partition that the top lacks",
                 run("handoff_gds.py", "--top", lane, "--block", f"rmc_estimator={estimator}"), "has no cell rmc_estimator")


def main():
    parser = argparse.ArgumentParser(description="The hand-off checks must fail on broken inputs.")
    parser.add_argument("--set", required=True, help="a written set, build/handoff/SET")
    parser.add_argument("--tool-lef", required=True, help="the top's abstract as the tool wrote it")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--config", required=True, help="a partition's sign-off configuration")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    handed = Path(args.set)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = Cases()
    keepout_cases(cases, handed / "rmc_top" / "rmc_top.lef", Path(args.tool_lef), args.targets, out)
    pin_cases(cases, args.top_def, out)
    budget_cases(cases, args.config, handed / "rmc_lane" / "rmc_lane_pins.csv", out)
    manifest_cases(cases, out)
    gds_cases(cases, handed / "rmc_top" / "rmc_top.gds", handed / "rmc_lane" / "rmc_lane.gds",
              handed / "rmc_estimator" / "rmc_estimator.gds")

    if cases.failures:
        print(f"handoff_test: {len(cases.failures)} cases missed: {', '.join(cases.failures)}")
        return 1
    print("handoff_test: every broken input is refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
