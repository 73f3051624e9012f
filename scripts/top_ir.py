#!/usr/bin/env python3
import argparse
import json
import re
import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import power_sources  # noqa: E402

# KIT VALUES
# Sheet resistance of the top's supply layers and resistance of one cut, in ohms, as the
# sign-off's IR check takes them for ASAP7.
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
VIA_LAYERS = {("M6", "M7"): "V6", ("M7", "M8"): "V7", ("M8", "M9"): "V8"}
ROWCOL = re.compile(r"^\s*-\s+(\S+)\s.*?\+\s+LAYERS\s+(\w+)\s+\w+\s+(\w+)\s.*?\+\s+ROWCOL\s+(\d+)\s+(\d+)", re.M)


class Grid:
    def __init__(self):
        self.index = {}
        self.edges = []
        self.sinks = {}
        self.fixed = set()

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def resistor(self, a, b, ohms):
        if a != b:
            self.edges.append((self.node(a), self.node(b), ohms))

    def solve(self, volts):
        count = len(self.index)
        conductance = numpy.zeros((count, count))
        for a, b, ohms in self.edges:
            g = 1.0 / ohms
            conductance[a, a] += g
            conductance[b, b] += g
            conductance[a, b] -= g
            conductance[b, a] -= g
        current = numpy.zeros(count)
        for key, amps in self.sinks.items():
            current[self.index[key]] += amps
        fixed = sorted(self.index[key] for key in self.fixed)
        free = [i for i in range(count) if i not in set(fixed)]
        drop = numpy.zeros(count)
        # Drops against ideal feed points: G_ff d_f = I_f, with the fixed nodes at 0.
        drop[free] = numpy.linalg.solve(conductance[numpy.ix_(free, free)], current[free])
        return {key: drop[i] for key, i in self.index.items()}


def via_cuts(text):
    cuts = {}
    for match in ROWCOL.finditer(text):
        name, bottom, top, rows, columns = match.groups()
        cuts[name] = (VIA_LAYERS.get((bottom, top)), int(rows) * int(columns))
    return cuts


def along(grid, layer, fixed_coordinate, width, points, vertical):
    """Resistors along one stripe between the sorted points on it."""
    points = sorted(set(points))
    for first, second in zip(points, points[1:]):
        length = second - first
        if length <= 0:
            continue
        key = (lambda p: (layer, fixed_coordinate, p)) if vertical else (lambda p: (layer, p, fixed_coordinate))
        grid.resistor(key(first), key(second), SHEET[layer] * length / width)


def build(net, stripes, widths, landings, bumps, via_ohms, own_amps):
    grid = Grid()
    m7 = [(x1, y1, y2) for layer, x1, y1, x2, y2 in stripes if layer == "M7" and x1 == x2]
    m8 = [(y1, x1, x2) for layer, x1, y1, x2, y2 in stripes if layer == "M8" and y1 == y2]
    m9 = [(x1, y1, y2) for layer, x1, y1, x2, y2 in stripes if layer == "M9" and x1 == x2]
    on_m7 = {stripe: [] for stripe in m7}
    on_m8 = {stripe: [] for stripe in m8}
    on_m9 = {stripe: [] for stripe in m9}

    # VIAS AT CROSSINGS
    for x, bottom, top in m7:
        for y, left, right in m8:
            if bottom <= y <= top and left <= x <= right:
                on_m7[(x, bottom, top)].append(y)
                on_m8[(y, left, right)].append(x)
                grid.resistor(("M7", x, y), ("M8", x, y), via_ohms["V7"])
    for y, left, right in m8:
        for x, bottom, top in m9:
            if bottom <= y <= top and left <= x <= right:
                on_m8[(y, left, right)].append(x)
                on_m9[(x, bottom, top)].append(y)
                grid.resistor(("M8", x, y), ("M9", x, y), via_ohms["V8"])

    # PARTITIONS
    # Each landing point draws an equal share of its partition's current through its M6 to M7 via.
    for (x, y), amps in landings:
        stripe = next(((sx, b, t) for sx, b, t in m7 if abs(sx - x) < 1e-3 and b <= y <= t), None)
        if stripe is None:
            raise ValueError(f"{net}: no M7 strap at the landing point ({x}, {y})")
        on_m7[stripe].append(y)
        grid.resistor(("M7", x, y), ("M6", x, y), via_ohms["V6"])
        grid.sinks[("M6", x, y)] = grid.sinks.get(("M6", x, y), 0.0) + amps

    # BUMPS
    for x, y in bumps:
        stripe = next(((sx, b, t) for sx, b, t in m9 if abs(sx - x) < 1e-3 and b <= y <= t), None)
        if stripe is None:
            raise ValueError(f"{net}: no M9 strap under the bump point ({x}, {y})")
        on_m9[stripe].append(y)
        grid.fixed.add(("M9", x, y))

    for (x, bottom, top), points in on_m7.items():
        along(grid, "M7", x, widths["M7"], points, True)
    for (y, left, right), points in on_m8.items():
        along(grid, "M8", y, widths["M8"], points, False)
    for (x, bottom, top), points in on_m9.items():
        along(grid, "M9", x, widths["M9"], points, True)

    # TOP'S OWN CELLS
    # Spread evenly over the M7 to M8 crossings, which stand over the channels and the band.
    crossings = [key for key in grid.index if key[0] == "M7" and any(
        key[2] == y for y, left, right in m8)]
    for key in crossings:
        grid.sinks[key] = grid.sinks.get(key, 0.0) + own_amps / len(crossings)

    if not grid.fixed:
        raise ValueError(f"{net}: no bump reaches the grid")
    return grid


def figure(report, name):
    """A figure of a sign-off report, from any of its checks."""
    for check in report.get("checks", {}).values():
        value = (check.get("figures") or {}).get(name)
        if value is not None:
            return value["value"] if isinstance(value, dict) else value
    return None


def milliwatts(text, own=False):
    try:
        return float(text)
    except ValueError:
        pass
    try:
        with open(text) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"can't read the sign-off report {text}: {error}")
    total = figure(report, "power_mw")
    if total is None:
        raise ValueError(f"{text} has no power figure")
    if not own:
        return total
    macros = figure(report, "macro_power_mw")
    if macros is None:
        raise ValueError(f"{text} has no macro power figure")
    return total - macros


def own_drops(text):
    """A partition's own drop on each rail, in percent, from its sign-off report.json."""
    try:
        with open(text) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"can't read the sign-off report {text}: {error}")
    items = {item.get("name"): item.get("text", "") for item in
             (report.get("checks", {}).get("ir") or {}).get("items", [])}
    drops = {}
    for net in power_sources.NETS:
        found = re.match(r"\s*([0-9.]+) %", items.get(f"drop/{net}", ""))
        if not found:
            raise ValueError(f"{text} has no IR drop of {net}")
        drops[net] = float(found.group(1))
    return drops


def run_currents(folder, net, points):
    """Current through the M6 to M7 cut at each landing point, from a sign-off IR run's current file."""
    wanted = {(round(x, 3), round(y, 3)) for x, y in points}
    found = {}
    path = f"{folder}/{net}.current.csv"
    try:
        with open(path) as handle:
            next(handle)
            for line in handle:
                fields = line.rstrip("\n").split(",")
                if len(fields) != 7:
                    raise ValueError(f"{path}: a line of {len(fields)} fields")
                if {fields[0], fields[3]} != {"M6", "M7"}:
                    continue
                m6 = fields[0:3] if fields[0] == "M6" else fields[3:6]
                point = (round(float(m6[1]), 3), round(float(m6[2]), 3))
                if point in wanted:
                    found[point] = found.get(point, 0.0) + float(fields[6])
    except OSError as error:
        raise ValueError(f"can't read {path}: {error.strerror}")
    return found


def main():
    parser = argparse.ArgumentParser(description="static drop of the top's M7 to M9 grid")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="INSTANCE=DEF=POWER, one for each partition instance; POWER is in mW or "
                             "names the partition's sign-off report.json, whose drops are then added")
    parser.add_argument("--own-mw", help="power of the top's own cells in mW, or the top's sign-off "
                                         "report.json, whose power less its macros' is taken")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=1.5)
    parser.add_argument("--total-limit-pct", type=float,
                        help="limit of the top's drop at a partition's landings plus the partition's own")
    parser.add_argument("--run-currents", help="a sign-off IR run's folder: take each landing's current "
                                               "from its current files instead of spreading the power")
    args = parser.parse_args()

    try:
        if args.own_mw is None:
            raise ValueError("no power given for the top's own cells")
        own_mw = milliwatts(args.own_mw, own=True)
        text, dbu = power_sources.read_def(args.top_def)
        stripes = power_sources.stripes(text, args.top_def, dbu)
        cuts = via_cuts(text)
        layers_cut = {}
        for name, (cut, count) in cuts.items():
            if cut:
                layers_cut[cut] = max(layers_cut.get(cut, 0), count)
        missing = [cut for cut in CUT if cut not in layers_cut]
        if missing:
            raise ValueError(f"no via array on {', '.join(missing)} in {args.top_def}")
        via_ohms = {cut: CUT[cut] / layers_cut[cut] for cut in CUT}
        widths = {}
        for layer in ("M7", "M8", "M9"):
            found = sorted({int(w) for w in re.findall(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE", text)})
            if not found:
                raise ValueError(f"no {layer} stripe in {args.top_def}")
            widths[layer] = max(found) / dbu
        if not args.partition:
            raise ValueError("no partition given")
        bumps = power_sources.bump_points(stripes)
        worst = {}
        at_partition = {}
        for net in power_sources.NETS:
            landings = []
            owners = {}
            own = {}
            for spec in args.partition:
                instance, level_def, power = spec.split("=")
                level_text, level_dbu = power_sources.read_def(level_def)
                level_stripes = power_sources.stripes(level_text, level_def, level_dbu)
                _, x0, y0, orientation = power_sources.placement(text, args.top_def, dbu, instance)
                size = power_sources.die_size(level_text, level_def, level_dbu)
                points = power_sources.landing_points(stripes, level_stripes, (x0, y0), size, orientation)[net]
                amps = milliwatts(power) / 1000 / args.volts / len(points)
                own[instance] = None if re.fullmatch(r"[0-9.]+", power) else own_drops(power)[net]
                height = size[1]
                placed = []
                for x, y in points:
                    die_y = y0 + (y if orientation == "N" else height - y)
                    placed.append((round(x + x0, 3), round(die_y, 3)))
                if args.run_currents:
                    measured = run_currents(args.run_currents, net, placed)
                    landings += [(point, measured.get(point, 0.0)) for point in placed]
                else:
                    landings += [(point, amps) for point in placed]
                for point in placed:
                    owners[point] = instance
            grid = build(net, stripes[net], widths, landings, bumps[net], via_ohms,
                         own_mw / 1000 / args.volts)
            drops = grid.solve(args.volts)
            key = max(drops, key=drops.get)
            worst[net] = (drops[key], key, len(grid.index), len(landings))
            for (x, y), instance in owners.items():
                drop = drops[("M6", x, y)]
                if drop > at_partition.get((net, instance), (0.0,))[0]:
                    at_partition[(net, instance)] = (drop, (x, y), own[instance])
    except (power_sources.DefError, ValueError) as error:
        print(f"top_ir: {error}", file=sys.stderr)
        return 1

    status = 0
    for net, (drop, key, nodes, landings) in worst.items():
        percent = 100 * drop / args.volts
        verdict = "pass" if percent <= args.limit_pct else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict}: {net} drops {percent:.3f}% ({drop * 1000:.2f} mV) at {key[0]} ({key[1]}, {key[2]}), "
              f"limit {args.limit_pct}%; {nodes} nodes, {landings} landing points, top's own cells {own_mw:.1f} mW")

    # The top's drop at each partition's M6 landings, the cuts included, plus the partition's own.
    for (net, instance), (drop, point, own) in sorted(at_partition.items()):
        percent = 100 * drop / args.volts
        line = f"{net} {instance}: top {percent:.3f}% ({drop * 1000:.2f} mV) at its landing ({point[0]}, {point[1]})"
        if own is None:
            if args.total_limit_pct is not None:
                print(f"FAIL: {line}, and no sign-off report gives the partition's own drop")
                status = 1
            else:
                print(f"note: {line}; the partition's own drop is not known here")
            continue
        total = percent + own
        limit = args.total_limit_pct
        verdict = "pass" if limit is None or total <= limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict}: {line} + partition {own:.3f}% = {total:.3f}%"
              + (f", limit {limit}%" if limit is not None else ""))
    return status


if __name__ == "__main__":
    sys.exit(main())
