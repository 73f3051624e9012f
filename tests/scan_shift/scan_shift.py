#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Masters with an inverting scan output (QN only), and every other register or latch.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
STORAGE = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

# Ports that the testbench drives or reads, and must be there.
SCAN_PORTS = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")


class CheckError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


# NETLIST
def read_module(path, name):
    if not Path(path).is_file():
        raise CheckError(f"no netlist {path}")
    text = Path(path).read_text()
    match = re.search(r"^module\s+" + re.escape(name) + r"\s*\(.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"{path} has no module {name}")
    body = match.group(0)

    ports = {}
    for direction, msb, lsb, names in PORT.findall(body):
        for port in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[port.strip()] = (direction, width, int(lsb) if lsb else 0)

    instances = {}
    for master, instance in INSTANCE.findall(body):
        if master not in KEYWORDS:
            instances[plain_name(instance)] = master
    return ports, instances


# ORDER FILE
def read_order(path):
    if not Path(path).is_file():
        raise CheckError(f"no scan order file {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: can't read '{line}'")
        chain, position, instance = int(fields[0]), int(fields[1]), plain_name(fields[2])
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise CheckError(f"{path}:{number}: position {position} of chain {chain}, expected {len(members)}")
        members.append(instance)
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


# Every chain member must be a scan flop of the netlist, and every scan flop must be on one chain.
def check_members(chains, instances, label):
    seen = {}
    for chain, members in sorted(chains.items()):
        for instance in members:
            master = instances.get(instance)
            if master is None:
                raise CheckError(f"{label} chain {chain}: {instance} is not in the netlist")
            if not SCAN_FLOP.match(master):
                raise CheckError(f"{label} chain {chain}: {instance} is a {master}, not a scan flop with QN")
            if instance in seen:
                raise CheckError(f"{label}: {instance} is on chains {seen[instance]} and {chain}")
            seen[instance] = chain
    left = sorted(name for name, master in instances.items() if SCAN_FLOP.match(master) and name not in seen)
    if left:
        raise CheckError(f"{label}: {len(left)} scan flops are on no chain, first {left[0]}")
    plain = sum(1 for master in instances.values() if STORAGE.match(master) and not SCAN_FLOP.match(master))
    return len(seen), plain


# TESTBENCH
def write_bench(path, level, ports, lengths, inverts):
    chains = len(lengths)
    connections = []
    for port, (direction, width, _) in ports.items():
        if port in SCAN_PORTS:
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ({width}'b0)")
        else:
            connections.append(f"    .{port} ()")
    length_list = ", ".join(str(length) for length in lengths)
    invert_list = ", ".join(f"1'b{invert}" for invert in inverts)
    connection_list = ",\n".join(connections)
    Path(path).write_text(f"""// Scan shift testbench of {level}, written by tests/scan_shift/scan_shift.py.
module scan_shift_{level};
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERT [CHAINS] = '{{{invert_list}}};

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_harness #(
    .CHAINS (CHAINS),
    .LENGTH (LENGTH),
    .INVERT (INVERT)
  ) u_harness (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  {level} dut (
{connection_list}
  );

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="the level's own scan order file")
    parser.add_argument("--block", nargs=4, action="append", default=[],
                        metavar=("LEVEL", "FIRST_CHAIN", "NETLIST", "ORDER"),
                        help="a partition whose chains take the level's scan ports from FIRST_CHAIN on")
    parser.add_argument("--port-registers", type=int, default=0,
                        help="plain registers that the level adds to each partition chain")
    parser.add_argument("--bench", required=True, help="testbench to write")
    parser.add_argument("--chains", required=True, help="chain table to write")
    args = parser.parse_args()

    try:
        ports, instances = read_module(args.netlist, args.level)
        for port in SCAN_PORTS:
            if port not in ports:
                raise CheckError(f"{args.level} has no port {port}")
        _, ports_in, lsb_in = ports["scan_in"]
        _, ports_out, lsb_out = ports["scan_out"]
        if ports_in != ports_out or lsb_in != 0 or lsb_out != 0:
            raise CheckError(f"scan_in has {ports_in} bits from {lsb_in}, scan_out {ports_out} from {lsb_out}")

        # CHAINS
        # Each entry: port, length in cycles, inverting flops, where it runs.
        table = {}
        members = []
        for block, first, block_netlist, block_order in args.block:
            block_chains = read_order(block_order)
            members.append((block, block_netlist, block_chains))
            for chain, flops in sorted(block_chains.items()):
                port = int(first) + chain
                if port in table:
                    raise CheckError(f"scan port {port} is taken by two chains")
                table[port] = (len(flops) + args.port_registers, len(flops), f"{block} chain {chain}")

        own_chains = read_order(args.order)
        for chain, flops in sorted(own_chains.items()):
            if chain in table:
                raise CheckError(f"chain {chain} of {args.order} takes a port that a partition chain has")
            table[chain] = (len(flops), len(flops), f"{args.level} chain {chain}")

        if sorted(table) != list(range(ports_in)):
            missing = sorted(set(range(ports_in)) - set(table))
            extra = sorted(set(table) - set(range(ports_in)))
            raise CheckError(f"{len(table)} chains for {ports_in} scan ports"
                             f"{', no chain on ports ' + str(missing) if missing else ''}"
                             f"{', chains beyond the ports ' + str(extra) if extra else ''}")

        # FLOPS
        block_instances = {}
        for block, block_netlist, block_chains in members:
            if block not in block_instances:
                block_instances[block] = read_module(block_netlist, block)[1]
            check_members(block_chains, block_instances[block], f"{block} order file")
        flops, plain = check_members(own_chains, instances, f"{args.level} order file")
    except CheckError as error:
        print(f"ERROR {error}")
        print("SCAN FAIL")
        return 1

    lengths = [table[port][0] for port in range(ports_in)]
    inverts = [table[port][1] % 2 for port in range(ports_in)]
    write_bench(args.bench, args.level, ports, lengths, inverts)
    with open(args.chains, "w") as listing:
        listing.write("port  length  inverting  chain\n")
        for port in range(ports_in):
            length, hops, where = table[port]
            listing.write(f"{port:<5} {length:>6}  {hops:>9}  {where}\n")
    print(f"{args.level}: {ports_in} chains, {flops} scan flops of its own, {plain} plain flops, "
          f"longest chain {max(lengths)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
