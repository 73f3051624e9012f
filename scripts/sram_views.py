#!/usr/bin/env python3
"""Write slow and fast timing views of the SRAM macros, scaled from their typical view.

The kit ships the macros' timing at the typical corner only. We measure how
much the kit's own gates and flops slow down from TT to SS and speed up from
TT to FF, and scale every timing table of each macro by that ratio. The
sign-off margin for a typical-only view (10%) is applied on top, in the
constraints, not here.

Usage: sram_views.py OUTPUT_FOLDER
"""

import gzip
import os
import re
import sys
from pathlib import Path

LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64"]
CORNERS = {"SS": ("0.63", "100"), "FF": ("0.77", "0")}

# Reference arcs: (library group, cell, related pin, output pin, table). Setup and hold
# tables of the flops are a few picoseconds and change sign between corners, so only
# delays give the ratio.
ARCS = [
    ("INVBUF", "INVx2_ASAP7_75t_R", "A", "Y", "cell_rise"),
    ("INVBUF", "INVx2_ASAP7_75t_R", "A", "Y", "cell_fall"),
    ("INVBUF", "BUFx4_ASAP7_75t_R", "A", "Y", "cell_rise"),
    ("INVBUF", "BUFx4_ASAP7_75t_R", "A", "Y", "cell_fall"),
    ("SIMPLE", "NAND2xp5_ASAP7_75t_R", "A", "Y", "cell_rise"),
    ("SIMPLE", "NAND2xp5_ASAP7_75t_R", "A", "Y", "cell_fall"),
    ("SIMPLE", "NOR2xp33_ASAP7_75t_R", "A", "Y", "cell_rise"),
    ("SIMPLE", "NOR2xp33_ASAP7_75t_R", "A", "Y", "cell_fall"),
    ("SEQ", "DFFHQNx1_ASAP7_75t_R", "CLK", "QN", "cell_rise"),
    ("SEQ", "DFFHQNx1_ASAP7_75t_R", "CLK", "QN", "cell_fall"),
]


def read_library(group, corner):
    matches = sorted(LIBRARY.glob(f"asap7sc7p5t_{group}_RVT_{corner}_nldm_*.lib*"))
    if not matches:
        raise SystemExit(f"no {group} library for corner {corner} in {LIBRARY}")
    opener = gzip.open if matches[0].suffix == ".gz" else open
    with opener(matches[0], "rt") as handle:
        return handle.read()


def block_at(text, start):
    """Text of the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:position + 1]
    raise ValueError("unbalanced braces")


def table_value(text, cell, related, pin, table):
    """Middle entry (row 2, column 2) of one timing table, for a fixed slew and load."""
    cell_match = re.search(rf"cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not cell_match:
        raise SystemExit(f"cell {cell} not found")
    cell_text = block_at(text, cell_match.end())
    pin_match = re.search(rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)", cell_text)
    if not pin_match:
        raise SystemExit(f"pin {pin} of {cell} not found")
    pin_text = block_at(cell_text, pin_match.end())
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_text):
        timing_text = block_at(pin_text, timing.end())
        if not re.search(rf"related_pin\s*:\s*\"?{related}\"?\s*;", timing_text):
            continue
        table_match = re.search(rf"\b{table}\s*\(", timing_text)
        if not table_match:
            continue
        values = re.search(r"values\s*\(((?:\s|\\|,|\"[^\"]*\")*)\)", block_at(timing_text, table_match.end()))
        rows = [[float(number) for number in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values[1])]
        return rows[2][2]
    raise SystemExit(f"no {table} arc from {related} to {pin} in {cell}")


def corner_ratios():
    ratios = {}
    typical = {group: read_library(group, "TT") for group in {arc[0] for arc in ARCS}}
    for corner in CORNERS:
        texts = {group: read_library(group, corner) for group in typical}
        measured = []
        for group, cell, related, pin, table in ARCS:
            base = table_value(typical[group], cell, related, pin, table)
            value = table_value(texts[group], cell, related, pin, table)
            if base <= 0 or value <= 0:
                raise SystemExit(f"{cell} {table}: delay not positive at {corner} or TT")
            measured.append(value / base)
        # Slowest ratio for the slow corner and fastest for the fast one, so both stay pessimistic.
        ratios[corner] = max(measured) if corner == "SS" else min(measured)
    return ratios


def scale_tables(text, ratio):
    """Scale every delay, transition and constraint table inside timing groups."""
    def scale_values(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?",
                         lambda number: f"{float(number[0]) * ratio:.4f}", match[2])
        return match[1] + numbers + match[3]

    output, position = [], 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)", text):
        if timing.start() < position:
            continue
        body = block_at(text, timing.end())
        start = text.index("{", timing.end())
        output.append(text[position:start])
        body = re.sub(r"(values\s*\()((?:\s|\\|,|\"[^\"]*\")*)(\))", scale_values, body)
        output.append(body)
        position = start + len(block_at(text, timing.end()))
    output.append(text[position:])
    return "".join(output)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: sram_views.py OUTPUT_FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    ratios = corner_ratios()
    for macro in MACROS:
        typical = (LIBRARY / f"{macro}.lib").read_text()
        for corner, (volts, degrees) in CORNERS.items():
            text = scale_tables(typical, ratios[corner])
            text = re.sub(r"nom_voltage\s*:\s*[\d.]+", f"nom_voltage : {volts}", text)
            text = re.sub(r"nom_temperature\s*:\s*[\d.]+", f"nom_temperature : {degrees}", text)
            text = re.sub(r"(voltage\s*:\s*)[\d.]+", rf"\g<1>{volts}", text)
            text = re.sub(r"(temperature\s*:\s*)[\d.]+", rf"\g<1>{degrees}", text)
            text = text.replace("tt_1.0_25.0", f"{corner.lower()}_{volts}_{degrees}")
            header = f"/* Generated by scripts/sram_views.py: typical view scaled by {ratios[corner]:.3f} for {corner}. */\n"
            (folder / f"{macro}_{corner}.lib").write_text(header + text)
    with open(folder / "ratios.txt", "w") as handle:
        for corner, ratio in ratios.items():
            handle.write(f"{corner} {ratio:.4f}\n")
    for corner, ratio in ratios.items():
        print(f"{corner}/TT delay ratio {ratio:.3f}")


if __name__ == "__main__":
    main()
