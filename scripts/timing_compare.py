#!/usr/bin/env python3
"""Worst endpoints of a routed level, the flow's slack beside sign-off's, at one corner and mode."""
import argparse
import sys


def flow_slacks(path, side):
    """{endpoint: slack_ps} from the lines of flow/scripts/route_timing.tcl."""
    found = {}
    with open(path) as lines:
        for line in lines:
            if not line.startswith("route_timing "):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[1] not in ("max", "min"):
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            if fields[1] == side:
                found.setdefault(fields[3], float(fields[2]))
    if not found:
        raise ValueError(f"{path}: no {side} endpoint")
    return found


def signoff_slacks(path, side):
    """{endpoint: slack_ps} from the slack rows of a sign-off timing table (ns), worst kept."""
    kinds = {"max": ("setup", "output setup", "recovery"), "min": ("hold", "output hold", "removal")}[side]
    found = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[1] != side or fields[2] not in kinds:
                continue
            slack = float(fields[4]) * 1e3
            end = fields[5]
            if end not in found or slack < found[end]:
                found[end] = slack
    if not found:
        raise ValueError(f"{path}: no {side} slack row")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="output of route_timing.tcl")
    parser.add_argument("signoff", help="sign-off's timing table of the same corner and mode (sta.tsv)")
    parser.add_argument("--side", choices=("max", "min"), required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--limit-ps", type=float, default=2.0)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        flow = flow_slacks(arguments.flow, arguments.side)
        signoff = signoff_slacks(arguments.signoff, arguments.side)
    except (OSError, ValueError) as error:
        print(f"timing_compare: {error}")
        return 1

    worst = sorted(signoff, key=lambda end: signoff[end])[:arguments.count]
    check = "setup" if arguments.side == "max" else "hold"
    print(f"{arguments.title} {check}: the {len(worst)} worst endpoints of sign-off")
    print(f"  {'endpoint':60s} {'flow ps':>9s} {'sign-off':>9s} {'diff':>7s}")
    largest = 0.0
    optimistic = 0.0
    unmatched = []
    for end in worst:
        if end not in flow:
            unmatched.append(end)
            print(f"  {end[:60]:60s} {'-':>9s} {signoff[end]:9.2f}")
            continue
        difference = flow[end] - signoff[end]
        largest = max(largest, abs(difference))
        optimistic = max(optimistic, difference)
        print(f"  {end[:60]:60s} {flow[end]:9.2f} {signoff[end]:9.2f} {difference:+7.2f}")
    print(f"  largest difference on sign-off's worst: {largest:.2f} ps, "
          f"the flow reading better by at most {optimistic:.2f} ps")

    # The flow's own worst, for the ends that it reads worse than sign-off does.
    own = sorted(flow, key=lambda end: flow[end])[:arguments.count]
    apart = [end for end in own if end in signoff and abs(flow[end] - signoff[end]) > arguments.limit_ps]
    print(f"  the flow's {len(own)} worst: {len(apart)} read more than {arguments.limit_ps} ps apart")
    for end in apart:
        print(f"  {end[:60]:60s} {flow[end]:9.2f} {signoff[end]:9.2f} {flow[end] - signoff[end]:+7.2f}")
    print(f"  worst: flow {flow[own[0]]:.2f} ps at {own[0]}, sign-off {signoff[worst[0]]:.2f} ps at {worst[0]}")
    if unmatched:
        print(f"timing_compare: {len(unmatched)} of sign-off's worst endpoints are not among the flow's")
        return 1
    # A flow that reads an end worse than sign-off repairs more than it must; one that reads it
    # better can leave a miss, which fails.
    if optimistic > arguments.limit_ps:
        print(f"timing_compare: the flow reads an end better than sign-off by more than {arguments.limit_ps} ps")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
