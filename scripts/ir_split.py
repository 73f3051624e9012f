#!/usr/bin/env python3
"""Split the sign-off IR run's drop at each hardened partition into the top's metal, the M6 to M7
landing cuts and the partition's own M6 pin metal, from the run's current and voltage files."""
import argparse
import csv
import re
import sys

# Sheet resistance of M6 and resistance of one V6 cut, in ohms, as the sign-off IR run sets them.
M6_SHEET = 0.38
V6_CUT = 8.2
RAIL = {"VDD": "power", "VSS": "ground"}


class SplitError(Exception):
    pass


def key(layer, x, y):
    return (layer, round(float(x), 4), round(float(y), 4))


def read_currents(path):
    segments = {}
    try:
        with open(path) as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or len(header) != 7 or header[-1] != "Current":
                raise SplitError(f"{path}: not a current file (header {header})")
            for number, row in enumerate(rows, 2):
                if len(row) != 7:
                    raise SplitError(f"{path}:{number}: {len(row)} fields")
                a, b = key(*row[0:3]), key(*row[3:6])
                amps = float(row[6])
                segments.setdefault(a, []).append((b, amps))
                segments.setdefault(b, []).append((a, amps))
    except OSError as error:
        raise SplitError(f"can't read {path}: {error.strerror}")
    if not segments:
        raise SplitError(f"{path}: no segment")
    return segments


def read_nodes(path, instances):
    found = {}
    try:
        with open(path) as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or header[0] != "Instance" or header[-1] != "Voltage":
                raise SplitError(f"{path}: not a voltage file (header {header})")
            for row in rows:
                if row and row[0] in instances:
                    found[row[0]] = (float(row[3]), float(row[4]), float(row[5]))
    except OSError as error:
        raise SplitError(f"can't read {path}: {error.strerror}")
    missing = [name for name in instances if name not in found]
    if missing:
        raise SplitError(f"{path}: no voltage for {', '.join(missing)}")
    return found


def pin_width(lef_path, net):
    try:
        text = open(lef_path).read()
    except OSError as error:
        raise SplitError(f"can't read {lef_path}: {error.strerror}")
    pin = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
    if not pin:
        raise SplitError(f"{lef_path}: no pin {net}")
    heights = {round(float(y2) - float(y1), 4) for _, y1, _, y2 in
               re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(1))}
    if len(heights) != 1:
        raise SplitError(f"{lef_path}: {net} pin shapes of several widths {sorted(heights)}")
    return heights.pop()


def block_size(lef_path):
    text = open(lef_path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SplitError(f"{lef_path}: no SIZE")
    return float(size.group(1)), float(size.group(2))


def read_top(def_path):
    try:
        return open(def_path).read()
    except OSError as error:
        raise SplitError(f"can't read {def_path}: {error.strerror}")


def placement(text, instance):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    found = re.search(rf"^\s*-\s+{re.escape(instance)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not found:
        raise SplitError(f"the top's DEF places no {instance}")
    return int(found.group(1)) / units, int(found.group(2)) / units


def landing_cuts(text):
    counts = [int(rows) * int(columns) for rows, columns in
              re.findall(r"LAYERS M6 V6 M7 .*?ROWCOL (\d+) (\d+)", text)]
    if not counts:
        raise SplitError("the top's DEF has no M6 to M7 via array")
    return min(counts)


M7_SHEET = 0.401
M7_WIDTH = 0.544


def split(segments, centre, box, volts, ground, width, cuts):
    """The drop along every pin of one partition, split at its M7 landings."""
    x, _, node_volts = centre
    drop_total = node_volts if ground else volts - node_volts
    pins = [node for node in segments if node[0] == "M6" and node[1] == round(x, 4)
            and box[1] <= node[2] <= box[3]]
    if not pins:
        raise SplitError(f"no M6 node at the partition's centre x = {x}")
    rows = []
    for pin in pins:
        for landing, amps in segments[pin]:
            if landing[0] != "M6" or landing[2] != pin[2]:
                raise SplitError(f"pin centre {pin} joins {landing}, not a node on its own M6 pin")
            via = [(other, a) for other, a in segments[landing] if other[0] == "M7" and other[1] == landing[1]]
            if len(via) != 1:
                raise SplitError(f"landing {landing} has {len(via)} cuts to M7 in the current file")
            pin_drop = amps * M6_SHEET * abs(landing[1] - pin[1]) / width
            cut_drop = via[0][1] * V6_CUT / cuts
            top_drop = drop_total - pin_drop - cut_drop
            rows.append((pin, landing, amps, pin_drop, via[0][1], cut_drop, top_drop, via[0][0]))
    return drop_total, rows


def strap_check(segments, rows):
    """Worst gap, in volts, between the split's M7 voltages at two landings joined by one M7 segment
    and that segment's own drop, I * R, from the run's current."""
    by_node = {row[7]: row[6] for row in rows}
    worst, pairs = 0.0, 0
    for node, top_drop in by_node.items():
        for other, amps in segments[node]:
            if other in by_node and other[0] == "M7" and other[1] == node[1] and other[2] > node[2]:
                expected = amps * M7_SHEET * (other[2] - node[2]) / M7_WIDTH
                worst = max(worst, abs(abs(by_node[other] - top_drop) - expected))
                pairs += 1
    return worst, pairs


def span(values):
    return f"{min(values) * 1000:5.1f} to {max(values) * 1000:5.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", action="append", required=True, help="INSTANCE=LEF")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--detail", action="store_true", help="every pin centre, not only the worst")
    args = parser.parse_args()

    try:
        top = read_top(args.top_def)
        cuts = landing_cuts(top)
        partitions = dict(spec.split("=", 1) for spec in args.partition)
        print(f"landing via: {cuts} cuts of {V6_CUT} ohm; M6 sheet {M6_SHEET} ohm; M7 sheet {M7_SHEET} ohm")
        print("Drops in mV from the supply, at the landings next to each partition's centre node:")
        print("net  instance     node   top metal to M7     landing cuts        partition's M6 pins  model check")
        for net in RAIL:
            segments = read_currents(f"{args.ir_dir}/{net}.current.csv")
            nodes = read_nodes(f"{args.ir_dir}/{net}.voltage.csv", partitions)
            for instance, lef in partitions.items():
                width = pin_width(lef, net)
                x0, y0 = placement(top, instance)
                size = block_size(lef)
                box = (x0, y0, x0 + size[0], y0 + size[1])
                total, rows = split(segments, nodes[instance], box, args.volts, net == "VSS", width, cuts)
                gap, pairs = strap_check(segments, rows)
                inflow = sum(row[2] for row in rows)
                print(f"{net:4} {instance:12} {total * 1000:5.1f}  {span([r[6] for r in rows])}  "
                      f"{span([r[5] for r in rows])}  {span([r[3] for r in rows])}  "
                      f"{gap * 1000:.2f} mV over {pairs} M7 segments; {len(rows)} pin segments, {inflow * 1000:.1f} mA")
                if args.detail:
                    for pin, landing, amps, pin_drop, via_amps, cut_drop, top_drop, _ in sorted(rows):
                        print(f"     pin ({pin[1]:.3f}, {pin[2]:.3f}) landing x {landing[1]:.3f}: {amps * 1000:.2f} mA, "
                              f"pin {pin_drop * 1000:.2f}, cut {via_amps * 1000:.2f} mA {cut_drop * 1000:.2f}, "
                              f"top {top_drop * 1000:.2f}")
    except SplitError as error:
        print(f"ir_split: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
