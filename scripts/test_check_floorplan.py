#!/usr/bin/env python3
"""The floorplan check passes the lane as built and fails on broken copies of its settings."""

import argparse
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

LEVEL = "rmc_lane"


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


def run_check(root, def_path):
    command = [sys.executable, str(Path(__file__).with_name("check_floorplan.py")), "--level", LEVEL,
               "--root", str(root), "--def", str(def_path),
               "--targets", str(Path(root) / "flow" / LEVEL / "targets.json")]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()
    root = Path(arguments.root).resolve()
    def_path = Path(arguments.def_path).resolve()
    passed = failed = 0

    result = run_check(root, def_path)
    if result.returncode == 0:
        passed += 1
        print("pass: the lane as built")
    else:
        failed += 1
        print(f"FAIL: the lane as built\n{result.stdout}")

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
