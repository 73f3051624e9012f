#!/usr/bin/env python3
"""Before-and-after tables of two power splits of one level.

Reads two CSV files written by scripts/power_table.py --csv (one run before a change, one
after) and prints reStructuredText tables: the command's figures, power by unit and by
class, and each macro's clock pins, other pins and stated power. A row that only one run
has is shown with a dash on the other side. A file without the expected tables fails.
"""

import argparse
import csv
import sys
from collections import OrderedDict

CLASSES = ("Sequential", "Combinational", "Clock", "Macro", "Stated", "Total")
MACRO_COLUMNS = ("Clock pins", "Other pins", "Leakage", "Stated", "Total")


def fail(message):
    print(f"power_compare: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    try:
        return float(text.replace(",", "").rstrip("%"))
    except ValueError:
        return None


def read(path):
    tables = OrderedDict()
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames != ["table", "row", "column", "value"]:
                fail(f"{path}: not a table of scripts/power_table.py (columns {reader.fieldnames})")
            for record in reader:
                tables.setdefault(record["table"], OrderedDict()).setdefault(record["row"], {})[
                    record["column"]] = record["value"]
    except OSError as error:
        fail(f"{path}: {error}")
    for table in ("figures", "units", "macros"):
        if table not in tables:
            fail(f"{path}: no {table} table")
    return tables


def cell(value):
    return "-" if value is None else f"{value:.3f}"


def change(before, after):
    if before is None or after is None:
        return "-"
    return f"{after - before:+.3f}"


def table(title, header, rows):
    print(f".. csv-table:: {title}")
    print("   :header: " + ", ".join(f'"{name}"' for name in header))
    print()
    for row in rows:
        print("   " + ", ".join(f'"{value}"' for value in row))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("before", help="CSV of the run before")
    parser.add_argument("after", help="CSV of the run after")
    parser.add_argument("--level", required=True, help="the level's name, for the titles")
    parser.add_argument("--runs", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                        help="the two runs' names")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    first, second = args.runs

    rows = []
    for name in OrderedDict.fromkeys(list(before["figures"]) + list(after["figures"])):
        old = number(before["figures"].get(name, {}).get("Value", ""))
        new = number(after["figures"].get(name, {}).get("Value", ""))
        rows.append([name, cell(old), cell(new), change(old, new)])
    table(f"Figures of the command, {args.level}, mW (workload in ns)", ["Figure", first, second, "Change"], rows)

    rows = []
    for unit in OrderedDict.fromkeys(list(before["units"]) + list(after["units"])):
        old = before["units"].get(unit, {})
        new = after["units"].get(unit, {})
        if not any(number(side.get("Total", "") or "") for side in (old, new)) and unit != "total":
            continue
        line = [unit]
        for name in CLASSES:
            line.append(f"{cell(number(old.get(name, '') or ''))} / {cell(number(new.get(name, '') or ''))}")
        rows.append(line)
    table(f"Power by unit and class, {args.level}, mW, {first} / {second} (units under 0.0005 mW in both left out)",
          ["Unit"] + list(CLASSES), rows)

    rows = []
    for macro in OrderedDict.fromkeys(list(before["macros"]) + list(after["macros"])):
        old = before["macros"].get(macro, {})
        new = after["macros"].get(macro, {})
        line = [macro]
        for name in MACRO_COLUMNS:
            line.append(f"{cell(number(old.get(name, '') or ''))} / {cell(number(new.get(name, '') or ''))}")
        rows.append(line)
    table(f"Macro power, {args.level}, mW, {first} / {second}", ["Instance"] + list(MACRO_COLUMNS), rows)


if __name__ == "__main__":
    main()
