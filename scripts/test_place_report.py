#!/usr/bin/env python3
"""The placement gate passes the placed level as built and stops on broken copies of it."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

# Each case breaks one rule in the loaded database and names the words that the gate must stop with.
CASES = {
    "unconstrained": "unconstrained endpoint row_valid",
    "unlocked": "is PLACED",
    "outside": "lies outside the core",
    "overlap": "overlap",
    "supply": "is unconnected",
}
UNMATCHED = "set_false_path -from [get_ports no_such_port]"
PROJECT = ["Makefile", "tools", "flow", "eco", "constraints", "designs", "rtl", "scripts", "tests/reset_x", "tests/scan_shift", "tests/lane_rows", "tests/status_halves", "tests/lane_clock", "metal"]


def excerpt(text):
    lines = [line for line in text.splitlines() if not line.startswith("read ")]
    return "\n".join(lines[-20:])


def run_gate(arguments, case):
    folder = Path(arguments.work) / case
    shutil.rmtree(folder, ignore_errors=True)
    environment = dict(os.environ, GATE_CASE=case, GATE_DB=arguments.db, GATE_SDC=arguments.sdc,
                       GATE_RC=arguments.rc, GATE_LIBS=" ".join(arguments.libs), GATE_SCRIPT=arguments.gate,
                       DESIGN_NAME=arguments.level, RESULTS_DIR=str(folder / "results"),
                       REPORTS_DIR=str(folder / "reports"))
    script = Path(__file__).with_name("test_place_report.tcl")
    result = subprocess.run([arguments.pnr, "-exit", str(script)], env=environment,
                            capture_output=True, text=True)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "gate.log").write_text(result.stdout + result.stderr)
    return result


def run_unmatched(arguments):
    """A copy of the project whose SDC ends with a constraint that matches nothing must not synthesize."""
    copy = Path(arguments.work) / "unmatched"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for name in PROJECT:
        source = Path(arguments.root) / name
        if source.is_dir():
            shutil.copytree(source, copy / name)
        else:
            shutil.copy2(source, copy / name)
    sdc = copy / "constraints" / f"{arguments.level}.sdc"
    sdc.write_text(sdc.read_text() + UNMATCHED + "\n")
    command = [arguments.make, "--no-print-directory", "-C", str(copy), f"synth-{arguments.level}",
               f"THREADS={arguments.threads}"]
    result = subprocess.run(command, capture_output=True, text=True)
    (copy / "make.log").write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--make", default="make")
    parser.add_argument("--threads", default="8")
    arguments = parser.parse_args()
    passed = failed = 0

    result = run_gate(arguments, "clean")
    if result.returncode == 0 and "GATE PASSED" in result.stdout:
        passed += 1
        print(f"pass: {arguments.level} as placed")
    else:
        failed += 1
        print(f"FAIL: {arguments.level} as placed (exit {result.returncode})\n{excerpt(result.stdout + result.stderr)}")

    for case, expected in CASES.items():
        result = run_gate(arguments, case)
        if result.returncode == 0 and "GATE STOPPED" in result.stdout and expected in result.stdout:
            passed += 1
            print(f"pass: {case} is caught")
        else:
            failed += 1
            print(f"FAIL: {case} is not caught (exit {result.returncode})\n{excerpt(result.stdout + result.stderr)}")

    result = run_unmatched(arguments)
    if result.returncode != 0 and "no_such_port" in result.stdout:
        passed += 1
        print("pass: an unmatched constraint is caught")
    else:
        failed += 1
        print(f"FAIL: an unmatched constraint is not caught (exit {result.returncode})\n{excerpt(result.stdout + result.stderr)}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
