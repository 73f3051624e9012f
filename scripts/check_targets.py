#!/usr/bin/env python3
"""Hold a level's layout to the SLVT, channel, scan chain and keep-out routing targets."""

import argparse
import json
import re
import sys
from pathlib import Path

import check_floorplan as floorplan

CHECKS = ("slvt", "channels", "scan", "keepout")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP_PREFIX = "SDF"
UNCOUNTED_CLASSES = floorplan.TAP_CLASSES + floorplan.FILL_CLASSES
WIRING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WIRING_OPTIONS = ("SHAPE", "STYLE")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TOLERANCE = 1e-6


class Report(floorplan.Report):
    def __init__(self):
        super().__init__()
        self.notes = []
        self.open = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)

    def not_judged(self, text):
        self.open.append(text)


# LIBRARY VIEWS
def read_lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words and words[0] == "CLASS":
                classes[name] = " ".join(words[1:])
            elif name and words[:2] == ["END", name]:
                name = None
    return classes


def read_tech_lef(path, dbu):
    widths = {}
    vias = {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            via, layer = words[1], None
            vias[via] = []
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and words[0] == "RECT" and layer:
            vias[via].append((layer, tuple(round(float(value) * dbu) for value in words[1:5])))
        elif via and words[:2] == ["END", via]:
            via = layer = None
        elif not via and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif not via and layer and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * dbu)
        elif not via and layer and words[:2] == ["END", layer]:
            layer = None
    return widths, vias


# DEF SECTIONS
def section_items(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return None
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def generated_via(item):
    def numbers(keyword, count, default):
        match = re.search(rf"\+ {keyword}" + r" (-?\d+)" * count, item)
        return [int(value) for value in match.groups()] if match else default

    bottom, _, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item).groups()
    cut_x, cut_y = numbers("CUTSIZE", 2, None)
    space_x, space_y = numbers("CUTSPACING", 2, [0, 0])
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4, [0, 0, 0, 0])
    rows, columns = numbers("ROWCOL", 2, [1, 1])
    origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
    shift = numbers("OFFSET", 4, [0, 0, 0, 0])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, (enclosure_x, enclosure_y), (offset_x, offset_y) in (
            (bottom, (bottom_x, bottom_y), shift[:2]), (top, (top_x, top_y), shift[2:])):
        x = origin_x + offset_x
        y = origin_y + offset_y
        shapes.append((layer, (x - half_x - enclosure_x, y - half_y - enclosure_y,
                               x + half_x + enclosure_x, y + half_y + enclosure_y)))
    return shapes


def read_def_vias(text, vias):
    for item in section_items(text, "VIAS") or []:
        name = item.split()[1]
        rects = re.findall(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if rects:
            vias[name] = [(layer, tuple(int(value) for value in box)) for layer, *box in rects]
        elif "+ VIARULE" in item:
            vias[name] = generated_via(item)
        else:
            raise ValueError(f"via {name} has no shapes that this script reads")
    return vias


def orient(box, orientation):
    x0, y0, x1, y1 = box
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y),
            "FS": lambda x, y: (x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}[orientation]
    corners = [turn(x0, y0), turn(x1, y1)]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


# WIRING
# Special wires end flush at their points, and regular wires run half a width past them unless
# a point gives its own extension.
def net_shapes(item, special, widths, vias):
    tokens = item.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    unread = []
    layer = None
    width = 0
    last = None
    last_reach = 0
    virtual = False
    index = 2

    def read_point(start):
        end = tokens.index(")", start)
        return tokens[start + 1:end], end + 1

    def add_via(name, point, orientation="N", array=(1, 1, 0, 0)):
        columns, rows, step_x, step_y = array
        for via_layer, box in vias[name]:
            x0, y0, x1, y1 = orient(box, orientation)
            shapes.append((via_layer, (point[0] + x0, point[1] + y0,
                                       point[0] + x1 + (columns - 1) * step_x, point[1] + y1 + (rows - 1) * step_y)))

    def start_wire(position):
        nonlocal layer, width, last
        layer = tokens[position]
        position += 1
        if special:
            width = int(tokens[position])
            position += 1
        elif layer in widths:
            width = widths[layer]
        else:
            unread.append(f"layer {layer}")
            width = 0
        last = None
        return position

    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token == "+" and following in WIRING_STARTS:
            index = start_wire(index + 2)
        elif token == "+" and following == "SHIELD":
            index = start_wire(index + 3)
        elif token == "NEW" and layer is not None:
            index = start_wire(index + 1)
        elif token == "+" and following in WIRING_OPTIONS and layer is not None:
            index += 3
        elif token == "+" and following == "RECT":
            box = tokens[index + 4:index + 6] + tokens[index + 8:index + 10]
            shapes.append((tokens[index + 2], tuple(int(value) for value in box)))
            index += 11
        elif token == "+" and following == "POLYGON":
            position = index + 3
            points = []
            while position < len(tokens) and tokens[position] == "(":
                values, position = read_point(position)
                points.append((int(values[0]), int(values[1])))
            shapes.append((tokens[index + 2], (min(p[0] for p in points), min(p[1] for p in points),
                                               max(p[0] for p in points), max(p[1] for p in points))))
            index = position
        elif token == "+" and following == "VIA":
            name = tokens[index + 2]
            index += 3
            orientation = "N"
            if tokens[index] in ORIENTATIONS:
                orientation = tokens[index]
                index += 1
            while index < len(tokens) and tokens[index] == "(":
                values, index = read_point(index)
                add_via(name, (int(values[0]), int(values[1])), orientation)
        elif token == "+":
            layer = None
            index += 1
        elif layer is None:
            index += 1
        elif token == "(":
            values, index = read_point(index)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            reach = int(values[2]) if len(values) > 2 and values[2] != "*" else (0 if special else width // 2)
            if last is not None and not virtual:
                half = width / 2
                low, high = sorted([(x, y, reach), (last[0], last[1], last_reach)])
                if y == last[1]:
                    shapes.append((layer, (low[0] - low[2], y - half, high[0] + high[2], y + half)))
                elif x == last[0]:
                    shapes.append((layer, (x - half, low[1] - low[2], x + half, high[1] + high[2])))
                else:
                    shapes.append((layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                                           max(x, last[0]) + half, max(y, last[1]) + half)))
            last = (x, y)
            last_reach = reach
            virtual = False
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "RECT" and last is not None:
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            index += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in vias and last is not None:
            index += 1
            orientation = "N"
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                orientation = tokens[index]
                index += 1
            array = (1, 1, 0, 0)
            if index < len(tokens) and tokens[index] == "DO":
                array = tuple(int(tokens[index + offset]) for offset in (1, 3, 5, 6))
                index += 7
            add_via(token, last, orientation, array)
        else:
            unread.append(token)
            index += 1
    return shapes, unread


def read_wiring(text, widths, vias, report):
    wiring = {}
    routed_signal_nets = 0
    for name in ("SPECIALNETS", "NETS"):
        items = section_items(text, name)
        if items is None:
            report.fail(f"the DEF has no {name} section")
            continue
        for item in items:
            net = item.split()[1]
            shapes, unread = net_shapes(item, name == "SPECIALNETS", widths, vias)
            if unread:
                report.fail(f"{name} {net}: unread words {unread[:3]}")
            wiring.setdefault(net, []).extend(shapes)
            if name == "NETS" and shapes:
                routed_signal_nets += 1
    return wiring, routed_signal_nets


# THRESHOLD FLAVOURS
def count_flavours(components, classes, hard, report, level):
    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = set()
    for component in components:
        master = component["master"]
        if master in hard:
            continue
        kind = classes.get(master)
        match = FLAVOUR.search(master)
        if kind is None or (kind not in UNCOUNTED_CLASSES and not match):
            unknown.add(master)
        elif kind not in UNCOUNTED_CLASSES:
            counts[match.group(1)] += 1
    report.check(not unknown, f"{level}: every master is a cell of a known flavour, a macro or a partition",
                 f"{level}: masters of no known class or flavour: {sorted(unknown)[:5]}")
    report.check(sum(counts.values()) > 0, f"{level}: cells counted", f"{level}: no cells counted")
    return counts


def slvt_share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0


def check_slvt(arguments, targets, layout, classes, report):
    hard = set(targets.get("macros", {})) | set(targets.get("blocks", {}))
    own = count_flavours(layout["components"], classes, hard, report, arguments.level)
    limit = arguments.max_slvt_pct

    def judge(name, counts):
        total = sum(counts.values())
        share = slvt_share(counts)
        report.check(share <= limit + TOLERANCE,
                     f"SLVT {name}: {counts['SL']} of {total} cells, {share:.3f}% <= {limit:g}%"
                     f" (RVT {counts['R']}, LVT {counts['L']})",
                     f"SLVT {name}: {counts['SL']} of {total} cells, {share:.3f}% is over {limit:g}%")

    judge(arguments.level, own)
    if not targets.get("blocks"):
        return

    # The whole design is the top's own cells and each partition instance's cells.
    whole = dict(own)
    blocks = dict(arguments.block)
    for block in targets["blocks"]:
        instances = sum(1 for c in layout["components"] if c["master"] == block)
        if block not in blocks or not Path(blocks[block]).is_file():
            report.fail(f"no DEF of {block} to count its cells")
            continue
        block_targets = json.loads((Path(arguments.root) / "flow" / block / "targets.json").read_text())
        block_hard = set(block_targets.get("macros", {})) | set(block_targets.get("blocks", {}))
        block_layout = floorplan.read_def(blocks[block])
        counts = count_flavours(block_layout["components"], classes, block_hard, report, block)
        for flavour in whole:
            whole[flavour] += instances * counts[flavour]
        report.note(f"whole design counts {instances} x {block} from {blocks[block]}")
    judge("whole design", whole)


# CHANNELS
def check_channels(arguments, targets, layout, keepouts, report):
    blocks = dict(arguments.block)
    sizes = {}
    for block in targets["blocks"]:
        if block not in blocks or not Path(blocks[block]).is_file():
            report.fail(f"no DEF of {block} to give its outline")
            continue
        die = floorplan.read_def(blocks[block])["die"]
        sizes[block] = (die[2] - die[0], die[3] - die[1])
    partitions = [(c["name"], floorplan.component_box(c, sizes)) for c in layout["components"]
                  if c["master"] in sizes and c["x"] is not None]
    report.check(len(partitions) >= 2, f"{len(partitions)} partitions placed",
                 f"{len(partitions)} placed partitions, too few to form a channel")
    die = layout["die"]
    channels = []

    def above(box, other):
        return other[1] >= box[3] - TOLERANCE and min(box[2], other[2]) - max(box[0], other[0]) > TOLERANCE

    def east_of(box, other):
        return other[0] >= box[2] - TOLERANCE and min(box[3], other[3]) - max(box[1], other[1]) > TOLERANCE

    # Between strips, from each partition to the nearest one above it that it overlaps.
    for name, box in partitions:
        facing = [(other[1] - box[3], other_name, other) for other_name, other in partitions
                  if other_name != name and above(box, other)]
        if facing:
            gap, other_name, other = min(facing)
            region = (max(box[0], other[0]), box[3], min(box[2], other[2]), other[1])
            channels.append((f"{name} and {other_name}", gap, region))

    # Beside partitions in one strip, and along the west and east edges.
    for name, box in partitions:
        facing = [(other[0] - box[2], other_name, other) for other_name, other in partitions
                  if other_name != name and east_of(box, other)]
        if facing:
            gap, other_name, other = min(facing)
            region = (box[2], max(box[1], other[1]), other[0], min(box[3], other[3]))
            channels.append((f"{name} and {other_name}", gap, region))
        else:
            channels.append((f"{name} and the east edge", die[2] - box[2], (box[2], box[1], die[2], box[3])))
        if not any(east_of(other, box) for other_name, other in partitions if other_name != name):
            channels.append((f"the west edge and {name}", box[0] - die[0], (die[0], box[1], box[0], box[3])))

    limit = arguments.max_channel_um
    for label, gap, region in channels:
        if any(floorplan.overlaps(region, keepout) for keepout in keepouts):
            report.note(f"channel {label}: {gap:.3f} um holds the keep-out, so it is part of the band")
            continue
        report.check(gap <= limit + TOLERANCE, f"channel {label}: {gap:.3f} um <= {limit:g} um",
                     f"channel {label}: {gap:.3f} um is over {limit:g} um")


# SCAN CHAINS
def check_scan(arguments, targets, layout, report):
    path = Path(arguments.scan_report)
    if not path.is_file():
        report.fail(f"no scan chain report at {path}")
        return
    limit = targets["scan"]["max_flops"]
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    pattern = r"scan chains of (\S+): (\d+) flops on (\d+) chains, limit (\d+),.*"
    header = re.fullmatch(pattern, lines[0]) if lines else None
    if not header:
        report.fail(f"{path}: no header line")
        return
    design, flops, chains, stitched_limit = header.group(1), *(int(value) for value in header.groups()[1:])
    report.check(design == arguments.level, f"scan report of {design}",
                 f"scan report of {design}, not {arguments.level}")
    report.check(stitched_limit <= limit, f"chains stitched to at most {stitched_limit} flops",
                 f"chains stitched to {stitched_limit} flops, over the target of {limit}")

    if len(lines) < 2 or lines[1].split()[:2] != ["chain", "flops"]:
        report.fail(f"{path}: no column heading under the header")
        return
    lengths = {}
    for line in lines[2:]:
        row = re.fullmatch(r"(\d+)\s+(\d+)\s+([\d.]+)\s+(\S+)\s+(\S+)", line.strip())
        if not row or int(row.group(1)) in lengths:
            report.fail(f"{path}: unread line '{line.strip()[:60]}'")
            continue
        lengths[int(row.group(1))] = int(row.group(2))

    # The level's own chains take the last scan ports. At the top the ports below them carry the
    # partitions' chains, whose registers at both ends stay plain flops.
    ports = targets["scan"]["ports"]
    own = list(range(ports - targets["scan"]["chains"], ports))
    report.check(sorted(lengths) == own and chains == targets["scan"]["chains"],
                 f"{chains} chains listed, {own[0]} to {own[-1]}",
                 f"chains listed {sorted(lengths)[:3]}..., header {chains}, expected {own[0]} to {own[-1]}")
    report.check(sum(lengths.values()) == flops, f"{flops} flops on the chains",
                 f"chains hold {sum(lengths.values())} flops, header {flops}")
    masters = [c["master"] for c in layout["components"]]
    placed = sum(1 for master in masters if master.startswith(SCAN_FLOP_PREFIX))
    plain = sum(1 for master in masters if master.startswith(floorplan.FLOP_PREFIXES)
                and not master.startswith(SCAN_FLOP_PREFIX))
    report.check(placed == flops, f"{placed} scan flops in the layout, all on chains",
                 f"{placed} scan flops in the layout, {flops} on chains")
    if ports > len(own):
        report.note(f"{plain} plain flops in the layout, on the chains of {ports - len(own)} lower scan ports")
    else:
        report.check(not plain, "no plain flops in the layout", f"{plain} plain flops in the layout, on no chain")
    for chain, length in sorted(lengths.items()):
        report.check(length <= limit, f"chain {chain}: {length} flops <= {limit}",
                     f"chain {chain}: {length} flops is over {limit}")


# KEEP-OUT
def keepout_boxes(targets, die):
    boxes = []
    for keepout in targets.get("keepouts", []):
        centre_x = (die[0] + die[2]) / 2 + keepout["east_of_centre_um"]
        half = keepout["size_um"] / 2
        boxes.append(((centre_x - half, keepout["centre_y_um"] - half,
                       centre_x + half, keepout["centre_y_um"] + half), keepout["layers"]))
    return boxes


def read_fills(text):
    shapes = []
    for item in section_items(text, "FILLS") or []:
        layer = re.search(r"- LAYER (\S+)", item)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            shapes.append((layer.group(1) if layer else None, tuple(int(value) for value in box)))
        if "POLYGON" in item or not layer:
            raise ValueError(f"fill '{item[:40]}' has shapes that this script does not read")
    return shapes


# Every instance counts, fill, decap and taps included, since the rows under the square are cut.
def check_keepout_cells(arguments, targets, layout, box, report):
    sizes, _ = floorplan.read_lefs(arguments.lefs)
    blocks = dict(arguments.block)
    for block in targets.get("blocks", {}):
        if block in blocks and Path(blocks[block]).is_file():
            die = floorplan.read_def(blocks[block])["die"]
            sizes[block] = (die[2] - die[0], die[3] - die[1])
    unsized = sorted({c["master"] for c in layout["components"] if c["master"] not in sizes})
    unplaced = [c["name"] for c in layout["components"] if c["x"] is None]
    report.check(not unsized, "every instance has an outline for the keep-out",
                 f"no outline to judge the keep-out for {unsized[:5]}")
    report.check(not unplaced, "every instance placed for the keep-out",
                 f"{len(unplaced)} instances without a place, first {unplaced[:3]}")
    inside = [c["name"] for c in layout["components"] if c["master"] in sizes and c["x"] is not None
              and floorplan.overlaps(floorplan.component_box(c, sizes), box)]
    report.check(not inside, f"no instance in the keep-out at {box} ({len(layout['components'])} read)",
                 f"{len(inside)} instances in the keep-out at {box}, first {inside[:3]}")


def check_keepout(arguments, targets, layout, report):
    text = Path(arguments.def_path).read_text()
    if section_items(text, "COMPONENTS") is None:
        report.fail("the DEF has no COMPONENTS section")
        return
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, vias = read_tech_lef(arguments.tech_lef, dbu)
    try:
        read_def_vias(text, vias)
        fills = read_fills(text)
    except ValueError as error:
        report.fail(str(error))
        return
    wiring, routed = read_wiring(text, widths, vias, report)
    if fills:
        wiring["metal fill"] = fills
    for box, layers in keepout_boxes(targets, layout["die"]):
        check_keepout_cells(arguments, targets, layout, box, report)
        box_dbu = tuple(value * dbu for value in box)
        for layer in layers:
            inside = sorted(net for net, shapes in wiring.items()
                            if any(shape_layer == layer and floorplan.overlaps(shape, box_dbu)
                                   for shape_layer, shape in shapes))
            report.check(not inside, f"no {layer} wire or via in the keep-out at {box}",
                         f"{len(inside)} nets on {layer} in the keep-out at {box}, first {inside[:3]}")
    if routed:
        report.note(f"{routed} routed signal nets read")
    elif arguments.routed:
        report.fail("the DEF holds no routed signal net, but a routed layout was expected")
    else:
        report.not_judged("signal routing in the keep-out, since no signal net in this DEF is routed;"
                          " supply wires were read")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--block", action="append", default=[], type=lambda text: tuple(text.split("=", 1)),
                        help="NAME=DEF of a partition, for its outline and cells")
    parser.add_argument("--lefs", nargs="+", required=True, help="the standard cell LEFs")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--max-channel-um", type=float, required=True)
    parser.add_argument("--routed", action="store_true", help="the DEF must hold routed signal nets")
    parser.add_argument("--only", default=",".join(CHECKS))
    arguments = parser.parse_args()

    report = Report()
    only = arguments.only.split(",")
    for name in [path for path in [arguments.def_path, arguments.targets, arguments.tech_lef] + arguments.lefs
                 if not Path(path).is_file()]:
        report.fail(f"no file {name}")
    if not report.failures:
        targets = json.loads(Path(arguments.targets).read_text())
        layout = floorplan.read_def(arguments.def_path)
        classes = read_lef_classes(arguments.lefs)
        keepouts = [box for box, _ in keepout_boxes(targets, layout["die"])]
        if "slvt" in only:
            check_slvt(arguments, targets, layout, classes, report)
        if "channels" in only and targets.get("blocks"):
            check_channels(arguments, targets, layout, keepouts, report)
        if "scan" in only:
            check_scan(arguments, targets, layout, report)
        if "keepout" in only and targets.get("keepouts"):
            check_keepout(arguments, targets, layout, report)

    for line in report.passes:
        print(f"pass: {line}")
    for line in report.notes:
        print(f"note: {line}")
    for line in report.open:
        print(f"NOT JUDGED: {line}")
    for line in report.failures:
        print(f"FAIL: {line}")
    print(f"{arguments.level}: {len(report.passes)} passed, {len(report.failures)} failed, "
          f"{len(report.open)} not judged")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
