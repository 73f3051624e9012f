#!/usr/bin/env python3
"""Compare two SPEF files of one layout net by net: total, ground and coupling capacitance and resistance."""
import argparse
import random
import re
import sys


def read_spef(path):
    """{net: (total_pf, ground_pf, coupling_pf, resistance_ohm)} with names resolved from the name map."""
    names = {}
    nets = {}
    units = {"C": 1.0, "R": 1.0}
    divider = "/"
    section = None
    net = None
    with open(path, errors="replace") as spef:
        for line in spef:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                _, token, total = line.split()[:3]
                name = names.get(token, token).replace("\\", "")
                if divider != "/":
                    name = name.replace(divider, "/")
                net = [float(total) * units["C"], 0.0, 0.0, 0.0]
                nets[name] = net
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif section == "ports":
                continue
            elif section == "map":
                if not line.startswith("*"):
                    raise ValueError(f"{path}: unparsed name map line: {line}")
                token, name = line.split()[:2]
                names[token] = name
            elif section == "cap" and net is not None:
                fields = line.split()
                if len(fields) == 3:
                    net[1] += float(fields[2]) * units["C"]
                elif len(fields) == 4:
                    net[2] += float(fields[3]) * units["C"]
                else:
                    raise ValueError(f"{path}: unparsed capacitance line: {line}")
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    raise ValueError(f"{path}: unparsed resistance line: {line}")
                net[3] += float(fields[3]) * units["R"]
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return nets


def percent(value, reference):
    if reference == 0:
        return 0.0 if value == 0 else float("inf")
    return 100.0 * (value - reference) / reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="the flow's SPEF")
    parser.add_argument("reference", help="the SPEF to compare with (sign-off's)")
    parser.add_argument("--clock-pattern", default=r"^(clknet_|clk$|.*/clk_|.*clkbuf)",
                        help="regular expression for the clock nets, which are all listed")
    parser.add_argument("--sample", type=int, default=20, help="data nets sampled")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-pf", type=float, default=0.002, help="sampled data nets carry at least this")
    parser.add_argument("--max-diff-pct", type=float, default=None,
                        help="fail when any compared net's total capacitance or resistance differs by more")
    parser.add_argument("--rows", type=int, default=12, help="clock nets printed, largest first")
    arguments = parser.parse_args()

    try:
        flow = read_spef(arguments.flow)
        reference = read_spef(arguments.reference)
    except (OSError, ValueError) as error:
        print(f"spef_compare: {error}")
        return 1

    missing = sorted(set(reference) - set(flow))
    extra = sorted(set(flow) - set(reference))
    common = sorted(set(flow) & set(reference))
    clocks = [net for net in common if re.search(arguments.clock_pattern, net)]
    data = [net for net in common if net not in clocks and reference[net][0] >= arguments.min_pf]
    random.Random(arguments.seed).shuffle(data)
    data = sorted(data[:arguments.sample])

    def table(title, nets, rows):
        print(f"{title}: {len(nets)} nets")
        print(f"  {'net':40s} {'total fF':>17s} {'ground fF':>17s} {'coupling fF':>17s} {'R ohm':>17s}")
        for net in sorted(nets, key=lambda name: -reference[name][0])[:rows]:
            cells = []
            for index, scale in ((0, 1e3), (1, 1e3), (2, 1e3), (3, 1.0)):
                cells.append(f"{flow[net][index] * scale:8.2f}/{reference[net][index] * scale:8.2f}")
            print(f"  {net[:40]:40s} {' '.join(cells)}")
        for index, label in ((0, "total"), (1, "ground"), (2, "coupling"), (3, "resistance")):
            ours = sum(flow[net][index] for net in nets)
            theirs = sum(reference[net][index] for net in nets)
            print(f"  sum of {label}: {percent(ours, theirs):+.2f}% against the reference")

    print(f"nets: {len(flow)} in {arguments.flow}, {len(reference)} in {arguments.reference}, "
          f"{len(common)} in both, {len(missing)} only in the reference, {len(extra)} only in the flow's")
    table("clock nets", clocks, arguments.rows)
    table("sampled data nets", data, arguments.sample)

    worst = (0.0, "", "")
    for net in clocks + data:
        for index, label in ((0, "total capacitance"), (3, "resistance")):
            difference = abs(percent(flow[net][index], reference[net][index]))
            if difference > worst[0]:
                worst = (difference, net, label)
    print(f"largest difference: {worst[0]:.2f}% ({worst[2]} of {worst[1] or 'none'})")
    if not clocks:
        print("spef_compare: no clock net matched")
        return 1
    if missing:
        print(f"spef_compare: {len(missing)} nets only in the reference, such as {missing[0]}")
        return 1
    if arguments.max_diff_pct is not None and worst[0] > arguments.max_diff_pct:
        print(f"spef_compare: differs by more than {arguments.max_diff_pct}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
