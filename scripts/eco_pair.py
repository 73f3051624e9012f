#!/usr/bin/env python3
"""Copies of two synthesised netlists in which every register has a partner of the same name.

A register that only one netlist has gets a stand-in in the other, on the same clock and
with its input tied low, so that a register-by-register comparison can pair them all.
The stand-in's own input shows up as a difference, which the patch already knows of.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?\s*$")


def fail(message):
    print(f"eco_pair: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read(path):
    with open(path) as stream:
        lines = stream.readlines()
    cells = {}
    current = None
    for line in lines:
        match = CELL.match(line)
        if match:
            current = plain(match.group(2))
            cells[current] = {"master": match.group(1), "pins": {}}
            continue
        if current is not None:
            match = PIN.match(line)
            if match:
                cells[current]["pins"][match.group(1)] = match.group(2).strip()
            elif line.strip() == ");":
                current = None
    return lines, cells


def registers(cells):
    return {name: cell for name, cell in cells.items() if cell["master"].startswith("DFF")}


def gates(cells):
    return {name: cell for name, cell in cells.items() if cell["master"].startswith("ICG")}


def clock_source(cells, net):
    """The clock port or the clock gate that drives a register's clock net."""
    if net == "clk":
        return None
    for name, cell in gates(cells).items():
        if cell["pins"].get("GCLK") == net:
            return name
    fail(f"clock net {net} comes from neither clk nor a clock gate")


def stand_ins(own_cells, other_cells):
    """Stand-ins for the clock gates, then the registers, that only the other netlist has."""
    text = []
    gate_clocks = {}
    for index, (name, cell) in enumerate(sorted(gates(other_cells).items())):
        if name in own_cells:
            continue
        if cell["pins"].get("CLK") != "clk":
            fail(f"clock gate {name} is not clocked from clk")
        wire = f"eco_pair_gate_{index}"
        gate_clocks[name] = wire
        text.append(f"  wire {wire};\n")
        text.append(f"  {cell['master']} \\{name} (\n    .GCLK({wire}),\n    .CLK(clk),\n"
                    f"    .ENA(1'b0),\n    .SE(scan_en)\n  );\n")
    own = registers(own_cells)
    for index, (name, cell) in enumerate(sorted(registers(other_cells).items())):
        if name in own:
            continue
        gate = clock_source(other_cells, cell["pins"]["CLK"])
        if gate is None:
            clock = "clk"
        elif gate in own_cells:
            clock = own_cells[gate]["pins"]["GCLK"]
        else:
            clock = gate_clocks[gate]
        wire = f"eco_pair_{index}"
        text.append(f"  wire {wire};\n")
        text.append(f"  {cell['master']} \\{name} (\n    .QN({wire}),\n    .CLK({clock}),\n    .D(1'b0)\n  );\n")
    return text


def write(path, lines, extra):
    ends = [index for index, line in enumerate(lines) if line.strip() == "endmodule"]
    if len(ends) != 1:
        fail(f"expected one module, found {len(ends)} endmodule lines")
    with open(path, "w") as stream:
        stream.writelines(lines[:ends[0]] + extra + lines[ends[0]:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--frozen-out", required=True)
    parser.add_argument("--new-out", required=True)
    args = parser.parse_args()

    frozen_lines, frozen_cells = read(args.frozen)
    new_lines, new_cells = read(args.new)
    if not registers(frozen_cells) or not registers(new_cells):
        fail("a netlist without registers")
    frozen_extra = stand_ins(frozen_cells, new_cells)
    new_extra = stand_ins(new_cells, frozen_cells)
    write(args.frozen_out, frozen_lines, frozen_extra)
    write(args.new_out, new_lines, new_extra)
    print(f"eco_pair: {len(frozen_extra) // 2} stand-ins in the frozen netlist, {len(new_extra) // 2} in the new one")


if __name__ == "__main__":
    main()
