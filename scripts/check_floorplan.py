#!/usr/bin/env python3
"""Hold a placed or routed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

# DEF orientations by their OpenDB names
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
FLOP_PREFIXES = ("DFF", "SDF")

# LEF classes of the kit's masters. Its fill and decap cells are both CORE SPACER.
FILL_CLASSES = ("CORE SPACER",)
TAP_CLASSES = ("CORE WELLTAP",)
CELL_CLASS = "CORE"  # with its subclasses, such as CORE TIELOW
MACRO_CLASS = "BLOCK"  # SRAMs and partitions


def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS" and name not in classes:
                classes[name] = " ".join(words[1:])
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes, classes


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / dbu for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu))

    components = []
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components.append({
            "name": words[1], "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / dbu if placed else None,
            "y": int(placed.group(3)) / dbu if placed else None,
            "orientation": ORIENTATIONS.get(placed.group(4)) if placed else None,
        })

    pins = []
    for item in sections(text, "PINS"):
        name = item.split()[1]
        net = re.search(r"\+ NET (\S+)", item)
        layers = re.findall(r"\+ LAYER (\S+)", item)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins.append({
            "name": name, "net": net.group(1) if net else name, "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
            "places": [(int(x) / dbu, int(y) / dbu) for x, y in places],
        })

    blockages = []
    for item in sections(text, "BLOCKAGES"):
        layer = re.search(r"- LAYER (\S+)", item)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            blockages.append({
                "layer": layer.group(1) if layer else None,
                "placement": item.startswith("- PLACEMENT"),
                "box": [int(value) / dbu for value in box],
            })
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages}


def read_make_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def side_of(point, die, tolerance=0.5):
    x, y = point
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    return "inside"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner, tolerance=0.01):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Report:
    def __init__(self):
        self.failures = []
        self.passes = []
        self.figures = []

    def check(self, condition, passed, failed):
        (self.passes if condition else self.failures).append(passed if condition else failed)


def check_level(root, level, def_path, targets, report, routed=False):
    flow = Path(root) / "flow"
    settings = read_make_settings([flow / "common.mk", flow / level / "config.mk"])
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / f"{macro}.lef" for macro in targets.get("macros", {})]
    lefs += [Path(root) / "build" / block / "views" / f"{block}.lef" for block in targets.get("blocks", {})]
    sizes, classes = read_lefs(path for path in lefs if Path(path).exists())
    layout = read_def(def_path)
    die = layout["die"]
    components = layout["components"]

    # UTILIZATION
    # Standard cells, taps and macros over the core, which the rows span. Fill and decap cells
    # are left out, because the routing stage fills every free site with them.
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[3] for row in layout["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({c["master"] for c in components if c["master"] not in sizes})
    report.check(not missing, "every master has a size", f"no LEF size for {missing[:5]}")
    groups = {"cells": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "fill and decap": [0, 0.0]}
    unknown = set()
    for component in components:
        master = component["master"]
        kind = classes.get(master, "")
        if kind in FILL_CLASSES:
            group = "fill and decap"
        elif kind in TAP_CLASSES:
            group = "taps"
        elif kind.split()[:1] == [CELL_CLASS]:
            group = "cells"
        elif kind.split()[:1] == [MACRO_CLASS]:
            group = "macros"
        else:
            unknown.add(f"{master} ({kind or 'no class'})")
            continue
        groups[group][0] += 1
        if master in sizes:
            groups[group][1] += sizes[master][0] * sizes[master][1]
    report.check(not unknown, "every master is a cell, tap, macro, fill or decap",
                 f"masters of no class that utilization knows: {sorted(unknown)[:5]}")
    used = sum(groups[group][1] for group in ("cells", "taps", "macros"))
    utilization = 100.0 * used / core_area
    report.figures.append(f"utilization {utilization:.1f}% ({used:.3f} of {core_area:.3f} um2; "
                          + ", ".join(f"{groups[group][0]} {group} {groups[group][1]:.3f} um2"
                                      for group in ("cells", "taps", "macros"))
                          + f"; {groups['fill and decap'][0]} fill and decap cells"
                            f" {groups['fill and decap'][1]:.3f} um2 left out)")
    limit = targets.get("utilization_max_pct")
    if limit is not None:
        report.check(utilization <= limit, f"utilization {utilization:.2f}% <= {limit}%",
                     f"utilization {utilization:.2f}% is over {limit}%")

    # PLACEMENT
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    report.check(not unplaced, "every instance placed", f"{len(unplaced)} unplaced, first {unplaced[:3]}")

    # MACROS AND BLOCKS
    hard = dict(targets.get("macros", {}), **targets.get("blocks", {}))
    for master, rule in hard.items():
        found = [c for c in components if c["master"] == master]
        report.check(len(found) == rule["count"], f"{rule['count']} x {master}",
                     f"{len(found)} x {master}, expected {rule['count']}")
        for component in found:
            box = component_box(component, sizes)
            report.check(component["orientation"] in rule["orientations"],
                         f"{component['name']} in {component['orientation']}",
                         f"{component['name']} in {component['orientation']}, allowed {rule['orientations']}")
            report.check(component["status"] in ("FIXED", "FIRM", "COVER"), f"{component['name']} fixed",
                         f"{component['name']} is {component['status']}, not fixed")
            report.check(covers(core, box), f"{component['name']} inside the core",
                         f"{component['name']} outside the core")
    boxes = [(c["name"], component_box(c, sizes)) for c in components if c["master"] in hard]
    clashes = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:] if overlaps(box_a, box_b)]
    report.check(not clashes, "macros apart", f"macros overlap: {clashes[:3]}")

    # Facing pairs: a mirrored macro's pin edge (east) faces an upright one's (west) across a channel.
    pairs = targets.get("facing_pairs")
    if pairs:
        found = [c for c in components if c["master"] == pairs["master"]]
        mirrored = [c for c in found if c["orientation"] == "MY"]
        upright = [c for c in found if c["orientation"] == "R0"]
        matched = 0
        for west in mirrored:
            west_box = component_box(west, sizes)
            for east in upright:
                east_box = component_box(east, sizes)
                gap = east_box[0] - west_box[2]
                if abs(east_box[1] - west_box[1]) < 0.01 and 0 < gap <= pairs["max_channel_um"]:
                    matched += 1
        report.check(matched == pairs["count"], f"{matched} facing pairs",
                     f"{matched} facing pairs of {pairs['master']}, expected {pairs['count']}")

    # PIN SIDES
    signal_pins = [p for p in layout["pins"] if p["use"] not in ("POWER", "GROUND")]
    for side, patterns in targets["pin_sides"].items():
        for pin in signal_pins:
            if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns):
                actual = {side_of(place, die) for place in pin["places"]} or {"unplaced"}
                report.check(actual == {side}, f"{pin['name']} on the {side} edge",
                             f"{pin['name']} on the {'/'.join(sorted(actual))} edge, expected {side}")
    unassigned = [p["name"] for p in signal_pins
                  if not any(fnmatch.fnmatchcase(p["name"], pattern)
                             for patterns in targets["pin_sides"].values() for pattern in patterns)]
    report.check(not unassigned, "every pin has a side", f"pins without a side: {unassigned[:5]}")

    # ROUTING LAYERS
    limits = tomllib.loads((Path(root) / "signoff" / f"{level}.limits.toml").read_text())
    top_layer = limits.get("routing", {}).get("top_layer")
    report.check(settings.get("MAX_ROUTING_LAYER") == targets["top_routing_layer"] == top_layer,
                 f"signals routed up to {top_layer}",
                 f"top routing layer: flow {settings.get('MAX_ROUTING_LAYER')}, "
                 f"targets {targets['top_routing_layer']}, limits {top_layer}")
    supply_layers = {layer for p in layout["pins"] if p["use"] in ("POWER", "GROUND") for layer in p["layers"]}
    report.check(supply_layers == set(targets["supply_pin_layers"]),
                 f"supply pins on {sorted(supply_layers)}",
                 f"supply pins on {sorted(supply_layers)}, expected {targets['supply_pin_layers']}")

    # KEEP-OUTS
    # The placed DEF must carry the keep-out's blockages. The flow drops the routing ones from
    # the routed DEF, so the cells, wires and vias in the square are judged by the keep-out
    # check of check_targets.py, on either DEF.
    for keepout in [] if routed else targets.get("keepouts", []):
        centre_x = (die[0] + die[2]) / 2 + keepout["east_of_centre_um"]
        centre_y = keepout["centre_y_um"]
        half = keepout["size_um"] / 2
        box = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
        placement = [b for b in layout["blockages"] if b["placement"] and covers(b["box"], box)]
        report.check(placement, f"placement blockage over the keep-out at {box}",
                     f"no placement blockage covers the keep-out at {box}")
        for layer in keepout["layers"]:
            routing = [b for b in layout["blockages"] if b["layer"] == layer and covers(b["box"], box)]
            report.check(routing, f"{layer} blocked over the keep-out", f"{layer} not blocked over the keep-out")

    # SCAN
    scan = targets["scan"]
    # The top's ports also carry the partitions' chains; its own flops fill the chains it owns.
    inputs = sum(1 for p in signal_pins if re.fullmatch(rf"{scan['inputs']}\[\d+\]", p["name"]))
    outputs = sum(1 for p in signal_pins if re.fullmatch(rf"{scan['outputs']}\[\d+\]", p["name"]))
    report.check(inputs == outputs == scan["ports"], f"{inputs} scan ports each way",
                 f"{inputs} scan inputs and {outputs} outputs, expected {scan['ports']}")
    flops = sum(1 for c in components if c["master"].startswith(FLOP_PREFIXES))
    length = math.ceil(flops / scan["chains"])
    report.check(length <= scan["max_flops"], f"{flops} flops, {length} a chain <= {scan['max_flops']}",
                 f"{flops} flops need {length} a chain, over {scan['max_flops']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--routed", action="store_true", help="the DEF is the routed one")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    report = Report()
    missing = [name for name in (arguments.def_path, arguments.targets) if not Path(name).is_file()]
    for name in missing:
        report.failures.append(f"no file {name}")
    if not missing:
        targets = json.loads(Path(arguments.targets).read_text())
        check_level(arguments.root, arguments.level, arguments.def_path, targets, report, arguments.routed)
    if arguments.verbose:
        for line in report.passes:
            print(f"pass: {line}")
    for line in report.figures:
        print(f"figure: {line}")
    for line in report.failures:
        print(f"FAIL: {line}")
    print(f"{arguments.level}: {len(report.passes)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
