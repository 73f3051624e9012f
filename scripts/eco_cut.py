#!/usr/bin/env python3
"""A gate netlist cut open at its registers, clock gates and macros, for a point-by-point comparison.

Every register becomes an input, its state, named REGISTER:q, and an output, its next state,
named REGISTER:data (the scan multiplexer included). Every clock gate's enable (ENA or SE)
becomes an output named GATE:input. Every macro's output pin becomes an input and every input
pin other than a clock becomes an output, named MACRO.PIN[BIT]. Ports keep their names, one
bit a port. Inputs held at a constant leave the port list. What is left is logic alone, so
two cut netlists whose port lists agree compare output by output in Yosys's equivalence
commands, and an output that they can't prove equal is a point that differs.

Physical cells without pins are dropped. A sequential cell that this script does not know,
and a register or clock gate whose clock pin it can't find, stop it.
"""

import argparse
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
REGISTER = re.compile(r"^(DFFHQN|SDFH)x\d+_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"^ICGx\d+(p\d+)?(DC)?_ASAP7_75t_(R|L|SL)$")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ZERO = "1'b0"
RANGE = re.compile(r"^\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*")


def fail(message):
    print(f"eco_cut: {message}", file=sys.stderr)
    sys.exit(1)


def name_of(token):
    """A Verilog name without its escape."""
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def escape(name):
    return f"\\{name} "


def macro_pins(paths):
    """Direction, width and clock flag of every pin of every macro, from its Liberty view."""
    macros = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        widths = {}
        for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            if width:
                widths[match.group(1)] = int(width.group(1))
        for cell in re.finditer(r"cell\s*\(\s*(\w+)\s*\)", text):
            pins = {}
            body = text[cell.end():]
            following = re.search(r"\n\s*cell\s*\(", body)
            body = body[:following.start()] if following else body
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", body):
                start = pin.end()
                depth, index = 1, start
                while depth and index < len(body):
                    depth += {"{": 1, "}": -1}.get(body[index], 0)
                    index += 1
                group = body[start:index]
                # The pin's own attributes, without its nested groups.
                head, level = [], 0
                for character in group:
                    level += {"{": 1, "}": -1}.get(character, 0)
                    if level == 0 and character not in "{}":
                        head.append(character)
                head = "".join(head)
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                if direction is None:
                    fail(f"{path}: pin {pin.group(2)} of {cell.group(1)} has no direction")
                width = 1
                if pin.group(1) == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", head)
                    if bus_type is None or bus_type.group(1) not in widths:
                        fail(f"{path}: bus {pin.group(2)} of {cell.group(1)} has no width")
                    width = widths[bus_type.group(1)]
                clock = re.search(r"clock\s*:\s*true", head) is not None
                pins[pin.group(2)] = (direction.group(1), width, clock)
            if not pins:
                fail(f"{path}: cell {cell.group(1)} has no pins")
            macros[cell.group(1)] = pins
    return macros


def bits(expression, width):
    """The bits of a connection, most significant first: a concatenation, or one name."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unread connection {expression}")
        items = [item.strip() + " " for item in expression[1:-1].split(",")]
    else:
        items = [expression + " "]
    if len(items) != width:
        fail(f"connection {expression[:60]} has {len(items)} bits where its pin has {width}")
    return items


def cut(path, top, macros, constants):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1 or name_of(modules[0][0]) != top:
        fail(f"{path}: expected the one module {top}, found {[name_of(m[0]) for m in modules]}")
    body = modules[0][2]

    inputs, outputs = [], []
    kept, cut_inputs, cut_outputs, assigns = [], [], [], []
    counts = {"registers": 0, "gates": 0, "macros": 0, "dropped": 0}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            if word == "inout":
                fail(f"{path}: inout port in {statement[:60]}")
            rest = statement[len(word):].strip()
            if rest.startswith("wire"):
                rest = rest[4:].strip()
            match = RANGE.match(rest)
            high = low = None
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                rest = rest[match.end():]
            for name in rest.split(","):
                name = name_of(name)
                (inputs if word == "input" else outputs).append((name, high, low))
            continue
        if word in ("wire", "assign"):
            kept.append(statement + ";")
            continue
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            fail(f"{path}: unread statement {statement[:80]}")
        master, instance, connections = name_of(match.group(1)), name_of(match.group(2)), match.group(3)
        pins = {pin: value.strip() + " " if value.strip() else "" for pin, value in PIN.findall(connections)}
        if not pins:
            counts["dropped"] += 1
            continue
        if REGISTER.match(master):
            counts["registers"] += 1
            for needed in ("CLK", "D", "QN"):
                if needed not in pins:
                    fail(f"{path}: register {instance} has no {needed} pin")
            state, data = escape(f"{instance}:q"), escape(f"{instance}:data")
            cut_inputs.append(f"{instance}:q")
            cut_outputs.append(f"{instance}:data")
            if pins["QN"]:
                assigns.append(f"assign {pins['QN']} = ~{state};")
            d = pins["D"] or "1'b0"
            if master.startswith("SDFH"):
                assigns.append(f"assign {data} = ({pins['SE'] or ZERO}) ? ({pins['SI'] or ZERO}) : ({d});")
            else:
                assigns.append(f"assign {data} = {d};")
        elif GATE.match(master):
            counts["gates"] += 1
            if "CLK" not in pins or "ENA" not in pins or "SE" not in pins:
                fail(f"{path}: clock gate {instance} lacks CLK, ENA or SE")
            cut_outputs.append(f"{instance}:input")
            assigns.append(f"assign {escape(instance + ':input')} = ({pins['ENA'] or ZERO}) | ({pins['SE'] or ZERO});")
        elif SEQUENTIAL.match(master):
            fail(f"{path}: sequential cell {instance} of {master} is not known here")
        elif master in macros:
            counts["macros"] += 1
            for pin, (direction, width, clock) in macros[master].items():
                if clock:
                    continue
                value = pins.get(pin, "")
                names = [f"{instance}.{pin}" if width == 1 else f"{instance}.{pin}[{bit}]"
                         for bit in range(width - 1, -1, -1)]
                if direction == "output":
                    cut_inputs.extend(names)
                    if value:
                        assigns.append(f"assign {{{', '.join(bits(value, width))}}} = "
                                       f"{{{', '.join(escape(n) for n in names)}}};")
                elif direction == "input":
                    cut_outputs.extend(names)
                    assigns.append(f"assign {{{', '.join(escape(n) for n in names)}}} = "
                                   f"{{{', '.join(bits(value, width)) if value else ', '.join([ZERO] * width)}}};")
                else:
                    fail(f"{path}: macro pin {master}.{pin} is {direction}")
        else:
            kept.append(statement + ";")

    ports = []
    declarations = []
    for kind, entries, cuts in (("input", inputs, cut_inputs), ("output", outputs, cut_outputs)):
        for name, high, low in entries:
            if high is None:
                if kind == "input" and name in constants:
                    declarations.append(f"wire {escape(name)}; assign {escape(name)} = 1'b{constants[name]};")
                    continue
                ports.append((kind, name))
                declarations.append(f"{kind} {escape(name)};")
                continue
            if kind == "input" and name in constants:
                fail(f"constant {name} is a bus")
            step = 1 if low <= high else -1
            declarations.append(f"wire [{high}:{low}] {escape(name)};")
            for bit in range(low, high + step, step):
                port = f"{name}[{bit}]"
                ports.append((kind, port))
                declarations.append(f"{kind} {escape(port)};")
                if kind == "input":
                    declarations.append(f"assign {escape(name)}[{bit}] = {escape(port)};")
                else:
                    declarations.append(f"assign {escape(port)} = {escape(name)}[{bit}];")
        for name in cuts:
            ports.append((kind, name))
            declarations.append(f"{kind} {escape(name)};")
    for name in constants:
        if not any(entry[0] == name for entry in inputs):
            fail(f"constant {name} is not an input of {top}")
    names = [name for _, name in ports]
    if len(names) != len(set(names)):
        fail(f"{path}: two ports of one name after the cut")
    lines = [f"module {top}({', '.join(escape(name) for name in names)});"]
    lines += declarations + kept + assigns + ["endmodule", ""]
    return "\n".join(lines), ports, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--const", action="append", default=[], help="NAME=0|1, an input held")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ports", required=True, help="the cut netlist's ports, one a line")
    args = parser.parse_args()
    constants = {}
    for item in args.const:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value
    text, ports, counts = cut(args.netlist, args.top, macro_pins(args.macro_libs), constants)
    if not counts["registers"]:
        fail(f"{args.netlist}: no registers")
    with open(args.out, "w") as stream:
        stream.write(text)
    with open(args.ports, "w") as stream:
        stream.writelines(f"{kind} {name}\n" for kind, name in ports)
    print(f"eco_cut: {args.netlist}: {counts['registers']} registers, {counts['gates']} clock gates and "
          f"{counts['macros']} macros cut, {counts['dropped']} cells without pins dropped, {len(ports)} ports")


if __name__ == "__main__":
    main()
