#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).with_name("base_digest.py")
PLACED = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+.*)$")


def check(def_path, gds_path, committed):
    command = [sys.executable, str(SCRIPT), "check", "--committed", str(committed),
               "--def", str(def_path), "--gds", str(gds_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# DEF COPIES
def move_in_def(source, target):
    """Moves the first placed logic cell one site to the right."""
    step = None
    moved = None
    with open(source) as reading, open(target, "w") as writing:
        section = None
        for line in reading:
            words = line.split()
            if words[:1] == ["ROW"] and step is None:
                step = int(words[words.index("STEP") + 1])
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None
            match = PLACED.match(line.rstrip("\n")) if section and moved is None else None
            if match and not match.group(2).startswith("FILLER"):
                x = int(match.group(4)) + step
                line = f"{match.group(1)}{x} {match.group(5)}{match.group(6)}\n"
                moved = (match.group(2), match.group(3), step)
            writing.write(line)
    if moved is None:
        raise SystemExit(f"test_base_digest: no placed cell to move in {source}")
    return moved


# GDS COPIES
def edit_gds(source, target, change):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    change(layout, top)
    layout.write(str(target))


def move_instance(name, distance):
    def change(layout, top):
        for instance in top.each_inst():
            if instance.property(1) == name:
                instance.transform(db.Trans(distance, 0))
                return
        raise SystemExit(f"test_base_digest: no instance {name} in the GDS")
    return change


def strip_layer(number, via_name):
    """Removes every M3 wire and every via between M3 and M4: a change in metal only."""
    def change(layout, top):
        removed = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                removed += top.shapes(index).size()
                top.shapes(index).clear()
        vias = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name == via_name]
        for instance in vias:
            instance.delete()
        if vias:
            layout.delete_cell(layout.cell(via_name).cell_index())
        if not removed or not vias:
            raise SystemExit(f"test_base_digest: no layer {number} or no {via_name} to remove")
    return change


def remove_vias(via_name):
    """Removes every via of one kind, whose M1 lies on the pins and rails it lands on."""
    def change(layout, top):
        vias = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name == via_name]
        if not vias:
            raise SystemExit(f"test_base_digest: no {via_name} to remove")
        for instance in vias:
            instance.delete()
        layout.delete_cell(layout.cell(via_name).cell_index())
    return change


def add_via(via_name, x, y):
    def change(layout, top):
        via = layout.cell(via_name)
        if via is None:
            raise SystemExit(f"test_base_digest: no via {via_name} in the GDS")
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, y)))
    return change


def main():
    parser = argparse.ArgumentParser(description="The base check passes the lane as routed and a change in "
                                     "metal only, and fails on moved cells and on M1 added by a via.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--digest", required=True, help="the lane's digest as written from --def and --gds")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    same_def = work / "same.def"
    same_def.write_text(Path(args.def_path).read_text())
    name, master, step = move_in_def(args.def_path, work / "moved.def")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", same_def.read_text(), re.M).group(1))
    layout = db.Layout()
    layout.read(args.gds)
    site = round(step / units / layout.dbu)
    edit_gds(args.gds, work / "moved.gds", move_instance(name, site))
    edit_gds(args.gds, work / "metal.gds", strip_layer(30, "VIA_VIA34"))
    edit_gds(args.gds, work / "landings.gds", remove_vias("VIA_VIA12"))
    # Beside the die's lower left corner, below the first row, where no M1 is drawn
    edit_gds(args.gds, work / "landing.gds", add_via("VIA_VIA12", 400, 400))

    # CASES
    # name, DEF, GDS, committed digest, expected to pass, text the failure must hold
    cases = [
        ("unchanged copy", same_def, args.gds, args.digest, True, None),
        (f"{name} ({master}) moved one site in the DEF", work / "moved.def", args.gds, args.digest, False,
         f"master {master}:"),
        (f"{name} ({master}) moved one site in the GDS", same_def, work / "moved.gds", args.digest, False,
         "layer 7/0 (Gate)"),
        ("M3 and the vias from M3 to M4 removed", same_def, work / "metal.gds", args.digest, True, None),
        ("every via from M1 to M2 removed", same_def, work / "landings.gds", args.digest, True, None),
        ("a via from M1 to M2 where no M1 is drawn", same_def, work / "landing.gds", args.digest, False,
         "layer 19/0 (M1)"),
        ("no committed digest", same_def, args.gds, work / "missing.digest", False, "no committed base digest"),
    ]
    failures = 0
    for title, def_path, gds_path, committed, passes, expected in cases:
        status, output = check(def_path, gds_path, committed)
        (work / (re.sub(r"\W+", "_", title) + ".log")).write_text(output)
        if passes and status == 0:
            print(f"PASS  {title}: accepted")
        elif not passes and status != 0 and expected in output:
            print(f"PASS  {title}: refused, {expected!r} named")
        else:
            failures += 1
            verdict = "accepted" if status == 0 else "refused"
            print(f"FAIL  {title}: {verdict}, expected {'acceptance' if passes else repr(expected)}")
            print("      " + "\n      ".join(output.strip().splitlines()[:12]))
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
