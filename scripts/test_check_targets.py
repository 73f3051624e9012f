#!/usr/bin/env python3
"""The target check passes the placed levels and the routed top, and fails on broken copies of their layouts and reports."""

import argparse
import math
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).with_name("check_targets.py")
FLAVOUR = re.compile(r"^(\s+- \S+ )(\w+)_ASAP7_75t_(R|L|SL)( )", re.M)
UNCOUNTED = ("TAPCELL", "FILLER", "DECAP")


# BROKEN COPIES
def replace_once(path, old, new):
    text = path.read_text()
    assert text.count(old) >= 1, f"{old!r} not in {path}"
    path.write_text(text.replace(old, new, 1))


def move_component(name, dx_um, dy_um):
    def apply(files):
        path = files["top_def"]
        text = path.read_text()
        pattern = rf"(- {re.escape(name)} \S+ \+ \w+ \( )(-?\d+) (-?\d+)( \))"
        match = re.search(pattern, text)
        assert match, f"{name} not placed in {path}"
        x = int(match.group(2)) + round(dx_um * 1000)
        y = int(match.group(3)) + round(dy_um * 1000)
        path.write_text(text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():])
    return apply


def flavour_counts(text):
    counted = [match for match in FLAVOUR.finditer(text) if not match.group(2).startswith(UNCOUNTED)]
    return len(counted), sum(1 for match in counted if match.group(3) == "SL")


# Swaps regular-VT cells for their SLVT twins until the SLVT count is `extra` cells past the
# largest count that 35% allows.
def raise_slvt(extra, slvt_masters):
    def apply(files):
        path = files["lane_def"]
        text = path.read_text()
        total, slvt = flavour_counts(text)
        needed = math.floor(0.35 * total) - slvt + extra
        changed = 0

        def swap(match):
            nonlocal changed
            if (changed < needed and match.group(3) == "R" and not match.group(2).startswith(UNCOUNTED)
                    and f"{match.group(2)}_ASAP7_75t_SL" in slvt_masters):
                changed += 1
                return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
            return match.group(0)

        path.write_text(FLAVOUR.sub(swap, text))
        assert changed == needed, f"only {changed} of {needed} cells have an SLVT twin"
    return apply


def all_slvt(slvt_masters):
    def apply(files):
        path = files["lane_def"]

        def swap(match):
            if f"{match.group(2)}_ASAP7_75t_SL" in slvt_masters and not match.group(2).startswith(UNCOUNTED):
                return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
            return match.group(0)

        path.write_text(FLAVOUR.sub(swap, path.read_text()))
    return apply


def rename_one_master(files):
    text = files["lane_def"].read_text()
    match = re.search(r"^(\s+- \S+ )INVx1_ASAP7_75t_R ", text, re.M)
    assert match, "no INVx1_ASAP7_75t_R in the lane"
    files["lane_def"].write_text(text[:match.start()] + f"{match.group(1)}INVx1_ASAP7_75t_XL " + text[match.end():])


def edit_chains(edit, key="lane_scan"):
    def apply(files):
        path = files[key]
        lines = path.read_text().splitlines()
        path.write_text("\n".join(edit(lines)) + "\n")
    return apply


def chain_row(lines, chain):
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == str(chain):
            return number, int(words[1])
    raise AssertionError(f"no chain {chain}")


def set_chain(lines, chain, flops):
    number, old = chain_row(lines, chain)
    lines[number] = lines[number].replace(f" {old} ", f" {flops} ", 1)


# Chain 3 grows to 381 flops and chain 11 gives up as many, so the total stays.
def longer_chain(lines):
    _, first = chain_row(lines, 3)
    _, last = chain_row(lines, 11)
    set_chain(lines, 3, 381)
    set_chain(lines, 11, last - (381 - first))
    return lines


# One flop more in the header and on chain 0 than the layout holds.
def stale_report(lines):
    flops = int(re.search(r": (\d+) flops", lines[0]).group(1))
    lines[0] = lines[0].replace(f": {flops} flops", f": {flops + 1} flops")
    set_chain(lines, 0, chain_row(lines, 0)[1] + 1)
    return lines


# The top's own chains renumbered from 0, onto the ports of the partitions' chains.
def from_zero(lines):
    first = min(int(line.split()[0]) for line in lines[2:])
    return lines[:2] + [re.sub(r"^\d+", lambda match: str(int(match.group(0)) - first), line) for line in lines[2:]]


# One lane scan flop back to its plain twin, which leaves it on no chain.
def plain_flop(files):
    replace_once(files["lane_def"], " SDFHx1_ASAP7_75t_R ", " DFFHQNx1_ASAP7_75t_R ")


def route_net(wiring):
    def apply(files):
        path = files["top_def"]
        text = path.read_text()
        place = text.index(" + USE SIGNAL ;", text.index("\nNETS "))
        path.write_text(text[:place] + f" + ROUTED {wiring}" + text[place:])
    return apply


# One more wire on the first routed signal net of the routed top.
def extend_routed_net(wiring):
    def apply(files):
        path = files["top_final_def"]
        text = path.read_text()
        routed = text.index("+ ROUTED ", text.index("\nNETS "))
        end = text.index(";", routed)
        path.write_text(text[:end] + f"\n      NEW {wiring} " + text[end:])
    return apply


def add_fills(fills):
    def apply(files):
        path = files["top_final_def"]
        text = path.read_text()
        end = text.rindex("\nEND DESIGN")
        path.write_text(text[:end] + f"\nFILLS {len(fills)} ;\n" + "".join(f"    - {fill} ;\n" for fill in fills)
                        + "END FILLS" + text[end:])
    return apply


# The first placed instance of a master with the given prefix, moved into the keep-out.
def move_into_keepout(key, prefix):
    def apply(files):
        path = files[key]
        text = path.read_text()
        start = text.index("\nCOMPONENTS ")
        pattern = rf"(\n\s+- \S+ {prefix}\w*_ASAP7_75t_\w+ (?:\+ SOURCE \w+ )?\+ PLACED \( )(-?\d+) (-?\d+)( \))"
        match = re.compile(pattern).search(text, start)
        assert match, f"no placed {prefix} cell in {path}"
        path.write_text(text[:match.start()] + f"{match.group(1)}220000 230000{match.group(4)}" + text[match.end():])
    return apply


def supply_wiring(wiring):
    def apply(files):
        replace_once(files["top_def"], "+ USE POWER\n      + ROUTED ", f"+ USE POWER\n      + ROUTED {wiring}\n      NEW ")
    return apply


def supply_patch(files):
    replace_once(files["top_def"], "( * VSS ) + USE GROUND",
                 "( * VSS ) + RECT M4 ( 249000 257000 ) ( 252000 259000 ) + USE GROUND")


def delete(key):
    def apply(files):
        files[key].unlink()
    return apply


def keep(files):
    pass


# CASES
# Each case names the level, the broken input and the words that the check must fail with;
# None means that the check must pass.
def cases(slvt_masters):
    return {
        "SLVT one cell under the limit": ("rmc_lane", "slvt", raise_slvt(0, slvt_masters), None),
        "SLVT one cell over the limit": ("rmc_lane", "slvt", raise_slvt(1, slvt_masters), "is over 35"),
        "cell of no known flavour": ("rmc_lane", "slvt", rename_one_master, "INVx1_ASAP7_75t_XL"),
        "SLVT lane in the whole design": ("rmc_top", "slvt", all_slvt(slvt_masters), "SLVT whole design"),
        "partition layout missing": ("rmc_top", "slvt,channels", delete("estimator_def"), "no DEF of rmc_estimator"),
        "channel between lanes": ("rmc_top", "channels", move_component("u_lane0", 0, 2.8),
                                  "channel u_lane1 and u_lane0: 12.032 um is over 12"),
        "side channel": ("rmc_top", "channels", move_component("u_lane3", 2.0, 0),
                         "channel the west edge and u_lane3: 12.032 um is over 12"),
        "chain over the lane's limit": ("rmc_lane", "scan", edit_chains(longer_chain), "chain 3: 381 flops is over 380"),
        "chain report missing": ("rmc_lane", "scan", delete("lane_scan"), "no scan chain report"),
        "unread chain line": ("rmc_lane", "scan", edit_chains(lambda lines: lines + ["12  many"]), "unread line"),
        "report of another layout": ("rmc_lane", "scan", edit_chains(stale_report), "flops in the layout"),
        "plain flop in a partition": ("rmc_lane", "scan", plain_flop, "1 plain flops in the layout, on no chain"),
        "top's chains on the partitions' ports": ("rmc_top", "scan", edit_chains(from_zero, "top_scan"),
                                                  "expected 62 to 73"),
        "supply strap in the keep-out": ("rmc_top", "keepout",
                                         supply_wiring("M5 120 + SHAPE STRIPE ( 230000 200000 ) ( 230000 270000 )"),
                                         "nets on M5 in the keep-out"),
        "via array reaching the keep-out": ("rmc_top", "keepout",
                                            supply_wiring("M6 0 + SHAPE STRIPE ( 200000 230000 )"
                                                          " via6_7_544_288_3_2_340_80 DO 40 BY 1 STEP 1000 0"),
                                            "nets on M6 in the keep-out"),
        "supply polygon in the keep-out": ("rmc_top", "keepout",
                                           supply_wiring("M6 0 + SHAPE STRIPE ( 200000 230000 ) via6_7_544_288_3_2_340_80"
                                                         " + POLYGON M6 ( 200000 200000 ) ( 215000 200000 )"
                                                         " ( 215000 220000 ) ( 200000 220000 )"),
                                           "nets on M6 in the keep-out"),
        "supply patch in the keep-out": ("rmc_top", "keepout", supply_patch, "nets on M4 in the keep-out"),
        "signal wire in the keep-out": ("rmc_top", "keepout", route_net("M3 ( 205000 230000 ) ( 211000 * )"),
                                        "1 nets on M3 in the keep-out"),
        "via in the keep-out": ("rmc_top", "keepout", route_net("M8 ( 230000 230000 ) VIA78"),
                                "1 nets on M7 in the keep-out"),
        "wire beside the keep-out": ("rmc_top", "keepout", route_net("M3 ( 205000 230000 ) ( 209900 * )"), None),
        "unreadable wiring": ("rmc_top", "keepout", route_net("M3 ( 1000 2000 ) ( 3000 * ) NOVIA"), "unread words"),
        "routed layout expected": ("rmc_top", "keepout --routed", keep, "no routed signal net"),
        "cell in the keep-out": ("rmc_top", "keepout", move_into_keepout("top_def", "BUF"),
                                 "1 instances in the keep-out"),
        "signal wire in the routed keep-out": ("rmc_top final", "keepout --routed",
                                               extend_routed_net("M3 ( 205000 230000 ) ( 211000 * )"),
                                               "1 nets on M3 in the keep-out"),
        "via in the routed keep-out": ("rmc_top final", "keepout --routed",
                                       extend_routed_net("M8 ( 230000 230000 ) VIA78"), "1 nets on M7 in the keep-out"),
        "wire beside the routed keep-out": ("rmc_top final", "keepout --routed",
                                            extend_routed_net("M3 ( 205000 230000 ) ( 209900 * )"), None),
        "cell in the routed keep-out": ("rmc_top final", "keepout --routed", move_into_keepout("top_final_def", "BUF"),
                                        "1 instances in the keep-out"),
        "decap cell in the routed keep-out": ("rmc_top final", "keepout --routed",
                                              move_into_keepout("top_final_def", "DECAP"), "1 instances in the keep-out"),
        "metal fill in the routed keep-out": ("rmc_top final", "keepout --routed",
                                              add_fills(["LAYER M2 RECT ( 300000 20000 ) ( 301000 21000 )",
                                                         "LAYER M2 RECT ( 220000 230000 ) ( 221000 231000 )"]),
                                              "1 nets on M2 in the keep-out"),
        "unreadable metal fill": ("rmc_top final", "keepout --routed",
                                  add_fills(["LAYER M2 POLYGON ( 300000 20000 ) ( 301000 20000 ) ( 301000 21000 )"]),
                                  "does not read"),
        "partition outline missing for the keep-out": ("rmc_top", "keepout", delete("estimator_def"),
                                                       "no outline to judge the keep-out for ['rmc_estimator']"),
    }


def run_check(arguments, files, level, only):
    flags = only.split()
    level, _, layout = level.partition(" ")
    command = [sys.executable, str(CHECK), "--level", level, "--root", str(arguments.root),
               "--targets", str(Path(arguments.root) / "flow" / level / "targets.json"),
               "--lefs", *arguments.lefs, "--tech-lef", arguments.tech_lef,
               "--max-slvt-pct", "35", "--max-channel-um", "12", "--only", flags[0], *flags[1:]]
    if level == "rmc_lane":
        command += ["--def", str(files["lane_def"]), "--scan-report", str(files["lane_scan"])]
    else:
        command += ["--def", str(files["top_final_def" if layout == "final" else "top_def"]),
                    "--scan-report", str(files["top_scan"]),
                    "--block", f"rmc_lane={files['lane_def']}", "--block", f"rmc_estimator={files['estimator_def']}"]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-scan", required=True)
    parser.add_argument("--estimator-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-scan", required=True)
    parser.add_argument("--top-final-def", required=True, help="the routed top, for the keep-out")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    arguments.root = Path(arguments.root).resolve()
    sources = {"lane_def": arguments.lane_def, "lane_scan": arguments.lane_scan,
               "estimator_def": arguments.estimator_def, "top_def": arguments.top_def,
               "top_scan": arguments.top_scan, "top_final_def": arguments.top_final_def}
    missing = [path for path in sources.values() if not Path(path).is_file()]
    if missing:
        print(f"FAIL: missing inputs {missing}")
        return 1
    slvt_masters = set(re.findall(r"^MACRO (\S+_SL)\s*$", "\n".join(Path(path).read_text() for path in arguments.lefs), re.M))
    passed = failed = 0

    # The levels as built, for the targets that the cases break.
    files = {key: Path(path) for key, path in sources.items()}
    for level, only in (("rmc_lane", "slvt,scan"), ("rmc_top", "slvt,channels,scan,keepout"),
                        ("rmc_top final", "keepout --routed")):
        result = run_check(arguments, files, level, only)
        if result.returncode == 0:
            passed += 1
            print(f"pass: {level} as built ({only})")
        else:
            failed += 1
            print(f"FAIL: {level} as built ({only})\n{result.stdout}")

    for name, (level, only, apply, expected) in cases(slvt_masters).items():
        with tempfile.TemporaryDirectory() as folder:
            files = {}
            for key, path in sources.items():
                files[key] = Path(folder) / f"{key}{Path(path).suffix}"
                shutil.copyfile(path, files[key])
            try:
                apply(files)
            except AssertionError as error:
                failed += 1
                print(f"FAIL: {name} could not be set up: {error}")
                continue
            result = run_check(arguments, files, level, only)
        if expected is None:
            caught = result.returncode == 0
            verdict = "passes" if caught else f"fails (exit {result.returncode})"
        else:
            caught = result.returncode != 0 and any(expected in line for line in result.stdout.splitlines()
                                                    if line.startswith("FAIL"))
            verdict = "is caught" if caught else f"is not caught (exit {result.returncode})"
        if caught:
            passed += 1
            shown = next((line for line in result.stdout.splitlines()
                          if expected and expected in line and line.startswith("FAIL")), "")
            print(f"pass: {name} {verdict}" + (f" ({shown})" if shown else ""))
        else:
            failed += 1
            print(f"FAIL: {name} {verdict}\n{result.stdout}{result.stderr}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
