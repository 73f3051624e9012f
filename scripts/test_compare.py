#!/usr/bin/env python3
"""The SPEF and timing comparisons pass agreeing inputs and fail on bad ones."""
import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "small"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clknet_0_clk
*2 data_a

*PORTS
clk I

*D_NET *1 {clock_total}
*CONN
*I u1:Y O
*CAP
1 *1:1 0.010
2 *1:1 *2:1 {clock_coupling}
*RES
1 *1:1 u2:A 40.0
*END

*D_NET *2 0.005
*CONN
*I u3:Y O
*CAP
1 *2:1 0.004
2 *2:1 *1:1 0.001
*RES
1 *2:1 u4:A 25.0
*END
"""

FLOW = ("route_timing min 4.000000 u_a/D u_b/QN\n"
        "route_timing min 6.500000 u_c/D u_d/QN\n"
        "route_timing min 9.000000 out_x u_e/QN\n")
SIGNOFF = ("slack\tmin\thold\t0\t0.004100\tu_a/D\tu_b/QN\n"
           "slack\tmin\thold\t0\t0.006400\tu_c/D\tu_d/QN\n"
           "slack\tmin\toutput hold\t1\t0.009000\tout_x\tu_e/QN\n"
           "slack\tmax\tsetup\t0\t0.100000\tu_a/D\tu_b/QN\n")


def run(command):
    result = subprocess.run([sys.executable, *command], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    work = pathlib.Path(parser.parse_args().work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    def expect(name, command, status, text=None):
        code, output = run(command)
        if (code == 0) != (status == 0) or (text and text not in output):
            failures.append(f"{name}: exit {code}, expected {'0' if status == 0 else 'non-zero'}"
                            + (f" with '{text}'" if text else "") + f"\n{output}")
        else:
            print(f"ok: {name}")

    # SPEF
    good = work / "good.spef"
    good.write_text(SPEF.format(clock_total="0.013", clock_coupling="0.003"))
    same = work / "same.spef"
    same.write_text(SPEF.format(clock_total="0.013", clock_coupling="0.003"))
    raised = work / "raised.spef"
    raised.write_text(SPEF.format(clock_total="0.0143", clock_coupling="0.0043"))
    broken = work / "broken.spef"
    broken.write_text(SPEF.format(clock_total="0.013", clock_coupling="0.003").replace("2 *1:1 *2:1 0.003", "2 *1:1"))
    compare = [str(HERE / "spef_compare.py")]
    expect("equal SPEF", compare + [str(good), str(same), "--max-diff-pct", "1"], 0)
    expect("clock net 10% heavier", compare + [str(raised), str(good), "--max-diff-pct", "1"], 1, "differs by more than")
    expect("unparsed capacitance line", compare + [str(broken), str(good)], 1, "unparsed")

    # TIMING
    flow = work / "flow.log"
    flow.write_text(FLOW)
    table = work / "sta.tsv"
    table.write_text(SIGNOFF)
    moved = work / "moved.log"
    moved.write_text(FLOW.replace("6.500000", "9.500000"))
    worse = work / "worse.log"
    worse.write_text(FLOW.replace("6.500000", "3.500000"))
    missing = work / "missing.log"
    missing.write_text(FLOW.replace("route_timing min 9.000000 out_x u_e/QN\n", ""))
    garbled = work / "garbled.log"
    garbled.write_text(FLOW + "route_timing min 1.0\n")
    timing = [str(HERE / "timing_compare.py")]
    expect("agreeing slack", timing + [str(flow), str(table), "--side", "min", "--limit-ps", "2"], 0)
    expect("one endpoint 3 ps better in the flow", timing + [str(moved), str(table), "--side", "min", "--limit-ps", "2"], 1, "better than sign-off")
    expect("one endpoint 3 ps worse in the flow", timing + [str(worse), str(table), "--side", "min", "--limit-ps", "2"], 0)
    expect("endpoint missing from the flow", timing + [str(missing), str(table), "--side", "min"], 1, "not among the flow's")
    expect("unparsed flow line", timing + [str(garbled), str(table), "--side", "min"], 1, "unparsed")
    expect("no setup rows in the flow's file", timing + [str(flow), str(table), "--side", "max"], 1, "no max endpoint")

    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
