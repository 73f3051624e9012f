#!/usr/bin/env python3
"""Record of the lane's ECO: what changed between the frozen and the patched layout, and the
check that the outline, pins, pin order and macros did not."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import FILL_CLASSES, TAP_CLASSES, read_def, read_lefs, sections, side_of  # noqa: E402


def routing(item):
    """The wiring of a DEF net, without its connections."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b.*", item, re.S)
    return " ".join(match.group(0).split()) if match else ""


def nets(text, name):
    return {item.split()[1]: routing(item) for item in sections(text, name)}


def pin_order(layout):
    """Pins of each edge, in order along it."""
    edges = {}
    die = layout["die"]
    for pin in layout["pins"]:
        if not pin["places"]:
            continue
        point = pin["places"][0]
        side = side_of(point, die)
        position = point[1] if side in ("west", "east") else point[0]
        edges.setdefault(side, []).append((position, pin["name"]))
    return {side: [name for _, name in sorted(items)] for side, items in edges.items()}


def utilization(layout, sizes, classes):
    rows = layout["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + 0.27)
    used = 0.0
    for component in layout["components"]:
        if classes.get(component["master"], "") not in FILL_CLASSES:
            width, height = sizes[component["master"]]
            used += width * height
    return 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))


def read_timing(paths):
    """Figures of each session: mode, corner, then setup and hold, each as key=value words."""
    figures = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        try:
            head = dict(word.split("=", 1) for word in lines[0].split())
            checks = {}
            for line in lines[1:]:
                kind, *words = line.split()
                checks[kind] = dict(word.split("=", 1) for word in words)
            figures[(head["mode"], head["corner"])] = checks
            for kind in ("setup", "hold"):
                float(checks[kind]["wns"]), int(checks[kind]["failing"]), checks[kind]["worst"]
            int(head["patch_endpoints"])
        except (IndexError, KeyError, ValueError):
            sys.exit(f"eco_report: {path} does not hold the timing figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--summary", required=True, help="the patch's summary")
    parser.add_argument("--stitched", required=True)
    parser.add_argument("--touched", required=True, help="nets whose wires the patch took off")
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--timing-before", nargs="+", required=True)
    parser.add_argument("--timing-after", nargs="+", required=True)
    parser.add_argument("--proof", required=True, help="result of the proof of the routed netlist")
    parser.add_argument("--utilization-limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, classes = read_lefs(args.lefs)
    frozen_text = Path(args.frozen_def).read_text()
    eco_text = Path(args.eco_def).read_text()
    frozen = read_def(args.frozen_def)
    eco = read_def(args.eco_def)
    for layout, path in ((frozen, args.frozen_def), (eco, args.eco_def)):
        missing = sorted({c["master"] for c in layout["components"] if c["master"] not in sizes})
        if missing:
            sys.exit(f"eco_report: no LEF size for {missing[:5]} in {path}")

    checks = []

    def check(name, condition, detail):
        checks.append((name, condition, detail))

    # FROZEN ITEMS
    check("outline: die", frozen["die"] == eco["die"], f"die {frozen['die']} and {eco['die']}")
    check("outline: core rows", sorted(frozen["rows"]) == sorted(eco["rows"]),
          f"{len(frozen['rows'])} rows and {len(eco['rows'])} rows")
    frozen_pins = {item.split()[1]: " ".join(item.split()) for item in sections(frozen_text, "PINS")}
    eco_pins = {item.split()[1]: " ".join(item.split()) for item in sections(eco_text, "PINS")}
    changed_pins = sorted(name for name in frozen_pins.keys() | eco_pins.keys()
                          if frozen_pins.get(name) != eco_pins.get(name))
    check("pins: names, nets, layers and shapes", not changed_pins,
          f"{len(frozen_pins)} pins, {len(changed_pins)} differ" + (f", first {changed_pins[0]}" if changed_pins else ""))
    frozen_order = pin_order(frozen)
    eco_order = pin_order(eco)
    check("pin order on each edge", frozen_order == eco_order,
          ", ".join(f"{side} {len(names)}" for side, names in sorted(frozen_order.items())))
    frozen_macros = {(c["name"], c["master"], c["x"], c["y"], c["orientation"], c["status"])
                     for c in frozen["components"] if c["master"] in args.macros}
    eco_macros = {(c["name"], c["master"], c["x"], c["y"], c["orientation"], c["status"])
                  for c in eco["components"] if c["master"] in args.macros}
    check("macros: names, places, orientations", frozen_macros == eco_macros and len(frozen_macros) > 0,
          f"{len(frozen_macros)} macros in the frozen lane, {len(frozen_macros ^ eco_macros)} differ")
    frozen_supplies = nets(frozen_text, "SPECIALNETS")
    eco_supplies = nets(eco_text, "SPECIALNETS")
    check("supply nets' wiring", frozen_supplies == eco_supplies and len(frozen_supplies) > 0,
          f"{len(frozen_supplies)} supply nets")

    # CELLS
    def cells(layout):
        return {c["name"]: c for c in layout["components"] if classes.get(c["master"], "") not in FILL_CLASSES}

    frozen_cells = cells(frozen)
    eco_cells = cells(eco)
    added = sorted(eco_cells.keys() - frozen_cells.keys())
    removed = sorted(frozen_cells.keys() - eco_cells.keys())
    kept = frozen_cells.keys() & eco_cells.keys()
    resized = sorted(name for name in kept if frozen_cells[name]["master"] != eco_cells[name]["master"])
    moved = sorted(name for name in kept if (frozen_cells[name]["x"], frozen_cells[name]["y"],
                                              frozen_cells[name]["orientation"])
                   != (eco_cells[name]["x"], eco_cells[name]["y"], eco_cells[name]["orientation"]))
    unexpected = sorted(set(moved) - set(resized))
    check("placement: only new and resized cells moved", not unexpected,
          f"{len(unexpected)} other cells moved" + (f", first {unexpected[0]}" if unexpected else ""))
    taps = [name for name in removed + added if classes.get((frozen_cells.get(name) or eco_cells[name])["master"], "")
            in TAP_CLASSES]
    check("tap cells", not taps, f"{len(taps)} tap cells added or removed")
    frozen_fill = len(frozen["components"]) - len(frozen_cells)
    eco_fill = len(eco["components"]) - len(eco_cells)

    # NETS
    frozen_nets = nets(frozen_text, "NETS")
    eco_nets = nets(eco_text, "NETS")
    new_nets = sorted(eco_nets.keys() - frozen_nets.keys())
    gone_nets = sorted(frozen_nets.keys() - eco_nets.keys())
    rerouted = sorted(name for name in frozen_nets.keys() & eco_nets.keys() if frozen_nets[name] != eco_nets[name])
    touched = set(Path(args.touched).read_text().split())

    before = utilization(frozen, sizes, classes)
    after = utilization(eco, sizes, classes)
    check(f"utilization within {args.utilization_limit:g}%", after <= args.utilization_limit,
          f"{after:.2f}% after the ECO")

    timing_before = read_timing(args.timing_before)
    timing_after = read_timing(args.timing_after)

    # RECORD
    lines = ["ECO of rmc_lane", "", "Patch"]
    lines += ["  " + line.rstrip() for line in Path(args.summary).read_text().splitlines()
              if not line.startswith(("rewired ", "cell added ", "register added ", "removed ", "clock gate added ",
                                      "renamed "))]
    lines += ["", "Proof", "  the routed netlist " + Path(args.proof).read_text().strip()]
    lines += ["", "Cells (fill and decap left out)",
              f"  added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
              f"  fill and decap cells: {frozen_fill} before, {eco_fill} after (placed again around the new cells)"]
    masters = {}
    for name in added:
        master = re.sub(r"_ASAP7_75t_\w+$", "", eco_cells[name]["master"])
        masters[master] = masters.get(master, 0) + 1
    lines.append("  added by kind: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    lines += ["", "Nets",
              f"  rerouted {len(rerouted)} of {len(frozen_nets)}, new {len(new_nets)}, removed {len(gone_nets)}",
              f"  of the rerouted, {len(set(rerouted) - touched)} were not touched by the patch "
              "(moved by the router to make way)"]
    lines += ["", "Scan"]
    stitched = [line.split() for line in Path(args.stitched).read_text().splitlines() if line.strip()]
    per_chain = {}
    for name, chain, neighbour in stitched:
        per_chain[int(chain)] = per_chain.get(int(chain), 0) + 1
    lines.append(f"  {len(stitched)} new flops stitched, each after its nearest chain flop, or before it where that flop ends its chain: "
                 + (", ".join(f"chain {chain} +{count}" for chain, count in sorted(per_chain.items())) or "none"))
    lines += ["  " + line for line in Path(args.scan_report).read_text().splitlines()]
    lines += ["", "Utilization (cells, taps and macros over the core)",
              f"  before {before:.2f}%, after {after:.2f}%, limit {args.utilization_limit:g}%"]
    lines += ["", "Timing (the stage's own sessions on each layout's extracted SPEF and constraints; "
              "setup at slow, hold at fast; patch_ rows cover only the endpoints that the patch rewired or added; ps)",
              f"  {'mode':6} {'check':12} {'before':>8} {'after':>8} {'failing':>8} {'after':>6}  worst endpoint after"]
    for mode, corner, kind in (("func", "slow", "setup"), ("func", "fast", "hold"),
                               ("func", "slow", "patch_setup"), ("func", "fast", "patch_hold"),
                               ("shift", "slow", "setup"), ("shift", "fast", "hold"),
                               ("shift", "slow", "patch_setup"), ("shift", "fast", "patch_hold")):
        none = {"wns": "none", "failing": "0", "worst": "none"}
        first = timing_before[(mode, corner)].get(kind, none)
        second = timing_after[(mode, corner)].get(kind, none)
        lines.append(f"  {mode:6} {kind:12} {first['wns']:>8} {second['wns']:>8} {first['failing']:>8} "
                     f"{second['failing']:>6}  {second['worst']}")
    lines += ["", "Frozen items"]
    for name, condition, detail in checks:
        lines.append(f"  {'PASS' if condition else 'FAIL'}  {name} ({detail})")
    lines += ["", "Lists", "  resized: " + (" ".join(resized) if resized else "none"),
              "  removed: " + (" ".join(removed) if removed else "none")]
    Path(args.out).write_text("\n".join(lines) + "\n")

    failed = [name for name, condition, _ in checks if not condition]
    if failed:
        print(f"eco_report: {len(failed)} checks fail: {', '.join(failed)}", file=sys.stderr)
        sys.exit(1)
    print(f"eco_report: every check passes; {len(added)} cells added, {len(removed)} removed, "
          f"{len(resized)} resized, {len(rerouted)} nets rerouted")


if __name__ == "__main__":
    main()
