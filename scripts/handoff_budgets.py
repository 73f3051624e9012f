#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import sys
import tomllib
from pathlib import Path


class BudgetError(Exception):
    pass


def load_config(root, path, reading=()):
    """A sign-off configuration's modes and timing limits, the included files' first."""
    full = (root / path).resolve()
    if full in reading:
        raise BudgetError(f"{path} includes itself")
    with open(full, "rb") as handle:
        config = tomllib.load(handle)
    merged = {"mode": [], "clock": [], "port": []}
    for included in config.get("include", []):
        part = load_config(root, included, reading + (full,))
        for key in merged:
            merged[key] += part[key]
    merged["mode"] += config.get("mode", [])
    timing = config.get("timing", {})
    merged["clock"] += timing.get("clock", [])
    merged["port"] += timing.get("port", [])
    return merged


def applies(entry, name, mode):
    return fnmatch.fnmatchcase(name, entry["name"]) and mode in entry.get("modes", [mode])


def clock_for(config, mode):
    entries = [entry for entry in config["clock"] if mode in entry.get("modes", [mode])]
    if not entries:
        raise BudgetError(f"no clock limits for mode {mode}")
    clock = {}
    for entry in entries:
        for key, value in entry.items():
            clock.setdefault(key, value)
    for key in ("period_ns", "uncertainty_ns"):
        if key not in clock:
            raise BudgetError(f"the clock limits of mode {mode} have no {key}")
    return clock


# An entry after "*" can only tighten it, so a later match wins for each key it sets.
def budget_for(config, port, mode):
    budget = {}
    for entry in config["port"]:
        if applies(entry, port, mode):
            budget.update(entry)
    return budget


def rows(config, pins):
    modes = [mode["name"] for mode in config["mode"]]
    if not modes:
        raise BudgetError("the configuration names no mode")
    clocks = {entry["name"] for entry in config["clock"]}
    table = []
    for mode in modes:
        clock = clock_for(config, mode)
        period = clock["period_ns"]
        setup_uncertainty = clock["uncertainty_ns"][1]
        for pin in pins:
            if pin["pin"] in clocks:
                continue
            budget = budget_for(config, pin["pin"], mode)
            key = "input_ns" if pin["direction"] == "input" else "output_ns"
            if key not in budget:
                raise BudgetError(f"no {key} budget for {pin['pin']} in mode {mode}")
            low, high = budget[key]
            table.append({
                "port": pin["pin"],
                "direction": pin["direction"],
                "mode": mode,
                "min_ns": low,
                "max_ns": high,
                "inside_ns": period - setup_uncertainty - high,
                "against": budget.get("against", "mean"),
                "driver": budget.get("driver", "") if pin["direction"] == "input" else "",
                "load_ff": budget.get("load_ff", "") if pin["direction"] == "output" else "",
            })
    return table


def main():
    parser = argparse.ArgumentParser(description="Port budgets of a level from its sign-off configuration.")
    parser.add_argument("--config", required=True, help="signoff/LEVEL.toml")
    parser.add_argument("--pins", required=True, help="pin order CSV of the level")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        config = load_config(Path(args.root), args.config)
        with open(args.pins, newline="") as handle:
            pins = list(csv.DictReader(handle))
        if not pins:
            raise BudgetError(f"{args.pins} lists no pins")
        table = rows(config, pins)
    except (BudgetError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"handoff_budgets: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "mode", "min_ns", "max_ns", "inside_ns", "against",
                         "driver", "load_ff"])
        for row in table:
            writer.writerow([row["port"], row["direction"], row["mode"], f"{row['min_ns']:.3f}",
                             f"{row['max_ns']:.3f}", f"{row['inside_ns']:.3f}", row["against"],
                             row["driver"], row["load_ff"]])
    print(f"handoff_budgets: {len(table)} port budgets in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
