#!/usr/bin/env python3
"""Functional patch of a routed block from a resynthesised netlist.

The points that changed come from a register-by-register comparison of the two synthesised
netlists. For each, the new netlist's fan-in cone is copied into the frozen netlist up to
the nets whose values the frozen netlist already has. Values are found by simulating both
netlists on the same random states of the registers, ports and macro outputs, together with
the comparison's counterexamples. The result is a Tcl file of edits for
flow/scripts/eco_edit.tcl and a summary of what changed.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1

SCAN_OUTPUTS = re.compile(r"scan_out(\[\d+\])?$")
SCAN_PINS = {"SI", "SE"}
# Each witness goes into several patterns, since leaves that it leaves out are drawn at random.
WITNESS_COPIES = 8


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY FUNCTIONS
def read_functions(paths, wanted):
    functions = defaultdict(dict)
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin is not None:
                    functions[cell].setdefault(pin, match.group(1))
    return functions


class Expression:
    """Liberty function: ! and ' negate, ^ before * and &, then + and |."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()^*&+|]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", [self.parse_unary()])
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None:
            raise ValueError("function ends early")
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def inputs(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.inputs(child) for child in node[1]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        children = [self.evaluate(values, child) for child in node[1]]
        if kind == "not":
            return MASK ^ children[0]
        result = children[0]
        for child in children[1:]:
            if kind == "and":
                result &= child
            elif kind == "or":
                result |= child
            else:
                result ^= child
        return result


# NETLISTS
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = defaultdict(dict)
        self.net_pins = defaultdict(list)
        self.net_ports = defaultdict(list)
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields[0] == "port":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if net != "-":
                        self.net_ports[net].append(name)
                elif fields[0] == "cell":
                    name, master, kind, x, y, status = fields[1:7]
                    self.cells[name] = {"master": master, "kind": kind, "x": int(x), "y": int(y), "status": status}
                elif fields[0] == "pin":
                    cell, pin, direction, net = fields[1:5]
                    self.pins[cell][pin] = (direction, net)
                    if net != "-":
                        self.net_pins[net].append((cell, pin))

    def driver(self, net):
        for cell, pin in self.net_pins[net]:
            if self.pins[cell][pin][0] == "OUTPUT":
                return cell, pin
        for port in self.net_ports[net]:
            if self.ports[port][0] == "INPUT":
                return "port", port
        return None

    def loads(self, net):
        return [(cell, pin) for cell, pin in self.net_pins[net] if self.pins[cell][pin][0] != "OUTPUT"]


def cell_role(master, kind):
    if kind == "BLOCK":
        return "macro"
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TIELO"):
        return "low"
    if master.startswith("TIEHI"):
        return "high"
    return "logic"


def register_key(name):
    """Register name without the suffix that synthesis gives its kind of flop."""
    return re.sub(r"\$_\w+_$", "", name)


# SIMULATION
class Simulator:
    def __init__(self, netlist, functions, leaf):
        self.netlist = netlist
        self.functions = functions
        self.leaf = leaf
        self.values = {}
        self.expressions = {}
        self.roles = {name: cell_role(cell["master"], cell["kind"]) for name, cell in netlist.cells.items()}

    def expression(self, master, pin):
        key = (master, pin)
        if key not in self.expressions:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                fail(f"no function for {master} pin {pin} in the libraries")
            self.expressions[key] = Expression(text)
        return self.expressions[key]

    def source_value(self, cell, pin):
        role = self.roles[cell]
        if role == "register":
            state = self.leaf(("register", register_key(cell)))
            return MASK ^ state if pin == "QN" else state
        if role == "macro":
            return self.leaf(("macro", cell, pin))
        if role == "gate":
            return self.leaf(("clock", cell))
        if role == "low":
            return 0
        if role == "high":
            return MASK
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver(current)
            if driver is None:
                # An undriven net reads 0, as in sign-off's equivalence check.
                self.values[current] = 0
                stack.pop()
                continue
            cell, pin = driver
            if cell == "port":
                self.values[current] = self.leaf(("port", pin))
                stack.pop()
                continue
            fixed = self.source_value(cell, pin)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            master = self.netlist.cells[cell]["master"]
            expression = self.expression(master, pin)
            pending = []
            inputs = {}
            for name in sorted(expression.inputs()):
                input_net = self.netlist.pins[cell].get(name, (None, "-"))[1]
                if input_net == "-":
                    inputs[name] = 0
                elif input_net in self.values:
                    inputs[name] = self.values[input_net]
                else:
                    pending.append(input_net)
            if pending:
                if current in visiting:
                    fail(f"combinational loop through net {current}")
                visiting.add(current)
                stack.extend(pending)
                continue
            self.values[current] = expression.evaluate(inputs)
            visiting.discard(current)
            stack.pop()
        return self.values[net]


class Leaves:
    """Random values of registers, ports and macro outputs, shared by both netlists and drawn
    from each leaf's name, so that they do not depend on the order of the walk. Each block of
    patterns leans towards 0 or 1 by a different amount, so that wide ANDs, ORs and carries
    toggle."""

    BLOCKS = 8

    def __init__(self, seed):
        self.seed = seed
        size = WIDTH // self.BLOCKS
        self.masks = [((1 << size) - 1) << (block * size) for block in range(self.BLOCKS)]
        self.values = {}
        self.witnesses = {}
        self.witness_count = 0

    def __call__(self, key):
        if key not in self.values:
            value = self.draw(random.Random(f"{self.seed} {key}"))
            for bit, setting in self.witnesses.get(key, {}).items():
                value = value | (1 << bit) if setting else value & ~(1 << bit)
            self.values[key] = value
        return self.values[key]

    def add_witness(self, leaves):
        """One pattern from a comparison's witness, in the top bits of the word."""
        bit = WIDTH - 1 - self.witness_count
        self.witness_count += 1
        for key, setting in leaves.items():
            self.witnesses.setdefault(key, {})[bit] = setting

    def draw(self, generator):
        value = 0
        for block, mask in enumerate(self.masks):
            depth = block // 2
            part = generator.getrandbits(WIDTH)
            for _ in range(depth):
                if block % 2:
                    part &= generator.getrandbits(WIDTH)
                else:
                    part |= generator.getrandbits(WIDTH)
            value |= part & mask
        return value


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_witnesses(path, leaves, frozen, copies):
    """Patterns from the witnesses of a proof's differences; the points themselves are known."""
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) < 2:
                continue
            pattern = witness_pattern(fields[1:], frozen)
            for _ in range(copies):
                if pattern and leaves.witness_count < WIDTH // 2:
                    leaves.add_witness(pattern)


def witness_pattern(words, frozen):
    """Leaf values of a witness. A register's value there is that of its output pin, which on
    the kit's flops is QN, the complement of the state that the simulation draws."""
    pattern = {}
    for item in words:
        leaf, _, value = item.rpartition("=")
        if leaf.endswith(":q"):
            pattern[("register", register_key(escaped(leaf[:-2])))] = 1 - int(value)
        elif leaf in frozen.ports:
            pattern[("port", leaf)] = int(value)
    return pattern


def read_changed(path, frozen, new, leaves):
    """Points that the comparison of the two synthesised netlists found to differ, as endpoint
    keys, with their witnesses added to the simulation's patterns."""
    macros = {name for name, cell in frozen.cells.items() if cell["kind"] == "BLOCK"}
    gates = {name for netlist in (frozen, new) for name, cell in netlist.cells.items()
             if cell["master"].startswith("ICG")}
    points = set()
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            name, witness = fields[0], fields[1:]
            if name.endswith(":data"):
                points.add(("register", register_key(escaped(name[:-5]))))
            elif name.endswith(":input") and escaped(name[:-6]) in gates:
                points.add(("gate", escaped(name[:-6])))
            elif name in frozen.ports:
                points.add(("port", name))
            else:
                cell, _, pin = name.rpartition(".")
                cell = escaped(cell)
                if cell in macros:
                    points.add(("macro", cell, pin))
                elif cell in gates:
                    points.add(("gate", cell))
                else:
                    fail(f"changed point {name} is neither a register, a port, a macro pin nor a clock gate")
            pattern = witness_pattern(witness, frozen)
            if pattern and leaves.witness_count < WIDTH // 2:
                leaves.add_witness(pattern)
    return points


def live_nets(netlist, points, changed):
    """Nets that still feed an unchanged endpoint, through logic only. A net that only feeds
    changed endpoints is old logic on its way out and is never reused."""
    roles = {name: cell_role(cell["master"], cell["kind"]) for name, cell in netlist.cells.items()}
    live = set()
    stack = [net for key, (cell, pin, net) in points.items() if key not in changed and net != "-"]
    for name, role in roles.items():
        if role == "register":
            stack.extend(net for pin, (direction, net) in netlist.pins[name].items()
                         if pin in SCAN_PINS and net != "-")
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and SCAN_OUTPUTS.match(port) and net != "-":
            stack.append(net)
    while stack:
        net = stack.pop()
        if net in live:
            continue
        live.add(net)
        driver = netlist.driver(net)
        if driver is None or driver[0] == "port" or roles[driver[0]] != "logic":
            continue
        for pin, (direction, input_net) in netlist.pins[driver[0]].items():
            if direction != "OUTPUT" and input_net != "-":
                stack.append(input_net)
    return live


def endpoints(netlist, spares=None):
    """Pins and ports whose values the patch must keep or change: key to (cell, pin, net).
    Spare cells are no function: the patch neither keeps nor removes them."""
    points = {}
    for name, cell in netlist.cells.items():
        if spares and fnmatch.fnmatchcase(name, spares):
            continue
        role = cell_role(cell["master"], cell["kind"])
        pins = netlist.pins[name]
        if role == "register":
            points[("register", register_key(name))] = (name, "D", pins.get("D", (None, "-"))[1])
        elif role == "gate":
            points[("gate", name)] = (name, "ENA", pins.get("ENA", (None, "-"))[1])
        elif role == "macro":
            for pin, (direction, net) in pins.items():
                if direction == "INPUT" and not is_clock_pin(pin):
                    points[("macro", name, pin)] = (name, pin, net)
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not SCAN_OUTPUTS.match(port):
            points[("port", port)] = ("port", port, net)
    return points


def is_clock_pin(pin):
    return pin in ("clk", "CLK")


# CLOCK TREE
def clock_root(netlist, net, roles):
    """The clock port or clock gate that a clock net comes from, through the tree's buffers."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "port":
            return ("port", pin)
        if roles[cell] == "gate":
            return ("gate", cell)
        master = netlist.cells[cell]["master"]
        if not master.startswith(("BUF", "CKBUF")):
            return None
        net = netlist.pins[cell].get("A", (None, "-"))[1]
    return None


class Patch:
    def __init__(self, frozen, new, frozen_sim, new_sim):
        self.frozen = frozen
        self.new = new
        self.frozen_sim = frozen_sim
        self.new_sim = new_sim
        self.lines = []
        self.realized = {}
        self.created = {}
        self.count = 0
        self.index = defaultdict(list)
        self.cells_added = []
        self.flops_added = []
        self.gates_added = []
        self.frozen_roles = frozen_sim.roles
        self.new_roles = new_sim.roles
        self.frozen_registers = {register_key(name): name for name, role in self.frozen_roles.items()
                                 if role == "register"}
        # Clock nets at the registers and at the clock gates, by the root of their tree. The
        # tree builder puts gates higher up than registers, to balance the gated branches.
        self.frozen_clock_leaves = {"register": defaultdict(set), "gate": defaultdict(set)}
        for name, role in self.frozen_roles.items():
            if role in ("register", "gate"):
                for pin, (direction, net) in frozen.pins[name].items():
                    if is_clock_pin(pin) and net != "-":
                        root = clock_root(frozen, net, self.frozen_roles)
                        if root is not None:
                            self.frozen_clock_leaves[role][root].add(net)

    def build_index(self, live):
        for net in sorted(live):
            if self.frozen.driver(net) is None:
                continue
            self.index[self.frozen_sim.value(net)].append(net)

    def rank(self, net):
        """Order of choice among frozen nets of one value: off the ports, then the head of a
        buffer chain, since buffers further on pad hold or drive ports, then the lightest."""
        driver = self.frozen.driver(net)
        buffered = driver is not None and driver[0] != "port" and \
            self.frozen.cells[driver[0]]["master"].startswith(("BUF", "HB"))
        return (bool(self.frozen.net_ports.get(net)), buffered, len(self.frozen.loads(net)), net)

    def new_name(self, kind):
        self.count += 1
        return f"eco_{kind}_{self.count}"

    def emit(self, *words):
        self.lines.append(" ".join(tcl_word(word) for word in words))

    def clock_net(self, new_net, role):
        """A frozen clock net for a register's or clock gate's pin that the new netlist clocks
        from new_net."""
        root = clock_root(self.new, new_net, self.new_roles)
        if root is None:
            fail(f"clock net {new_net} of the new netlist has no port or clock gate at its root")
        if root[0] == "gate" and root[1] not in self.frozen.cells:
            return ("net", self.realize_clock_gate(root[1]))
        leaves = sorted(self.frozen_clock_leaves[role].get(root, ()))
        if not leaves:
            fail(f"the frozen netlist has no clock net from {root[1]} at a {role}")
        return ("leaves", leaves)

    def realize_clock_gate(self, name):
        if name in self.created:
            return self.created[name]["GCLK"]
        pins = self.new.pins[name]
        self.emit("eco_cell", name, self.new.cells[name]["master"])
        self.gates_added.append(name)
        outputs = {"GCLK": self.new_name("net")}
        self.created[name] = outputs
        self.emit("eco_net", outputs["GCLK"])
        self.emit("eco_connect", name, "GCLK", outputs["GCLK"])
        self.connect_clock(name, "CLK", pins["CLK"][1])
        for pin in ("ENA", "SE"):
            self.emit("eco_connect", name, pin, self.realize(pins[pin][1]))
        return outputs["GCLK"]

    def connect_clock(self, cell, pin, new_net):
        kind, value = self.clock_net(new_net, self.new_roles[cell])
        if kind == "net":
            self.emit("eco_connect", cell, pin, value)
        else:
            self.emit("eco_clock", cell, pin, value)

    def realize_flop(self, name):
        """A register that the frozen netlist lacks, under its new name."""
        if name in self.created:
            return self.created[name]["QN"]
        pins = self.new.pins[name]
        self.emit("eco_cell", name, self.new.cells[name]["master"])
        self.flops_added.append(name)
        outputs = {"QN": self.new_name("net")}
        self.created[name] = outputs
        self.emit("eco_net", outputs["QN"])
        self.emit("eco_connect", name, "QN", outputs["QN"])
        self.connect_clock(name, "CLK", pins["CLK"][1])
        self.emit("eco_connect", name, "D", self.realize(pins["D"][1]))
        return outputs["QN"]

    def realize(self, new_net):
        """A frozen-side net with the value of new_net, built from new cells where needed."""
        if new_net in self.realized:
            return self.realized[new_net]
        driver = self.new.driver(new_net)
        if driver is not None and driver[0] != "port":
            cell, pin = driver
            role = self.new_roles[cell]
            if role == "register" and register_key(cell) not in self.frozen_registers:
                self.realized[new_net] = self.realize_flop(cell)
                return self.realized[new_net]
        candidates = self.index.get(self.new_sim.value(new_net))
        if candidates:
            self.realized[new_net] = min(candidates, key=self.rank)
            return self.realized[new_net]
        if driver is None:
            fail(f"net {new_net} of the new netlist has no driver and no frozen match")
        cell, pin = driver
        role = self.new_roles.get(cell)
        if cell == "port" or role != "logic":
            fail(f"net {new_net} from {cell}/{pin} ({role}) has no match in the frozen netlist")
        if cell not in self.created:
            master = self.new.cells[cell]["master"]
            instance = self.new_name("cell")
            outputs = {}
            self.created[cell] = outputs
            self.emit("eco_cell", instance, master)
            self.cells_added.append((instance, master))
            for name, (direction, net) in self.new.pins[cell].items():
                if direction == "OUTPUT" and net != "-":
                    outputs[name] = self.new_name("net")
                    self.emit("eco_net", outputs[name])
                    self.emit("eco_connect", instance, name, outputs[name])
            for name, (direction, net) in self.new.pins[cell].items():
                if direction != "OUTPUT" and net != "-":
                    self.emit("eco_connect", instance, name, self.realize(net))
        self.realized[new_net] = self.created[cell][pin]
        return self.realized[new_net]


def tcl_word(word):
    if isinstance(word, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in word) + "}"
    text = str(word)
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;\"{}]", text) else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="dump of the frozen routed database")
    parser.add_argument("--new", required=True, help="dump of the new synthesised netlist")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--endpoints", required=True, help="pins and ports that the patch changed, for timing")
    parser.add_argument("--changed", required=True,
                        help="points where the synthesised netlists differ, each with its witness")
    parser.add_argument("--witnesses", nargs="*", default=[],
                        help="differences found by earlier proofs of the patch, whose witnesses become patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", default=None, help="name pattern of the base's spare cells, left as they are")
    args = parser.parse_args()

    frozen = Netlist(args.frozen)
    new = Netlist(args.new)
    if not frozen.cells or not new.cells:
        fail("an empty dump")
    if set(frozen.ports) != set(new.ports):
        fail(f"the ports differ: {sorted(set(frozen.ports) ^ set(new.ports))[:5]}")
    masters = {cell["master"] for cell in frozen.cells.values()} | {cell["master"] for cell in new.cells.values()}
    functions = read_functions(args.libs, masters)

    leaves = Leaves(args.seed)
    frozen_sim = Simulator(frozen, functions, leaves)
    new_sim = Simulator(new, functions, leaves)

    # Ports and macros must match; registers are matched by name less the flop kind.
    frozen_macros = {name for name, role in frozen_sim.roles.items() if role == "macro"}
    new_macros = {name for name, role in new_sim.roles.items() if role == "macro"}
    if frozen_macros != new_macros:
        fail(f"the macros differ: {sorted(frozen_macros ^ new_macros)}")

    frozen_points = endpoints(frozen, args.spares)
    new_points = endpoints(new, args.spares)
    added = sorted(key for key in new_points if key not in frozen_points)
    removed = sorted(key for key in frozen_points if key not in new_points)
    listed = read_changed(args.changed, frozen, new, leaves)
    unknown = sorted(key for key in listed if key not in frozen_points and key not in new_points)
    if unknown:
        fail(f"changed points that neither netlist has: {unknown[:5]}")
    changed = sorted(key for key in listed if key in frozen_points and key in new_points)
    for path in args.witnesses:
        read_witnesses(path, leaves, frozen, WITNESS_COPIES)

    # Simulation must agree: a point that it finds changed and the comparison does not
    # means that one of the two is wrong.
    for key, (cell, pin, net) in sorted(new_points.items()):
        if key not in frozen_points or key in listed:
            continue
        frozen_net = frozen_points[key][2]
        new_value = new_sim.value(net) if net != "-" else 0
        frozen_value = frozen_sim.value(frozen_net) if frozen_net != "-" else 0
        if new_value != frozen_value:
            fail(f"simulation finds {' '.join(key)} changed, which the comparison lists as equal")
    for key in added + removed:
        if key[0] not in ("register", "gate"):
            fail(f"{key[0]} {' '.join(key[1:])} is in one netlist only")

    patch = Patch(frozen, new, frozen_sim, new_sim)
    patch.build_index(live_nets(frozen, frozen_points, set(changed) | set(removed)))
    new_register_names = {register_key(name): name for name, role in new_sim.roles.items() if role == "register"}

    # New registers and gates first, under their new names, then every changed endpoint.
    for key in added:
        if key[0] == "register":
            patch.realize_flop(new_register_names[key[1]])
        else:
            patch.realize_clock_gate(key[1])
    rewired = []
    for key in changed:
        frozen_cell, pin, frozen_net = frozen_points[key]
        new_net = new_points[key][2]
        target = patch.realize(new_net)
        if target == frozen_net:
            continue
        rewired.append((key, frozen_cell, pin, frozen_net, target))
        if frozen_cell == "port":
            patch.emit("eco_port", pin, target)
        else:
            patch.emit("eco_rewire", frozen_cell, pin, target)
    for key in removed:
        name = patch.frozen_registers[key[1]] if key[0] == "register" else key[1]
        patch.emit("eco_remove", name)
    renamed = []
    for key, new_name in sorted(new_register_names.items()):
        old_name = patch.frozen_registers.get(key)
        if old_name is not None and old_name != new_name:
            patch.emit("eco_rename", old_name, new_name)
            renamed.append((old_name, new_name))

    with open(args.edits, "w") as stream:
        for line in patch.lines:
            stream.write(line + "\n")

    with open(args.endpoints, "w") as stream:
        for key, cell, pin, old, target in rewired:
            stream.write(f"{pin}\n" if cell == "port" else f"{cell}/{pin}\n")
        for name in patch.flops_added:
            stream.write(f"{name}/D\n")

    with open(args.summary, "w") as stream:
        stream.write(f"registers: frozen {len(patch.frozen_registers)}, new {len(new_register_names)}\n")
        stream.write(f"endpoints compared: {len(set(new_points) & set(frozen_points))}, "
                     f"changed {len(changed)}, rewired {len(rewired)}\n")
        stream.write(f"registers added: {len(patch.flops_added)}, clock gates added: {len(patch.gates_added)}, "
                     f"endpoints removed: {len(removed)}\n")
        stream.write(f"logic cells added: {len(patch.cells_added)}, registers renamed: {len(renamed)}\n")
        for key, cell, pin, old, target in rewired:
            stream.write(f"rewired {' '.join(key)}: {cell}/{pin} from {old} to {target}\n")
        for name in patch.flops_added:
            stream.write(f"register added {name}\n")
        for name in patch.gates_added:
            stream.write(f"clock gate added {name}\n")
        for key in removed:
            stream.write(f"removed {' '.join(key)}\n")
        for old_name, new_name in renamed:
            stream.write(f"renamed {old_name} {new_name}\n")
        for instance, master in patch.cells_added:
            stream.write(f"cell added {instance} {master}\n")
    print(f"eco_patch: {len(changed)} endpoints changed, {len(patch.flops_added)} registers added, "
          f"{len(removed)} removed, {len(patch.cells_added)} logic cells added")


if __name__ == "__main__":
    main()
