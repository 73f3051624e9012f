#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_order(path):
    return [line.split() for line in Path(path).read_text().splitlines() if line.strip()]


def member(order, place):
    chain, position = place.split(":")
    for fields in order:
        if fields[0] == chain and fields[1] == position:
            return fields[2].replace("\\", "")
    sys.exit(f"no flop at chain {chain} position {position}")


# The span of one instance in the netlist, from its name to the closing ');'.
def instance_span(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not match:
        sys.exit(f"no instance {name} in the netlist")
    return match.start(1), match.end(1)


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no SI pin")
    return start + match.start(1), start + match.end(1)


# NETLIST FAULTS
def swap_scan_inputs(args):
    order = read_order(args.order)
    text = Path(args.netlist).read_text()
    spans = sorted((scan_input(text, member(order, place)) for place in args.places), reverse=True)
    nets = [text[start:end] for start, end in sorted(spans)]
    if nets[0] == nets[1]:
        sys.exit("both flops have the same SI net")
    for (start, end), net in zip(spans, nets):
        text = text[:start] + net + text[end:]
    Path(args.out).write_text(text)
    print(f"SI nets {nets[0]} and {nets[1]} swapped")


# The SI pin goes to a net that nothing drives.
def float_scan_input(args):
    order = read_order(args.order)
    text = Path(args.netlist).read_text()
    start, end = scan_input(text, member(order, args.place))
    text = text[:start] + "scan_floating" + text[end:]
    text = re.sub(r"^(\s*wire\s)", r" wire scan_floating;\n\1", text, count=1, flags=re.MULTILINE)
    Path(args.out).write_text(text)
    print(f"SI of {member(order, args.place)} left floating")


# ORDER FILE FAULTS
# The last flop of one chain is listed at the end of another, so both lengths are wrong.
def move_last_flop(args):
    order = read_order(args.order)
    moved = [fields for fields in order if fields[0] == args.source][-1]
    order.remove(moved)
    position = sum(1 for fields in order if fields[0] == args.target)
    last = max(index for index, fields in enumerate(order) if fields[0] == args.target)
    order.insert(last + 1, [args.target, str(position), moved[2]])
    Path(args.out).write_text("".join(" ".join(fields) + "\n" for fields in order))
    print(f"{moved[2]} moved from chain {args.source} to chain {args.target}")


def drop_chain(args):
    order = [fields for fields in read_order(args.order) if fields[0] != args.chain]
    Path(args.out).write_text("".join(" ".join(fields) + "\n" for fields in order))
    print(f"chain {args.chain} dropped")


def garble_line(args):
    lines = Path(args.order).read_text().splitlines(keepends=True)
    lines[args.line - 1] = lines[args.line - 1].replace(" ", " position ", 1)
    Path(args.out).write_text("".join(lines))
    print(f"line {args.line} garbled")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("swap-si")
    command.add_argument("--netlist", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("places", nargs=2, metavar="CHAIN:POSITION")
    command.set_defaults(run=swap_scan_inputs)

    command = commands.add_parser("float-si")
    command.add_argument("--netlist", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("place", metavar="CHAIN:POSITION")
    command.set_defaults(run=float_scan_input)

    command = commands.add_parser("move-flop")
    command.add_argument("--order", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("source")
    command.add_argument("target")
    command.set_defaults(run=move_last_flop)

    command = commands.add_parser("drop-chain")
    command.add_argument("--order", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("chain")
    command.set_defaults(run=drop_chain)

    command = commands.add_parser("garble")
    command.add_argument("--order", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("line", type=int)
    command.set_defaults(run=garble_line)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
