#!/usr/bin/env python3
"""The points at which two gate netlists differ, register by register, every point decided.

Both netlists are cut open at their registers, clock gates and macros (eco_cut.py), Yosys
builds a miter with one output a point (flow/scripts/eco_miter.tcl), and ABC sweeps it for
equal nodes and then solves each output that is left. A point is listed when the solver finds
values under which the two differ. A point that the solver leaves undecided, ports that the
two cut netlists do not share, and any unread line of the tools' output stop the script, so
that the list is never short.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cut  # noqa: E402

CONFLICTS = 100000


def fail(message):
    print(f"eco_points: {message}", file=sys.stderr)
    sys.exit(1)


def aiger_outputs(path):
    """Header and output literals of a binary AIGER file, and the offset of what follows them."""
    data = open(path, "rb").read()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig" or len(header) < 6:
        fail(f"{path} is not a binary AIGER file")
    counts = list(map(int, header[1:6]))
    if counts[2] != 0:
        fail(f"{path} holds latches")
    position, outputs = end + 1, []
    for _ in range(counts[3]):
        stop = data.index(b"\n", position)
        outputs.append(int(data[position:stop]))
        position = stop + 1
    return data, end, outputs, position


def run(command, log, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-10:]
        fail(f"{command[0]} exited with {result.returncode}:\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="the kit's logic cells' Liberty files")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--miter-script", required=True)
    parser.add_argument("--out", required=True, help="the points that differ, one a line")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    folder = args.folder

    constants = {}
    for item in args.const:
        name, _, value = item.partition("=")
        constants[name] = value
    macros = eco_cut.macro_pins(args.macro_libs)
    ports = {}
    for side, path in (("golden", args.golden), ("candidate", args.candidate)):
        text, side_ports, counts = eco_cut.cut(path, args.top, macros, constants)
        with open(os.path.join(folder, f"{side}_cut.v"), "w") as stream:
            stream.write(text)
        ports[side] = side_ports
        print(f"eco_points: {side}: {counts['registers']} registers, {counts['gates']} clock gates, "
              f"{counts['macros']} macros, {len(side_ports)} ports")
    if sorted(ports["golden"]) != sorted(ports["candidate"]):
        only = sorted(set(ports["golden"]) ^ set(ports["candidate"]))
        fail(f"the cut netlists' ports differ at {len(only)}, such as {only[:5]}")

    env = dict(os.environ, MITER_LIBS=" ".join(args.libs), MITER_TOP=args.top,
               MITER_GOLDEN=os.path.join(folder, "golden_cut.v"),
               MITER_CANDIDATE=os.path.join(folder, "candidate_cut.v"),
               MITER_AIG=os.path.join(folder, "miter.aig"), MITER_MAP=os.path.join(folder, "miter.map"))
    run([args.yosys, "-q", "-c", args.miter_script], os.path.join(folder, "miter.log"), env)

    names = []
    for line in open(os.path.join(folder, "miter.map")):
        fields = line.split(None, 3)
        if fields[0] == "output":
            if not fields[3].strip().startswith("cmp_"):
                fail(f"unread miter output {fields[3].strip()}")
            names.append(fields[3].strip()[4:])
    expected = sorted(name for kind, name in ports["golden"] if kind == "output")
    if sorted(names) != expected:
        fail(f"the miter has {len(names)} points where the cut netlists have {len(expected)} outputs")

    # Each output is an equality: inverted, it is 1 where the point differs.
    data, end, outputs, position = aiger_outputs(os.path.join(folder, "miter.aig"))
    if len(outputs) != len(names):
        fail("the miter's map and its AIGER file disagree on the outputs")
    with open(os.path.join(folder, "differ.aig"), "wb") as stream:
        stream.write(data[:end + 1] + b"".join(b"%d\n" % (literal ^ 1) for literal in outputs) + data[position:])
    solved = os.path.join(folder, "solved.aig")
    abc_log = os.path.join(folder, "abc.log")
    run([args.abc, "-c", f"&r {os.path.join(folder, 'differ.aig')}; &fraig -C {CONFLICTS}; "
                         f"&sat -a -z -v -C {CONFLICTS}; &w {solved}"], abc_log)
    log = open(abc_log).read()
    calls = {}
    for kind in ("Unsat", "Sat", "Undef"):
        match = re.search(rf"^{kind}\s+calls\s+(\d+)", log, flags=re.M)
        if match is None:
            fail(f"no count of {kind} calls in {abc_log}")
        calls[kind] = int(match.group(1))
    if calls["Undef"]:
        fail(f"{calls['Undef']} points undecided after {CONFLICTS} conflicts")
    _, _, results, _ = aiger_outputs(solved)
    if len(results) != len(names):
        fail("the solved miter lost outputs")
    # Left constant 0: proved equal. Anything else was shown to differ (1: differs always).
    differ = [name for name, literal in zip(names, results) if literal != 0]
    if len(differ) != calls["Sat"] + sum(1 for literal in results if literal == 1):
        fail(f"{len(differ)} outputs are left where the solver found {calls['Sat']} that differ")
    with open(args.out, "w") as stream:
        stream.writelines(f"{name}\n" for name in differ)
    print(f"eco_points: {len(differ)} of {len(names)} points differ, every point decided")


if __name__ == "__main__":
    main()
