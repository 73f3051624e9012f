#!/usr/bin/env python3

import argparse
import collections
import csv
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "workload_ns")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("sequential", "combinational", "clock", "macro")
TOLERANCE = 0.01
SYMBOL_CYCLES = 37946

# A path is dot-separated names, each an identifier with optional indices, as the
# command writes them once the netlist's escapes are taken off.
SEGMENT = r"[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\][A-Za-z0-9_$]*)*"
PATH = re.compile(rf"^{SEGMENT}(?:\.{SEGMENT})*$")
FILLER_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
OWN_RUN = re.compile(r"^each (\S+) counts with the ([0-9.]+) mW of its own run$")
ENABLE_PIN_NAMES = ("ce_in", "ren_in", "wen_in", "ENA")

# CELLS ADDED BY THE FLOW
# The tree builder names its buffers clkbuf*, clkload* or CTS*, the port clock buffer of
# flow/scripts/port_clock.tcl is port_clock*, the buffers that flow/scripts/clock_repair.tcl
# puts ahead of late clock gates are clock_delay*, and the ECO stage's leaf buffers are
# eco_clkbuf*. Repair names its buffers after the step that added them. Scan port buffers
# come from the scan stitch.
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|CTS|port_clock|clock_delay|eco_clkbuf)")
REPAIR = re.compile(r"^(rebuffer|split|clone|load_slew|wire|max_length|input|output|port_buffer)\d+$")
HOLD = re.compile(r"^hold\d+$")
SCAN_PORT = re.compile(r"^scan_(input|output)\d+$")
# Gates that synthesis left without a hierarchical name, gates that timing repair rebuilt
# (remap*) and the ECO's own gates (eco_cell*) belong to no path; they take the unit that
# their fan-out leads to.
FLAT = re.compile(r"^(_\d+_(?:_\d+)?|remap\d+|eco_cell_\d+)$")

# UNITS
# Each level's rules in order, first match wins: (unit, pattern, attribution unit). A macro
# is its own row, but logic whose fan-out ends at it goes to its owner's row.
UNITS = {
    "lane": [
        ("detector", r"^u_(input|output)\.u_detector\.|^u_output\.u_detector_gate\.", None),
        ("input", r"^u_input\.", None),
        ("buffer macros", r"^u_buffer\..*\.u_macro$", "buffer and mouth"),
        ("buffer and mouth", r"^u_buffer\.", None),
        ("row builder", r"^u_rows\.", None),
        ("queue macro", r"^u_queue\..*\.u_macro$", "queue"),
        ("queue", r"^u_queue\.", None),
        ("taps", r"^u_taps\.", None),
        ("convolver and MACs", r"^u_output\.u_convolver\.", None),
        ("output", r"^u_output\.", None),
        ("scan and reset", r"^reset_n_q\$", None),
    ],
    "estimator": [
        ("intake", r"^u_intake\.", None),
        ("accumulators", r"^u_accum\.", None),
        ("inverse square root", r"^u_solver\.u_rsqrt\.", None),
        ("solver", r"^u_solver\.", None),
        ("lambda table", r"^u_lambda\.", None),
        ("kernel out", r"^u_kernel_out\.", None),
        ("store macros", r"^u_store_(re|im)\.u_macro$", "store wrappers"),
        ("store wrappers", r"^u_store_(re|im)\.", None),
        ("scan and reset", r"^rst_n_q\$", None),
    ],
    "top": [
        ("partition u_lane0", r"^u_lane0$", ""),
        ("partition u_lane1", r"^u_lane1$", ""),
        ("partition u_lane2", r"^u_lane2$", ""),
        ("partition u_lane3", r"^u_lane3$", ""),
        ("partition u_estimator", r"^u_estimator$", ""),
        ("row stations", r"^u_row_station\d\.", None),
        ("kernel stations", r"^u_kernel_station\d?\.", None),
        ("sequencer", r"^u_sequencer\.", None),
        ("configuration", r"^u_config\.", None),
        ("status and outputs", r"^u_status\.", None),
        ("scan and reset", r"^(u_reset\.|chain_in\[|chain_out_q\[)", None),
    ],
}

# BUSY SIGNALS
# A unit is busy in the cycles that these pins are high (a leading ! takes the low cycles
# of an inverted register output), summed over the pins.
BUSY = {
    "lane": [
        ("input", "accept (element stage gate)", ["u_input.u_element_gate.u_cell.ENA"]),
        ("detector", "accept and feed_valid[0] (both detectors' gates)",
         ["u_input.u_element_gate.u_cell.ENA", "u_output.u_detector_gate.u_cell.ENA"]),
        ("buffer and mouth", "load (mouth gate)", ["u_buffer.u_mouth_gate.u_cell.ENA"]),
        ("row builder", "element_valid (stage gate)", ["u_rows.u_stage_gate.u_cell.ENA"]),
        ("queue", "a read or an end handshake (data gate)", ["u_queue.u_data_gate.u_cell.ENA"]),
        ("taps", "tap_write of either half (tap gates)",
         ["u_taps.g_half[0].u_gate.u_cell.ENA", "u_taps.g_half[1].u_gate.u_cell.ENA"]),
        ("convolver and MACs", "shift (window gate)", ["u_output.u_convolver.u_window_gate.u_cell.ENA"]),
        ("output", "select, one feed bin issued (feed gate)", ["u_output.u_feed_gate.u_cell.ENA"]),
    ],
    "estimator": [
        ("intake", "row_take_q of the four links (head gates)",
         [f"u_intake.g_head[{link}].u_gate.u_cell.ENA" for link in range(4)]),
        ("accumulators", "a pass or its pipeline running (accumulator gate)", ["u_accum.u_gate.u_cell.ENA"]),
        ("solver", "phase not idle (solver gate)", ["u_solver.u_gate.u_cell.ENA"]),
        ("lambda table", "valid_q, a lambda written", ["!u_lambda.valid_q$_SDFF_PP0_.QN"]),
        ("kernel out", "kernel_valid, a kernel sent", ["!u_kernel_out.kernel_valid$_SDFF_PP0_.QN"]),
    ],
    "top": [
        ("row stations", "take, summed over the four stations",
         [f"u_row_station{lane}.u_clock_gate.u_cell.ENA" for lane in range(4)]),
        ("kernel stations", "in_valid, summed over the five stations",
         ["u_kernel_station.u_clock_gate.u_cell.ENA"]
         + [f"u_kernel_station{lane}.u_clock_gate.u_cell.ENA" for lane in range(4)]),
        ("sequencer", "lane_valid[0], a bin sent to lane 0", ["!u_sequencer.lane_valid[0]$_SDFF_PP0_.QN"]),
        ("configuration", "tag_open (commit gate)", ["u_config.u_commit_gate.u_cell.ENA"]),
        ("status and outputs", "out_valid[0]", ["!u_status.out_valid[0]$_SDFF_PP0_.QN"]),
    ],
}
NOT_BUSY = {
    "estimator": [("inverse square root", "its state is two bits, whose joint duty no pin gives")],
}


class PowerError(Exception):
    pass


# RUN FILES
def need(path):
    if not path.is_file():
        raise PowerError(f"missing {path}")
    return path


def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise PowerError(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise PowerError(f"{path} has no {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return report, figures, notes


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header[:len(COLUMNS)]) != COLUMNS:
            raise PowerError(f"{path}: expected the columns {', '.join(COLUMNS)}, found {header}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise PowerError(f"{path} line {number}: {len(fields)} columns, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            if not PATH.match(name):
                raise PowerError(f"{path} line {number}: can't parse the instance path {name!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise PowerError(f"{path} line {number}: a power that is not a number")
            rows.append({"name": name, "cell": cell, "internal": values[0], "switching": values[1],
                         "leakage": values[2], "total": values[3]})
    if not rows:
        raise PowerError(f"{path} lists no instance")
    return rows


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            # The loop that applies the table closes the file.
            if line.startswith("foreach "):
                break
            if not line.strip():
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise PowerError(f"{path} line {number}: can't parse {line[:80]!r}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise PowerError(f"{path} line {number}: can't parse {line[:80]!r}")
            activity[TCL_ESCAPE.sub(r"\1", match.group(1))] = (rate, duty)
        else:
            raise PowerError(f"{path} has no loop that applies the activity")
    if not activity:
        raise PowerError(f"{path} holds no activity")
    return activity


def read_cycles(folder):
    path = need(folder / "activity" / "run.log")
    found = set()
    for line in path.read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[:2] == ["SIGNOFF", "clock"]:
            try:
                found.add((float(fields[3]), int(fields[4])))
            except ValueError:
                raise PowerError(f"{path}: can't parse {line!r}")
    if len(found) != 1:
        raise PowerError(f"{path}: expected one workload clock line, found {len(found)}")
    return found.pop()


def read_library_list(folder):
    path = need(folder / "power" / "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), re.M)
    if not match:
        raise PowerError(f"{path} names no libraries")
    return [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]


def read_stated(config, root):
    stated = {}
    seen = set()

    def visit(path):
        if path in seen:
            return
        seen.add(path)
        try:
            data = tomllib.loads(need(path).read_text())
        except tomllib.TOMLDecodeError as error:
            raise PowerError(f"{path}: {error}")
        for name, value in data.get("power", {}).get("macro_mw", {}).items():
            stated[name] = float(value)
        included = data.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            visit(root / name)

    visit(config)
    return stated


# LIBERTY
GROUP = re.compile(r"^(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def scan_library(path, cells):
    """Kind and pin directions of each cell, without reading tables."""
    stack = []
    cell = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith(("/*", "*", "//")):
                continue
            group = GROUP.match(text)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"kind": "combinational", "pins": {}, "gate": {}})
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = name
                elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                    if cell["kind"] != "gate":
                        cell["kind"] = "sequential"
                text = text[group.end():].strip()
            attribute = ATTRIBUTE.match(text)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["kind"] = "gate"
                elif key == "direction" and pin is not None and len(stack) == 3:
                    cell["pins"][pin] = value
                elif key.startswith("clock_gate_") and value == "true" and pin is not None:
                    cell["gate"][key] = pin
            stack.extend("?" * text.count("{"))
            for _ in range(text.count("}")):
                if not stack:
                    raise PowerError(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed == "cell":
                    cell = None
                elif closed in ("pin", "bus") and len(stack) == 2:
                    pin = None
    if stack:
        raise PowerError(f"{path}: unbalanced braces")


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_library(path):
    """The whole group tree, for the small macro files."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*([^;\n]*);?|(\})|(\{)")
    for match in token.finditer(text):
        if match.group(7):
            group = Group("", "")
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(6):
            if len(stack) == 1:
                raise PowerError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group(1):
            arguments = match.group(2).strip().strip('"')
            if match.group(3) == "{":
                group = Group(match.group(1), arguments)
                stack[-1].children.append(group)
                stack.append(group)
            else:
                stack[-1].attributes[match.group(1)] = arguments
        elif match.group(4):
            stack[-1].attributes[match.group(4)] = match.group(5).strip().strip('"')
    if len(stack) != 1:
        raise PowerError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise PowerError(f"{path}: expected one library group")
    return libraries[0]


UNIT_PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit_value(text, suffix, path):
    match = re.match(rf"^\s*([0-9.]+)\s*([fpnum]?){suffix}\s*$", text, re.I)
    if not match:
        raise PowerError(f"{path}: can't read the unit {text!r}")
    return float(match.group(1)) * UNIT_PREFIX[match.group(2).lower()]


def flat_value(table, path, where):
    values = [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?",
                                                   table.attributes.get("values", ""))]
    if not values:
        raise PowerError(f"{path}: {where} has no values")
    # The slew at the pin is not known here, so only a table that ignores it can be read.
    if max(values) - min(values) > 1e-9 * max(1.0, abs(max(values))):
        raise PowerError(f"{path}: {where} depends on slew")
    return values[0]


def read_macro(path):
    library = parse_library(path)
    capacitance = library.attributes.get("capacitive_load_unit", "")
    parts = [part.strip() for part in capacitance.split(",")]
    if len(parts) != 2:
        raise PowerError(f"{path}: can't read capacitive_load_unit")
    farads = float(parts[0]) * {"ff": 1e-15, "pf": 1e-12}.get(parts[1].lower(), 0.0)
    if farads == 0.0:
        raise PowerError(f"{path}: can't read capacitive_load_unit {capacitance!r}")
    volts = unit_value(library.attributes.get("voltage_unit", ""), "V", path)
    watts = unit_value(library.attributes.get("leakage_power_unit", "1pW"), "W", path)
    joules = farads * volts * volts
    widths = {}
    for bus_type in library.find("type"):
        low = int(bus_type.attributes.get("bit_to", 0))
        high = int(bus_type.attributes.get("bit_from", 0))
        widths[bus_type.name] = range(min(low, high), max(low, high) + 1)

    macros = {}
    for cell in library.find("cell"):
        pins = []
        for group in cell.find("pin") + cell.find("bus"):
            if group.kind == "bus":
                bus_type = group.attributes.get("bus_type", "")
                if bus_type not in widths:
                    raise PowerError(f"{path}: bus {group.name} has an unknown type {bus_type!r}")
                bits = [f"{group.name}[{index}]" for index in widths[bus_type]]
            else:
                bits = [group.name]
            energies = []
            for power in group.find("internal_power"):
                where = f"{cell.name}/{group.name}"
                rise = sum(flat_value(table, path, where) for table in power.find("rise_power"))
                fall = sum(flat_value(table, path, where) for table in power.find("fall_power"))
                energies.append((power.attributes.get("when", ""), (rise + fall) * joules))
            pins.append({"name": group.name, "bits": bits, "bus": group.kind == "bus",
                         "direction": group.attributes.get("direction", ""),
                         "clock": group.attributes.get("clock", "") == "true",
                         "energies": energies})
        leakage = float(cell.attributes.get("cell_leakage_power", 0.0)) * watts
        macros[cell.name] = {"pins": pins, "leakage": leakage}
    return macros


def when_probability(condition, instance, activity, where):
    if not condition:
        return 1.0
    bare = condition.replace(" ", "")
    match = re.fullmatch(r"\(*(!?)\(*(\w+)\)*", bare)
    if not match:
        raise PowerError(f"{where}: can't evaluate the condition {condition!r}")
    duty = pin_activity(activity, f"{instance}.{match.group(2)}")[1]
    return 1.0 - duty if match.group(1) else duty


def pin_activity(activity, name):
    if name not in activity:
        raise PowerError(f"no activity for {name}")
    return activity[name]


# NETLIST
NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def read_netlist(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [(match.lastindex, match.group(match.lastindex)) for match in NETLIST_TOKEN.finditer(text)]
    position = 0
    ranges = {}
    instances = []
    modules = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise PowerError(f"{path}: ends early")
        kind, value = tokens[position]
        if expected is not None and value != expected:
            raise PowerError(f"{path}: expected {expected!r} at {value!r}")
        position += 1
        return kind, value

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def skip_statement():
        while take()[1] != ";":
            pass

    def vector():
        if peek() != "[":
            return None
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return high, low

    def bits(name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression():
        kind, value = take()
        if value == "{":
            result = expression()
            while peek() == ",":
                take(",")
                result += expression()
            take("}")
            return result
        if kind == 3:
            return [None]
        if kind not in (1, 2):
            raise PowerError(f"{path}: can't read a connection at {value!r}")
        if peek() == "[":
            take("[")
            high = int(take()[1])
            if peek() == ":":
                take(":")
                low = int(take()[1])
                take("]")
                return bits(value, (high, low))
            take("]")
            return [f"{value}[{high}]"]
        return bits(value, ranges.get(value))

    while position < len(tokens):
        kind, value = take()
        if value == "module":
            modules += 1
            if modules > 1:
                raise PowerError(f"{path}: expected one flat module")
            skip_statement()
        elif value in ("input", "output", "inout"):
            bounds = vector()
            while True:
                ranges[take()[1]] = bounds
                if take()[1] == ";":
                    break
        elif value == "wire":
            bounds = vector()
            while True:
                ranges[take()[1]] = bounds
                if take()[1] == ";":
                    break
        elif value == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise PowerError(f"{path}: an assign of unequal widths")
            instances.append({"name": None, "cell": "assign", "pins": [("Y", left), ("A", right)]})
        elif value == "endmodule":
            continue
        elif kind in (1, 2):
            name = take()[1]
            take("(")
            pins = []
            while peek() != ")":
                take(".")
                pin = take()[1]
                take("(")
                nets = [] if peek() == ")" else expression()
                take(")")
                pins.append((pin, nets))
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            instances.append({"name": name, "cell": value, "pins": pins})
        else:
            raise PowerError(f"{path}: unexpected {value!r}")
    if modules != 1:
        raise PowerError(f"{path}: expected one flat module")
    return instances


def pin_direction(cell, pin, cells, macros):
    if cell == "assign":
        return "output" if pin == "Y" else "input"
    if cell in macros:
        for entry in macros[cell]["pins"]:
            if entry["name"] == pin:
                return entry["direction"]
    elif cell in cells and pin in cells[cell]["pins"]:
        return cells[cell]["pins"][pin]
    raise PowerError(f"no direction for pin {pin} of {cell}")


def attribute_flat(level_units, instances, cells, macros, owner):
    """Unit of each flat gate: the majority, branch by branch, of the units where its fan-out
    ends, or where its fan-in starts when its fan-out ends only at ports or partitions."""
    drivers = {}
    sinks = collections.defaultdict(list)
    outputs = []
    inputs = []
    for index, instance in enumerate(instances):
        out_nets, in_nets = [], []
        for pin, nets in instance["pins"]:
            direction = pin_direction(instance["cell"], pin, cells, macros)
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    drivers[net] = index
                    out_nets.append(net)
                elif direction == "input":
                    sinks[net].append(index)
                    in_nets.append(net)
        outputs.append(out_nets)
        inputs.append(in_nets)

    roles = []
    for instance in instances:
        name = instance["name"]
        if name is None or FLAT.match(name) or REPAIR.match(name) or HOLD.match(name):
            roles.append(("through", None))
        elif name in owner:
            roles.append(("end", owner[name]))
        else:
            roles.append(("stop", None))

    def neighbours(index, forward):
        if forward:
            return [sink for net in outputs[index] for sink in sinks.get(net, [])]
        return [drivers[net] for net in inputs[index] if net in drivers]

    def spread(forward):
        share_of = {}
        state = {}
        for start in range(len(instances)):
            if start in state or roles[start][0] != "through":
                continue
            stack = [start]
            while stack:
                index = stack[-1]
                if index not in state:
                    state[index] = "open"
                    stack.extend(neighbour for neighbour in neighbours(index, forward)
                                 if roles[neighbour][0] == "through" and neighbour not in state)
                    continue
                stack.pop()
                if state[index] == "done":
                    continue
                share = collections.Counter()
                branches = 0
                for neighbour in neighbours(index, forward):
                    kind, unit = roles[neighbour]
                    if kind == "end":
                        share[unit] += 1.0
                        branches += 1
                    elif kind == "through" and share_of.get(neighbour):
                        share.update(share_of[neighbour])
                        branches += 1
                share_of[index] = {unit: value / branches for unit, value in share.items()} if branches else {}
                state[index] = "done"
        return share_of

    forward = spread(True)
    backward = spread(False)
    order = list(dict.fromkeys(unit for unit, _, _ in level_units))
    result = {}
    for index, instance in enumerate(instances):
        name = instance["name"]
        if name is None or not FLAT.match(name):
            continue
        share = forward.get(index) or backward.get(index)
        if share:
            result[name] = max(share, key=lambda unit: (share[unit], -order.index(unit) if unit in order else 0))
    return result


# TABLES
def rst_table(title, header, rows):
    def quoted(cells):
        return ", ".join('"' + str(cell).replace('"', '""') + '"' for cell in cells)

    lines = [f".. csv-table:: {title}", f"   :header: {quoted(header)}", ""]
    lines.extend(f"   {quoted(row)}" for row in rows)
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def cycles_text(value):
    return f"{value:,.0f}"


def share_text(value):
    return f"{value * 100:.1f}%"


def close_enough(found, expected, floor=1e-9):
    return abs(found - expected) <= TOLERANCE * max(abs(expected), floor)


class Level:
    def __init__(self, folder, level, config, root, symbol_cycles):
        self.folder, self.level, self.symbol_cycles = folder, level, symbol_cycles
        self.report, self.figures, self.notes = read_report(folder)
        self.rows = read_instances(folder)
        self.activity = read_activity(folder)
        self.period_ns, self.cycles = read_cycles(folder)
        workload = self.figures["workload_ns"]
        if not close_enough(self.cycles * self.period_ns, workload):
            raise PowerError(f"{self.cycles} cycles of {self.period_ns} ns do not make the workload's {workload} ns")
        self.stated_mw = read_stated(config, root)
        for note in self.notes:
            match = OWN_RUN.match(note)
            if match:
                self.stated_mw[match.group(1)] = float(match.group(2))

        self.cells = {}
        self.macros = {}
        # The power script names the macro Liberty files by the path of the run that wrote
        # them, so the copies in this folder are read, which also serves a moved folder.
        for library in read_library_list(folder):
            if re.fullmatch(r"macro\d+\.lib", library.name):
                self.macros.update(read_macro(need(folder / "power" / library.name)))
            else:
                scan_library(need(library), self.cells)

        self.classify()
        self.assign_units()

    # CLASSES
    def cell_class(self, row):
        cell = row["cell"]
        if cell in self.macros:
            return "macro"
        if FILLER_CELL.match(cell):
            return "filler/tap"
        if cell not in self.cells:
            raise PowerError(f"{row['name']}: cell {cell} is in no library of the run")
        kind = self.cells[cell]["kind"]
        if kind == "gate" or CLOCK_TREE.match(row["name"]):
            return "clock"
        return kind

    def classify(self):
        for row in self.rows:
            row["class"] = self.cell_class(row)
        totals = collections.Counter()
        for row in self.rows:
            totals[row["class"]] += row["total"]
        for name in ("sequential", "combinational", "clock"):
            expected = self.figures[f"{name}_power_mw"] * 1e-3
            if not close_enough(totals[name], expected, 1e-6):
                raise PowerError(f"{name} cells add up to {totals[name] * 1e3:.4f} mW, "
                                 f"the command's figure is {expected * 1e3:.4f} mW")

    # UNITS
    def assign_units(self):
        rules = [(unit, re.compile(pattern), attribution) for unit, pattern, attribution in UNITS[self.level]]
        owner = {}
        pending = []
        for row in self.rows:
            name = row["name"]
            if row["class"] == "filler/tap":
                row["unit"] = "filler and tap"
            elif CLOCK_TREE.match(name):
                row["unit"] = "clock tree"
            elif SCAN_PORT.match(name):
                row["unit"] = "scan and reset"
            elif HOLD.match(name):
                row["unit"] = "hold cells" if self.level == "top" else "repair"
            elif REPAIR.match(name):
                row["unit"] = "repair"
            else:
                row["unit"] = None
                for unit, pattern, attribution in rules:
                    if pattern.search(name):
                        row["unit"] = unit
                        if attribution != "":
                            owner[name] = attribution or unit
                        break
                if row["unit"] is None:
                    if FLAT.match(name):
                        pending.append(row)
                    row["unit"] = "other"
        self.attributed = 0
        if pending:
            instances = read_netlist(self.folder / "layout" / "final.v")
            known = {row["name"] for row in self.rows}
            missing = [instance["name"] for instance in instances
                       if instance["name"] is not None and instance["name"] not in known]
            if missing:
                raise PowerError(f"the netlist has {len(missing)} instances that instances.tsv lacks, "
                                 f"such as {missing[0]}")
            units = attribute_flat(UNITS[self.level], instances, self.cells, self.macros, owner)
            for row in pending:
                if row["name"] in units:
                    row["unit"] = units[row["name"]]
                    row["attributed"] = True
                    self.attributed += 1

    def summary(self, label):
        macros = sum(row["total"] for row in self.rows if row["class"] == "macro")
        stated = sum(self.stated_mw.get(row["cell"], 0.0) for row in self.rows if row["class"] == "macro")
        cells = sum(row["total"] for row in self.rows if row["class"] in ("sequential", "combinational", "clock"))
        return (f"{label}: power_mw {self.figures['power_mw']:.3f}, macros {macros * 1e3:.3f} "
                f"and stated {stated:.3f}, cells {cells * 1e3:.3f}")

    # TABLE A
    def figures_table(self):
        return [[name, f"{self.figures[name]:,.3f}"] for name in FIGURES]

    # TABLE B
    def unit_table(self):
        order = ([unit for unit, _, _ in UNITS[self.level]]
                 + ["scan and reset", "clock tree", "hold cells", "repair", "filler and tap", "other"])
        order = list(dict.fromkeys(order))
        groups = collections.OrderedDict((unit, {"cells": 0, "attributed": 0, "stated": 0.0,
                                                 **{name: 0.0 for name in CLASSES}}) for unit in order)
        for row in self.rows:
            group = groups.setdefault(row["unit"], {"cells": 0, "attributed": 0, "stated": 0.0,
                                                    **{name: 0.0 for name in CLASSES}})
            group["cells"] += 1
            group["attributed"] += 1 if row.get("attributed") else 0
            if row["class"] in CLASSES:
                group[row["class"]] += row["total"]
            if row["class"] == "macro":
                group["stated"] += self.stated_mw.get(row["cell"], 0.0) * 1e-3
        power = self.figures["power_mw"] * 1e-3
        table = []
        total = collections.Counter()
        for unit, group in groups.items():
            if group["cells"] == 0:
                continue
            whole = sum(group[name] for name in CLASSES) + group["stated"]
            for key in ("cells", "attributed", "stated", *CLASSES):
                total[key] += group[key]
            total["whole"] += whole
            table.append([unit, f"{group['cells']:,}", f"{group['attributed']:,}",
                          *[milliwatts(group[name]) for name in CLASSES],
                          milliwatts(group["stated"]), milliwatts(whole), share_text(whole / power)])
        table.append(["total", f"{total['cells']:,}", f"{total['attributed']:,}",
                      *[milliwatts(total[name]) for name in CLASSES],
                      milliwatts(total["stated"]), milliwatts(total["whole"]), share_text(total["whole"] / power)])
        if not close_enough(total["whole"], power):
            raise PowerError(f"the units add up to {total['whole'] * 1e3:.3f} mW, the command's power is "
                             f"{power * 1e3:.3f} mW")
        return table

    # TABLE C
    def macro_parts(self, row):
        macro = self.macros[row["cell"]]
        clocks = collections.Counter()
        other = bus = 0.0
        for pin in macro["pins"]:
            for bit in pin["bits"]:
                name = f"{row['name']}.{bit}"
                for condition, energy in pin["energies"]:
                    rate = pin_activity(self.activity, name)[0]
                    power = energy * rate / 2 * when_probability(condition, row["name"], self.activity, name)
                    # The command charges a bus's internal power to no bit, so it is shown
                    # beside the total and left out of it.
                    if pin["bus"]:
                        bus += power
                    elif pin["clock"]:
                        clocks[pin["name"]] += power
                    else:
                        other += power
        clock = sum(clocks.values())
        leakage = macro["leakage"]
        parts = clock + other + leakage + row["switching"]
        if not close_enough(parts, row["total"], 1e-9):
            raise PowerError(f"{row['name']}: clock pins {clock * 1e3:.4f}, other pins {other * 1e3:.4f}, "
                             f"leakage {leakage * 1e3:.4f} and outputs {row['switching'] * 1e3:.4f} mW "
                             f"make {parts * 1e3:.4f} mW, instances.tsv has {row['total'] * 1e3:.4f} mW")
        stated = self.stated_mw.get(row["cell"], 0.0) * 1e-3
        return {"clocks": clocks, "clock": clock, "other": other, "leakage": leakage,
                "switching": row["switching"], "stated": stated, "total": row["total"] + stated, "bus": bus}

    def macro_table(self):
        table = []
        total = collections.Counter()
        for row in self.rows:
            if row["class"] != "macro":
                continue
            parts = self.macro_parts(row)
            for key in ("clock", "other", "leakage", "switching", "stated", "total", "bus"):
                total[key] += parts[key]
            table.append([row["name"], row["cell"],
                          *[milliwatts(parts[key]) for key in ("clock", "other", "leakage", "switching", "stated",
                                                                "total", "bus")]])
        expected = self.figures["macro_power_mw"] * 1e-3
        if not close_enough(total["total"], expected, 1e-6):
            raise PowerError(f"the macros add up to {total['total'] * 1e3:.3f} mW with their stated power, "
                             f"the command's macro_power_mw is {expected * 1e3:.3f} mW")
        table.append(["total", "", *[milliwatts(total[key]) for key in ("clock", "other", "leakage", "switching",
                                                                         "stated", "total", "bus")]])
        return table

    # TABLE D
    def edges(self, name):
        rate = pin_activity(self.activity, name)[0]
        return rate * self.figures["workload_ns"] * 1e-9 / 2

    def enabled(self, name):
        return pin_activity(self.activity, name)[1] * self.cycles

    # A clock pin's edges in cycles that its own enable leaves low still cost their energy.
    # With two enables, rclk goes with ren_in and wclk with wen_in.
    def idle_clock(self, row, parts, clocks, enables):
        idle = 0.0
        for clock in clocks:
            paired = enables if len(enables) == 1 else [pin for pin in enables if pin[0] == clock[0]]
            if len(paired) != 1:
                raise PowerError(f"{row['name']}: can't pair clock pin {clock} with one of {', '.join(enables)}")
            duty = pin_activity(self.activity, f"{row['name']}.{paired[0]}")[1]
            idle += parts["clocks"][clock] * (1.0 - duty)
        return idle

    def gate_table(self):
        table = []
        idle_total = 0.0
        for row in self.rows:
            instance = row["name"]
            idle = None
            if row["class"] == "macro":
                pins = self.macros[row["cell"]]["pins"]
                clocks = [pin["name"] for pin in pins if pin["clock"]]
                enables = [pin["name"] for pin in pins if pin["name"] in ENABLE_PIN_NAMES]
                gated = None
                if clocks and enables:
                    idle = self.idle_clock(row, self.macro_parts(row), clocks, enables)
                    idle_total += idle
            elif self.cells.get(row["cell"], {}).get("kind") == "gate":
                gate = self.cells[row["cell"]]["gate"]
                if not {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"} <= gate.keys():
                    raise PowerError(f"{row['cell']}: the library marks no clock, enable and output pin")
                clocks = [gate["clock_gate_clock_pin"]]
                enables = [gate["clock_gate_enable_pin"]]
                gated = self.edges(f"{instance}.{gate['clock_gate_out_pin']}")
            else:
                continue
            if not clocks or not enables:
                continue
            clocked = [self.edges(f"{instance}.{pin}") for pin in clocks]
            on = [self.enabled(f"{instance}.{pin}") for pin in enables]
            table.append([instance, row["unit"], ", ".join(clocks), ", ".join(cycles_text(value) for value in clocked),
                          ", ".join(enables), ", ".join(cycles_text(value) for value in on),
                          share_text(max(on) / max(clocked)) if max(clocked) else "no edge",
                          "" if gated is None else cycles_text(gated),
                          "" if idle is None else milliwatts(idle)])
        if idle_total:
            table.append(["macros, total", "", "", "", "", "", "", "", milliwatts(idle_total)])
        return table

    def busy_table(self):
        table = []
        for unit, signal, pins in BUSY[self.level]:
            cycles = 0.0
            for pin in pins:
                rate, duty = pin_activity(self.activity, pin.lstrip("!"))
                cycles += (1.0 - duty if pin.startswith("!") else duty) * self.cycles
            per_symbol = cycles * self.symbol_cycles / self.cycles
            table.append([unit, signal, cycles_text(cycles), cycles_text(per_symbol),
                          share_text(per_symbol / self.symbol_cycles)])
        for unit, reason in NOT_BUSY.get(self.level, []):
            table.append([unit, f"not measured: {reason}", "", "", ""])
        return table


def main():
    parser = argparse.ArgumentParser(description="Where a sign-off run's power goes, from the command's own power files.")
    parser.add_argument("folder", help="a sign-off output folder (--out of a run, or build/signoff/NAME)")
    parser.add_argument("level", choices=sorted(UNITS), help="which level's units to use")
    parser.add_argument("--config", help="the run's sign-off configuration (default: signoff/NAME.toml under --root)")
    parser.add_argument("--root", default=".", help="the project root, for the configuration and its includes")
    parser.add_argument("--csv", help="also write every table to this CSV file")
    parser.add_argument("--symbol-cycles", type=int, default=SYMBOL_CYCLES)
    parser.add_argument("--run", help="the run's name, for the tables' titles")
    args = parser.parse_args()

    folder = Path(args.folder)
    root = Path(args.root)
    try:
        report, _, _ = read_report(folder)
        config = Path(args.config) if args.config else root / "signoff" / f"{report.get('name')}.toml"
        level = Level(folder, args.level, config, root, args.symbol_cycles)
        label = args.run or report.get("name", folder.name)
        tables = [
            ("figures", f"Figures of the command, {label}", ["Figure", "Value"], level.figures_table()),
            ("units", f"Power by unit and class in mW, {label}",
             ["Unit", "Cells", "By fan-out", "Sequential", "Combinational", "Clock", "Macro",
              "Stated", "Total", "Share"], level.unit_table()),
            ("macros", f"Macro power in mW, {label}",
             ["Instance", "Cell", "Clock pins", "Other pins", "Leakage", "Outputs", "Stated", "Total",
              "Bus pins, uncharged"],
             level.macro_table()),
            ("gates", f"Clock edges and enabled cycles, {label}",
             ["Instance", "Unit", "Clock", "Rising edges", "Enable", "Enabled cycles", "Enabled share",
              "Gated edges", "Clock pins not enabled (mW)"], level.gate_table()),
            ("busy", f"Busy cycles, {label}, symbol of {args.symbol_cycles:,} cycles",
             ["Unit", "Busy signal", "Busy cycles", "Per symbol", "Share"], level.busy_table()),
        ]
    except PowerError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    for _, title, header, rows in tables:
        print(rst_table(title, header, rows))
    print(f"{level.cycles:,} cycles of {level.period_ns} ns; {level.attributed:,} gates placed by their fan-out")
    print(level.summary(label))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "row", "column", "value"])
            for key, _, header, rows in tables:
                for row in rows:
                    for column, value in zip(header[1:], row[1:]):
                        writer.writerow([key, row[0], column, value])
    return 0


if __name__ == "__main__":
    sys.exit(main())
